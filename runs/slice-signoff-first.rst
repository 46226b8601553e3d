Slice sign-off, first full run
==============================

``signoff run signoff/rce_slice.toml`` ran in full for the first time on route-7 (signoff-r7),
the routed slice of commit ad8db9b written out as its final database without the ECO, because
the ECO's detailed routing (final-2) had not converged. Its GDS came from ``make
build/rce_slice/final.gds`` and its three timing views from the views stage, one corner a
session. The run took 14 minutes and ended in SIGNOFF FAIL with 20 checks passed.

What passed
-----------

DRC (42 of 208 windows, 20,140 markers in the 15 rules that stock blocks break too), LVS
(metal and vias traced to the cell pins), routing, grid, placement, macros, clocks, sdc,
constrained, exceptions, crossings, corners, parasitics, bench, coverage (lines 99.0%,
branches 98.6%) and mutants (96.7%, control 90.0%).

.. csv-table::
   :header: Figure, signoff-r7

   utilization, 56.0%
   die, 153.9 x 128.25 um
   clock latency (SS), 263.2 ps
   clock skew, 89.4 ps
   port register skew, 34.8 ps
   clock slew (typical), 32.9 ps
   wire length, "395,509 um"

What failed
-----------

**Port nets written as port bits.** structure, equiv, rtl and gatesim failed on one cause. The
final netlist held four nets with two drivers (``ts_req_entry[3:1]``, ``scan_out[0]``), three
loops through them, and 184 registers whose next state differed from the synthesised netlist::

    fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers":
      scan_out[0], ts_req_entry[1], ts_req_entry[2], ts_req_entry[3]
    fail final/test=pages: ... CAS request for entry 12 page 165beffde, which holds no such page

Repair had moved each of those output ports onto a new net and left the old net, which still
feeds logic inside, under the port's own name. In the database the two are distinct, but
``write_verilog`` writes the old net as ``ts_req_entry[1]``, the port's bit, so the netlist joins
the inverter behind the flop and the output buffer on one net. The workload failed on that
netlist too, so power and ir could not run. The final stage now renames such a net to
``NAME_inside`` before it writes the database and the netlist; on route-7's database it renamed
exactly the four, and the netlist then names ``\ts_req_entry[1]_inside`` as a net of its own.

**Setup.** -72.4 ps at SS (45 endpoints, TNS -1,223 ps), all but a few on ``emit_index`` to
``gathered_operand``: the index decode, a buffer with 116 loads and the layout-word AND ahead of
the gather's 128-way byte select. 12.1 ps more were missing on ``ts_req_entry`` to
``ts_req_page``, and 13.0 ps on the ``sq_cpl_outcome`` output. The RTL now keeps the gathered word
and layout one-hot in registers and the picked swap entry one-hot, and global route repairs with
20 ps of setup margin.

**Slew.** 148 pins over 320 ps at SS, the worst 451.5 ps, on the gather's select nets. Global
route repairs with a 20% slew margin.

**Hold in shift mode.** -26.9 ps at SS on 668 slice inputs (``rr_data`` into the staging register):
the shift budget gave the inputs a minimum of 0, where functional mode gives 25 ps, the top
register's clock-to-output. Every slice input comes from a top register in both modes, so shift
now has 25 ps too. Functional hold missed by 1.9 ps on 8 of those inputs at SS.

**Structure.** ``wo_sector_en[0]`` is constant 1: every write-out beat writes its low half. It is
listed under ``[[allow]]`` with that reason.

**Record.** ``runs/signoff.csv`` had no row for the slice. It gets one from a full run with
``--record`` on the next final slice.

**Port buffers.** ``scan_out[2]`` met logic with no buffer between. The tree stage lays each
chain again leaf by leaf and looked for the chain's port buffer only on the last flop's own net.
Where repair had put another buffer ahead of it, the walk found none and joined the new last flop
to the port's net, and the buffers were then removed as driving nothing. In groute-6 the same
happened to ``scan_out[0]``, ``[1]`` and ``[3]``. The walk now goes back from the port through
buffers to the last flop's net, and the final stage's ECO gives every switching output port that
has lost its buffer one of its own (a trial on groute-6 buffered exactly those three).

The next slice
--------------

The slice of the one-hot RTL, on the outline that the measured growth gives (157.14 x 130.95 um)
and with its pins clear of the keep-out span, reached global route with setup +20.1 ps and hold
+4.0 ps on estimated parasitics, overflow 0 and 53% (groute-6, ``make SLICE=build/next/rce_slice``
in a scratch build folder). Its detailed routing (route-8, 12 threads) went from 16,751 violations
after the first round to 6 after the tenth, 4 h 40 min in, and was still running when this was
written, so the mended final stage, its views and the next full sign-off run have not been made.
