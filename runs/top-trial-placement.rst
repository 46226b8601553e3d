Top trial placement
===================

``make place-top`` with the eight slices as hardened blocks, from the placed slice's abstract
(LEF and SS/FF Liberty written from ``placed.odb``). Die 657.612 x 410.940 um (1.6:1), two rows
of four slices with 12 um channels, the lower row unflipped and the upper row mirrored about x,
a 145 um spine and the 36 x 36 um keep-out at 60% of the width and 40% of the height with its
placement blockage and M1 to M7 obstructions.

.. image:: alterf_rce-placed.png

Placement
---------

The timing-driven global placement did not finish its first virtual repair in 15 minutes, and the
routability-driven one oscillated (overflow 0.65 to 0.81 after 2,900 iterations) because its
overflow lies over the slices, where the top has only M7. The top is now placed for wire length
and repaired afterwards: ``repair_design`` inserted 13,204 buffers in 5,429 nets, mostly on the
512-bit buses. Detailed placement then failed on 28 read-port registers crowded in the 6 um south
strip (DPL-0036) until they were allowed to move 200 sites and 100 rows.

The routability estimate is the larger risk: about half the routing tiles overflowed, over the
slice rows, where the top has only M7 for the 512-bit buses. The plan's M7-only crossing of the
lower row needs a decision before routing (buses through the channels, or more of the spine).

========================================= =============================================
Figure                                    Value
========================================= =============================================
Placed instances                          71,235 (14,093 taps, 8 slices)
Top cells, without taps                   57,134
Utilization (cells, taps, slices)         63%
Engine total, without taps                379,900 (8 x 40,346 + 57,134)
========================================= =============================================

Timing at SS after placement
----------------------------

The top is far from closed. Three causes show in the reports:

- The slice's Liberty view was written from a slice without a clock tree, so its clock pin
  carries 1,090 ps of macro clock tree delay. Every path into a slice then misses by about
  1.1 to 1.5 ns (``g_slice[0].u_slice/scan_in[0]``: -1,471 ps; ``rr_data``: -1,355 ps). These
  figures say nothing until the slice's view comes from its built tree.
- Among the top's own registers the worst path is the swap unit's pending-request multiplexer,
  -452 ps. Its select fans out to the eight slices' request registers, which sit beside their
  slices, and the chosen request then crosses up to 600 um of spine (four BUFx16f repeaters).
  The fix is in the RTL: one more register stage between the per-slice request registers and the
  pending register, with the slice's grant timing moved by one cycle.
- Outputs: ``ts_req_valid`` -268 ps, ``rd_req_valid`` -260 ps, ``wr_valid`` -183 ps,
  ``rd_ret_ready`` -69 ps. Each is ANDed with the synchronized reset after its port register, and
  the reset register sits at the spine centre.

WNS -1,471 ps and TNS -4,377,078 ps as reported. The trial netlist's aim, placed slow-corner
slack within about 5% of the period, is met by the slice and not by the top. Hold, the clock tree
and routing were not run.
