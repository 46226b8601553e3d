RTL freeze
==========

The RTL is frozen at commit 9a4adcd. From here an RTL change needs a reason from a report, a
review finding or a failing test, and names it in its commit.

The last changes before the freeze came from the first full pass:

- The slice gates take their reset and wake term from a register of their own (``gate_hold``),
  after the top's tree showed their enables through the reset distribution.
- The write-out's low sector enable is a constant, the ring keeps the sector count of a page
  record, and the remap's gather holds only the record bits that carry data, so that synthesis
  keeps every register that the RTL has (RTL comparison, rtl-5).
- The swap unit's live bit is the request valid alone, which takes the entry compare off the
  path from the far slices (-353.4 ps after the top's tree in top-12).

The top's RTL comparison passes on the floorplan netlist of its synthesis at the frozen RTL
(top-rtl-2: rtl 6 of 6 items, equiv passed; top-rtl-1 had passed before the swap unit change), as
the slice's does (rtl-5).

With the frozen RTL, coverage joins CI at both levels, beside lock, design, bench and mutants.

================================= ======================== =============================
Figure                            Value                    Run
================================= ======================== =============================
slice line coverage               98.99% (879 of 888)      coverage-3
slice branch coverage             98.56% (342 of 347)      coverage-3
engine line coverage              98.87% (1,664 of 1,683)  coverage-3
engine branch coverage            98.23% (666 of 678)      coverage-3
slice mutants, all and control    96.7% and 90%            ci-15
engine mutants, all and control   90% and 90%              ci-15
page rate, mixed workload         67.67 cycles a page      top bench at 9a4adcd
================================= ======================== =============================

Slice area
----------

The slice of the frozen RTL after global route (groute-7, the frozen slice RTL with the grid of
M5 straps every 2.7 um) holds:

========================= ========= ============
Part                      Count     Area (um2)
========================= ========= ============
standard cells            41,541    6,658.0
tap cells                 2,453     71.5
SRAMs                     4         3,872.4
core                                19,869.5
========================= ========= ============

That is 53.4% of the core, on a die of 157.194 x 130.950 um. The floorplan stage sizes the core
from the synthesized cell area with the measured growth to routing and the tap share, so this
outline is the one that 53% gives.

Changes after the freeze
------------------------

The top's timing after its clock tree (``top-14``, record Top routability, section "Top of the
frozen RTL") gave the reason for two changes at the south ports. In both, the ready input now
reaches only registers at the pins, and the spine learns of an acceptance through a register
there.

- Read request port (sequencer). Requests go from a send register in the spine into a four-slot
  queue at the pins (the port register and three spares), with four credits. A slot is a cycle
  with a free credit. An empty slot that follows a request goes through the queue too, so the
  four-cycle spacing holds at the pins after a stall. A request reaches the pins two cycles after
  its issue, one more than before.
- Write port (write-out arbiter). A two-entry queue at the pins (the port register and a spare)
  is fed from a new send register in the spine, which counts the port entries back through the
  registered acceptance. The skid shrinks from five entries to three and the grant credits stay
  at six. The pins behave as before, cycle for cycle (a scratch comparison of the two modules,
  12 random runs of 20,000 cycles, found no difference).

================================= ======================== ========================
Figure                            At the freeze            After the two changes
================================= ======================== ========================
page rate, mixed workload         67.67                    67.78, ci-18
engine line coverage              98.87%                   98.91% (1,730 of 1,749),
                                                           ci-18
engine branch coverage            98.23%                   98.32% (704 of 716), ci-18
engine mutants, all and control   90% and 90%              90% and 90%, the same five
                                                           survivors, ci-18
top synthesis, cells and area     53,759, 8,291.5 um2      55,549, 8,441.1 um2 (both, top-15;
                                                           54,448 with the read port
                                                           alone, 55,032 with the write
                                                           port alone)
================================= ======================== ========================

Each change passed the top bench (11 of 11 and 16 of 16 runs), the four-state reset simulation
and coverage and mutants on its own. The interface now states the abort bound on read requests
without the cycles in which the L2 holds a request, which the bound had always needed. Neither
change has been laid out. The ports stage still moves only the registers that drive pins, so the
queues' spare entries and control registers must be moved with them before the top is placed
again.
