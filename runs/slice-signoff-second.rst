Slice sign-off, second full run
===============================

``signoff run signoff/rce_slice.toml --record`` ran in full on route-9 (signoff-r9): the slice of
the one-hot RTL on its new outline (groute-6), detailed-routed to 0 violations in 4 h 52 min at 12
threads (the 13th round; route-8, the same run, had been ended by a session's stop at 3 violations
after the 11th). The final stage's ECO (final-3) put 23 hold buffers and 3 output port buffers into
route-9, but its detailed routing stood at 4,167 violations after its first round when the session
had to end, so the run judged route-9 written out as its final database without the ECO: the final
stage's port-net rename (which found nothing to rename), DEF, netlists, the routing stage's SPEF,
and the GDS from ``make``. The run took about 40 minutes beside the ECO's routing and the top's
placement.

The run ended in SIGNOFF FAIL with 20 checks passed, among them DRC (45 of 224 windows, 20,879
markers in the 15 rules that stock blocks break too), LVS (metal and vias traced to the cell
pins), routing, grid, placement, macros, clocks, sdc, constrained, exceptions, crossings,
corners, parasitics, bench, coverage and mutants (the same three survivors as before). Five
checks failed only on their pending rows, which nothing failed under any more (structure, equiv,
gatesim, power, and record, whose row this run's ``runs/signoff.csv`` answers); the rows are
removed. Four stay open: slack, electrical, IR and rtl. Figures of the run: 35,394 synthesized
cells, die 20,577 um2, cell area 6,679.9 um2, wire 394,500 um, power 26.58 mW at full load.

Against the first run
---------------------

The netlist-naming fault of the first run is gone: structure, equivalence, gate-level simulation
and power now pass, and their pending rows had only to be removed. Setup is met at SS in both
modes, where the first run missed by 72.4 ps; the one-hot gather and swap selects and global
route's 20 ps margin did that. Shift hold on the inputs passes with the 25 ps minimum.

============================== ====================== =============================
Figure                         signoff-r7 (route-7)   signoff-r9 (route-9)
============================== ====================== =============================
setup, SS                      -72.4 ps               +14.9 ps
hold, FF                       -1.9 ps (func, SS)     -3.8 ps, 11 endpoints
shift hold, inputs             -26.9 ps, 668 inputs   met
slew over 320 ps at SS         148 pins, 451.5 ps     6 pins, 326.5 ps
outputs without a port buffer  scan_out[2]            scan_out[0], scan_out[3]
structure, equiv, gatesim      failed (net names)     passed
power, IR                      not measured           power passed; VDD drop 0.669%
============================== ====================== =============================

Open
----

- Hold at FF: 11 endpoints miss by up to 3.8 ps. The ECO's hold repair on route-9 took its
  estimate from -3.8 ps to +2.3 ps with 23 buffers; its routing has to finish.
- Slew: six gather select pins at 326.5 ps against 320 ps.
- Port buffers: the chain ends ``scan_out[0]`` and ``scan_out[3]`` meet logic directly; the tree
  stage that built route-9's slice predates the mended scan-tail walk, and the ECO buffers them.
- rtl: 339 of 9,115 registers' next states differ from the RTL (the first in the ring's record
  words), 106 RTL registers and 87 netlist registers have no partner, and ``wo_sector_en[0]``,
  which the netlist ties to 1, differs. The netlist equals the synthesized one (equiv passed), so
  the partnering of registers across synthesis is the next look.
- IR: VDD drops 0.669% at full load against 0.6%, at a clock delay buffer beside the remap store
  (81.8, 21.3 um), with the slice's M6 pin shapes as ideal supplies. The slice's grid and the
  clock buffers' place there are the next look.
