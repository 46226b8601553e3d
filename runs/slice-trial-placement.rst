Slice trial placement
=====================

``make synth-slice place-slice`` on the RTL after the write-out change, at four threads. The slice
is placed on its designed floorplan: source buffers at the west (mirrored) and east edges against
the far edge, the packed buffer and the remap store on the far edge with a 12 um channel between
them, 1,484 pins on the north (spine) edge on M3 and M5 with ``clk`` in the middle.

.. image:: rce_slice-placed.png

=================================== ============================================
Figure                              Value
=================================== ============================================
Synthesized cells                   37,894 (9,157 flops, 184 inferred clock gates)
Die                                 153.900 x 128.250 um (1.200:1)
Utilization after placement         52.9% (cells, taps and macros over the core)
Placed cells, without taps          40,346
SLVT share                          14.9% (check_vt)
Scan chains                         4, of 2,289 to 2,290 flops (check_floorplan)
WNS / TNS at SS, ideal clock        +7.3 ps / 0
=================================== ============================================

The worst path is the edge output ``ts_req_page[7]``, whose register was placed inside the
tracker's area: 225 ps of the 232 ps that the 650 ps port budget leaves. The edge registers are
not yet held near the pin edge, which is the first thing to do before the clock tree.

The first placement, before the write-out change, gave 40,551 synthesized cells, a 155.844 x
129.870 um die at 52.7% and +1.8 ps. ``check_floorplan``, ``check_vt`` and the CI flow check
(``make flow-slice``) passed on both, and every deliberate bad input of ``make check-fail`` failed
for its stated reason. Hold, the clock tree and routing were not run.
