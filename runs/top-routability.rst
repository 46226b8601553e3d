Top routability
===============

The first top placement (``place-1``) was global-routed as it stood, with a third of each layer
held back, to find where the routes go before any change of floorplan. The router's map was
read by region (south strip, lower row, spine, upper row) and by 25 um column.

.. code-block:: text

   Layer   Resource   Demand    Usage   Max H / Max V / Total Overflow
   M2      2929227    1250668   42.70%  17 / 2 / 80334
   M3      3731251    1437287   38.52%   2 / 11 / 132115
   M4      2734590    1079835   39.49%  13 / 2 / 59817
   M5      2694293     790687   29.35%   2 / 8 / 48516
   M6      1944395     564095   29.01%   8 / 1 / 31867
   M7      1841868     209371   11.37%   1 / 4 / 10075
   Total  15875624    5331943   33.59%  43 / 28 / 362724

========================== ============ ================ ======================================
Region                     Tiles over   Overflow         Where
========================== ============ ================ ======================================
lower row, horizontal      5,311        13,587           x 225 to 425 um, over slices 1 and 2
lower row, vertical        9,261        17,362           x 200 to 425 um, M7 over the same slices
spine, horizontal          4,052        28,216           x 375 to 425 um, y 130 to 180 um
spine, vertical            739          4,780            x 375 to 425 um
south strip                126          372
========================== ============ ================ ======================================

Three causes show in the map.

- The south pins stood on consecutive M7 slots, 154 um wide at the die's middle. Their 1,100
  bus wires crossed the lower row on M7 over that width alone, which with the M7 straps and
  the held-back share gives about 6 tracks a tile for about 4 wires and the rest of the
  strip's nets.
- The placer filled the channels between the lower slices with return-queue and write-arbiter
  cells. Their nets have no horizontal layer over the slices (the tiles show capacity 0), so
  every such net overflowed.
- The spine's cells fill about a tenth of it, but a placement density of 0.60 packed them
  around the middle, so the spine overflowed next to the keep-out, where the buses must
  also pass through the 12.1 um gap under it.

The floorplan was changed accordingly: the south pins take every other M7 slot and spread over
the two middle slices, the channels and a 6 um band around the keep-out (with the gap under it)
are placement blockages with no rows, and the top is placed at a density of 0.40.

Second placement (``place-2``)
------------------------------

With the blockages, the spread pins and a density of 0.40, the top placed 67,958 cells (64% of
the core with the slices, SLVT 13.0%), and ``check_floorplan`` and ``check_vt`` passed. Repair
now cuts every wire at 100 um: a slice pin carries no slew limit, so the first repair had left
the read broadcast's branches into the far slices unbuffered (850 ps on one 350 um branch).
Timing at SS, with the slice's views from its built tree (insertion delay 264.3 ps carried by
the top's ideal clock):

====================================================== ============ ===========
Path group                                             place-1      place-2
====================================================== ============ ===========
worst path                                             -1,471 ps    -76.5 ps
swap unit pending registers (top to top)               -452 ps      -0.7 ps
read broadcast into the far slices                     not reached  met
``ts_req_valid``                                       -268 ps      -76.5 ps
``rd_req_valid``                                       -260 ps      -16.7 ps
scan pins into the slices, functional mode             not reached  met at 100 ps outside
====================================================== ============ ===========

The scan pins first had 450 ps outside in functional mode and missed by up to 248 ps into the
slices' scan inputs over 400 um from the north edge. They carry nothing that a flop captures in
that mode and the tester holds them, so they now get 100 ps; the figures above read the same
placement with that budget. ``ts_req_valid`` is ANDed with the synchronized reset, whose flop
sits at the spine centre, 390 um from the west pins. The top's clock tree is to take the two
reset synchronizers about 100 ps ahead of the other registers, as the slice does for its SRAMs.

Global routing of ``place-2`` (a quarter held back, five rounds) still overflows:

.. code-block:: text

   M2  59482   M3 133456   M4 23644   M5 32923   M6 10238   M7 12345   Total 272088

========================== ============ ========================================================
Region                     Overflow     Where and what
========================== ============ ========================================================
lower row, horizontal      17,701       x 325 to 450 um, y 80 to 134 um; all in tiles of no
                                        horizontal capacity
lower row, vertical        12,872       spread over x 150 to 475 um, in tiles that an M7 strap
                                        pair fills
spine, horizontal          16,536       y 140 to 160 um next to the keep-out; nets of the
                                        write-out arbiter's merge tree in most tiles
spine, vertical            7,038        x 375 to 425 um, beside the keep-out
========================== ============ ========================================================

The channels and the strip are now clean. What remains is the write-out merge tree packed
around the keep-out, which spills horizontal routes over the lower slices, and the strap
columns on M7. The next floorplan change is a region for the merge tree east and west of the
keep-out, clear of the gap under it, and M7 strap pairs aligned between bus pitches. The top
is not routed until global routing shows no overflow.

Third placement (``place-3``): port cells at their pins
-------------------------------------------------------

The worst path of ``place-2`` ran from the core reset synchronizer through eight buffers of the
reset tree to the gate that holds ``ts_req_valid`` low in reset. That gate, and the port register
behind it, stood 210 um east of the west pins inside the swap unit, so four more repeaters carried
the output to its pin:

.. code-block:: text

   u_swap_unit/_7195_/Y (NOR2x1_ASAP7_75t_R)     1160.9 ^   (x 210.0 um)
   wire25840 ... wire1781 (BUFx4f), output944    1514.7 ^   ts_req_valid (out)
   slack (VIOLATED)                               -728.4      (before repair)

The new top stage ``ports`` (between global placement and legalization) moves every port register
of the read, write, snoop, swap and AHB-Lite ports next to its pin, together with the gate behind
each output valid. It removes the buffers that repair had strung towards the old places, and it
feeds each such gate from the head of its buffer tree rather than from a leaf, so that repair
gives the reset its own branch to each port. A gate whose output also feeds logic inside is
copied, and only the copy goes to the pin: ``wr_valid``'s gate also drove the write-out done
flags at the spine centre, and moving it alone made that path -288 ps. The stage moved 2,163
cells, removed 1,164 buffers and copied 16 gates.

=========================================== ============ ============
Path at SS (ideal clock carrying 264.3 ps)  place-2      place-3
=========================================== ============ ============
worst path                                  -76.5 ps     -38.3 ps
TNS                                         see above    -67.9 ps
``ts_req_valid``                            -76.5 ps     +13.1 ps
``rd_req_valid``                            -16.7 ps     +10.6 ps
``wr_valid``                                met          +15.0 ps
``rd_ret_ready``                            met          +60.8 ps
=========================================== ============ ============

The worst paths are now the two ready inputs, which the plan lets reach logic without a register:
``rd_req_ready`` into the sequencer's ``request_valid`` (-38.3 ps) and ``wr_ready`` into the
write-out port valid (-24.4 ps), whose next state also reads the skid count at the spine centre.
``check_floorplan`` and ``check_vt`` pass (70,111 cells, SLVT 12.5%). The report still lists slew
misses on the scan enables of the moved write-data registers (463 ps against 320 ps at
``u_wo_arbiter/wr_data[149]``); the clock-tree stage repairs slew again.

Cause of the remaining overflow
-------------------------------

The congestion report of ``grt-2`` (its first 20,000 tiles, by the nets that each names) points at
three sources:

- The write-out merge. The arbiter ORs the eight slices' 512-bit beats in one place and writes
  the result into the skid register at the spine centre, so 4,096 data wires and the addresses
  converge on a few tens of micrometres beside the keep-out. The tiles name the arbiter's nets
  75,382 times, the slices' ``wo_data`` nets into it 5,926 times and the return queue's, the next
  unit, 5,513 times. The plan counted 512 wires for the
  write merge in the spine, which holds only if the beats are merged by column on their way to
  the centre: the upper and lower slice of each column first, then a chain from each end.
- The pin tiles of the lower slices. 5,074 of the 5,141 horizontal overflow tiles over the lower
  row have no horizontal capacity; they are the tiles that hold the slices' pins at the spine edge,
  where the slice's obstruction covers the tile. Most name a slice output net
  (``sq_cpl_page``, ``wo_data``) and the arbiter that reads it.
- The south buses on M7. 8,491 vertical overflow tiles over the lower row have no vertical
  capacity: they lie under the M7 strap pairs, which fill two tiles in every nineteen, between
  pins that take every other M7 track.

The merge by column is an RTL change to the write-out arbiter with a region for each column's
stage in the spine; it comes before the top's next global route, with the pin tiles and the strap
columns read again then.

Merge by column (``place-4``, ``grt-3``)
----------------------------------------

The write-out arbiter now merges in two register stages: one register for each column's upper
and lower slice, in the spine between them, then one for each half of the row, and a four-entry
skid at the centre with five credits, so that the port still takes a beat every cycle. The
bench passed with ``page_cycles`` 67.55 and 67.78, mutants as before.

``place-4`` (``make place-top``, slice views from ``cts-4``, whose insertion delay reads 270.2 ps)
placed at 64% with a worst path of -57.3 ps and TNS -100.0 ps: ``wr_ready`` into the write port's
``port_valid``. Repair after global placement took 85 minutes and inserted 19,435 buffers in
6,957 nets. The global route of ``place-4`` (``grt-3``, the flow's layer shares: M2 45%, M3 35%,
M4 25%, M5 to M7 15% held back, five rounds) overflowed 203,726:

.. code-block:: text

   M2 14054   M3 123696   M4 9769   M5 36479   M6 8558   M7 11170   Total 203726

The first 20,000 overflow tiles that the report lists name the arbiter's nets 13,789 times
(75,382 in ``grt-2``, whose report had the same size) and the return queue's 6,741 times. By region:
lower row vertical 14,833, spine horizontal 11,106, lower row horizontal 8,342, south strip
1,807. 29,782 of the overflow lies in tiles with no capacity in that direction. The lower row's
vertical overflow stood at x 360 to 480 um, where the write pins lay below the keep-out: their
wires met it and turned in the gap under it, where the third slice's pins already turn.

South pins clear of the keep-out (``place-5``, ``grt-4``)
---------------------------------------------------------

The south pins now skip the keep-out's span and its 6 um band. ``place-5``: -78.9 ps, TNS
-132.3 ps, 64%; the worst path is again ``wr_ready`` into ``port_valid``, whose two gates stood at
the skid in the spine, so the path crossed the lower row twice (wire buffers of 165 ps and 105 ps
on the two legs). Its global route (``grt-4``, same settings) overflowed 170,065:

.. code-block:: text

   M2 11152   M3 104166   M4 7046   M5 32851   M6 6557   M7 8293   Total 170065

By region, in the first 20,000 tiles: lower row vertical 13,294, spine horizontal 11,520, lower
row horizontal 6,714, south strip 658; 26,644 in tiles with no capacity. The lower row's vertical
overflow is now spread evenly over the pin ranges (about 1,000 for each 20 um column over x 160 to
300 um and 380 to 500 um), and its tiles name the return queue's nets 4,687 times and the
arbiter's 1,671 times.
8,761 of those tiles have no vertical capacity. The pins keep clear of the M7 strap pairs, but
over a slice a wire has no horizontal layer, so it cannot leave its column there. Whether the
router's tiles over the pin columns lose their capacity to the strap pairs or to the slice's
obstruction is not yet read from the grid; that is the next step before the top's routing.

The ready gates are now moved with their port registers in the ``ports`` stage (gates that feed a
moved register alone and that a port input reaches within two gates): 8 gates in ``place-6``,
which placed at 64% with a worst path of -29.6 ps (3.3% of the period) and TNS -56.9 ps. The
worst path is now ``wr_ready`` into the done flags at the spine centre (``wo_done[0]``), which
the ready reaches without a register, as the plan allows.

Clock tree trials
-----------------

The stock tree builder (trial on the ``place-4`` database) put the slices' pins and the top's
227 clock gates on a macro tree and balanced the registers' tree against it with 796 delay
buffers in series: registers at a median 2,161 ps. The top's tree stage now wraps the builder
(``flow/alterf_rce/tree.tcl``): the slice pins come off while it runs, each slice's gate is fed
from the root net and its wire to the slice buffered every 60 um, and delay buffers go at the
root of the registers' tree only if those registers arrive before the slices' pins plus their
insertion delay. On the same database: slice pins at 659.5 ps, insertion 270.2 ps, top registers
at 949.1 ps, so no delay buffer was needed. Standing the mux and the slice gates at the spine
centre changed neither figure. 350 ps of the 659.5 ps lie between the ``core_clk`` pin and the
tree's first buffer, on four buffers that the builder's clock-net repair strung; that part is
common to every register and slice, so it costs no skew, but the insertion delay and its
derate are larger than needed. The trial was not routed and did not time hold.

The global router's view of M7
------------------------------

The router's resource table for ``grt-4`` gave M7 2,785,188 original resources, the same share of
the die as M6, which the slices obstruct. OpenROAD's global router extends a block's obstructions
to its own top routing layer when they reach the layer just below it, so with M7 as the top
layer it counted no M7 track over any slice. The south buses, which can cross the lower row only
on M7, were left with the channels and were pushed onto M3 over the slices (104,166 of the
overflow, with M7 14% used).

The top's global route now runs with M8 as the router's top layer at no capacity (M8 carries
power only), so that M7 over the slices counts; M7 is set back as the top layer before the
database is written, for the detailed router. Trial ``grt-5`` on ``place-6``, same shares and
5 rounds:

.. code-block:: text

   M7 resources   2,785,188 -> 4,415,679 original, 2,158,647 -> 3,379,181 derated
   overflow       M2 2599  M3 6783  M4 5247  M5 5332  M6 15921  M7 3166  Total 39048

Over the slices the router still halves M7, which it treats as a transition layer above the
slices' M6 obstruction, so its lower-row figure is pessimistic. The remaining overflow lies
around the keep-out (x 340 to 460 um, y 140 to 180 um), in the 12 um between the keep-out and
the lower row, and through the keep-out and over the slice beneath it. That slice's pin edge
runs under the keep-out, so its pins between 41.8 and 77.8 um from the slice's west edge can only
leave sideways through that gap. The slices' pins are to keep clear of that span when the slice
is next floorplanned.

Top tree through the flow
-------------------------

The top's tree stage ran through make for the first time on ``place-6`` (``tree-1``), and the
clock-tree repair stage after it (``cts-1``) was stopped after its hold repair. Arrivals at SS
on the tree stage's database, with placement parasitics:

============================== ==========================================
Sinks                          Clock arrival (ps)
============================== ==========================================
slices 1, 2, 5, 6 (inner)      ``clk`` pin 476.9 to 480.6
slices 0, 3, 4, 7 (outer)      ``clk`` pin 570.6 to 577.2
spine registers (core clock)   median 779.2, 90th percentile 934.5, max 967.4
south strip port registers     median 859.5, max 925.3
============================== ==========================================

The slice view adds 270.2 ps of insertion, so the slices' own registers switch at 747 to 847 ps.
The stage balanced the mean of the slices' pins against the mean of the top's registers and
missed two spreads: the outer slices' wires are 95 ps longer than the inner ones, and the top's
registers behind its 227 clock gates spread over 190 ps. The repair stage then found setup at
-412.0 ps (the swap unit's grant registers at the west end, which take the requests of every
slice) and 4,821 hold misses, worst -263.1 ps on scan inputs in the write-out skid, and inserted
20,066 hold buffers before it was stopped.

The tree stage now also gives each slice's branch delay buffers behind its gate until every
``clk`` pin is within 10 ps of the latest. With the write port's acceptance registered, the top
placed at +1.1 ps and TNS 0 (``place-7``, 172,842 um2, 65%; 20 slew misses on the scan enable
of the write port registers, which the tree stage's repair takes). Its tree (``tree-2``):

============================== ==========================================
Sinks                          Clock arrival (ps)
============================== ==========================================
slice ``clk`` pins             535.8 to 544.2 (16 delay buffers)
top registers (core clock)     min 633.7, 10th percentile 693.6, median 821.4,
                               90th percentile 936.5, max 948.7
============================== ==========================================

The slices now switch together, at 806 to 814 ps inside. The top's registers still spread over
243 ps between the 10th and 90th percentile, which is the tree builder's coarse balance of the
branches behind the 227 clock gates against the free ones. That spread is the next work on the
top's tree; the repair stage was not run on ``tree-2``.

The repair stage on ``tree-2`` (``cts-2``, stopped in its legalization) left setup at -200.6 ps
(the swap unit's grant registers again, which take every slice's request at the west end) and
found 5,593 hold misses, worst -254.2 ps on the return queue's scan inputs and on its port
register for ``rd_ret_meta``, for which it inserted 18,082 hold buffers. Balancing the slices
alone did not change the hold picture: the misses sit between the top's own registers, where the
gated branches spread, and at the south ports, whose registers switch at about 946 ps against
budgets that are taken from the mean arrival. Both are the next work on the top's tree.

Gated branches
--------------

The wrapper had called the tree builder with ``-no_insertion_delay``, because with the slices on
the tree its insertion-delay handling had strung hundreds of delay buffers in series. With the
slices' ``clk`` pins taken off, that handling has only the gated branches left to balance, so the
flag was dropped. On ``place-7`` the builder then inserted 237 delay buffers (``tree-3``)::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 233 delay buffers

============================== ===================== =====================
Top registers (core clock, ps)  tree-2                tree-3
============================== ===================== =====================
minimum                         633.7                 818
10th percentile                 693.6                 838
median                          821.4                 873
90th percentile                 936.5                 922
maximum                         948.7                 982
============================== ===================== =====================

The return queue, which had been the late group at a median of 936 ps, now sits at 854 ps with
the rest. The registers' mean, 879.2 ps, was by then later than the slices' registers (pins
587.5 ps plus 270.2 ps of insertion), so the stage now delays every slice's branch behind its
gate until the two meet: ``tree-4`` put 8 buffers there and moved the pins to 602.6 ps.

The port registers (1,392 on core-clock port paths) lay between 852 and 875 ps (10th to 90th
percentile) around a mean of 868 ps in ``tree-3``, but a few groups stood outside the 45 ps that
sign-off allows around that mean: the snoop port registers at 931 to 948 ps, the reset
synchronizer behind the output valids at 962 ps, and some write-out registers down to 752 ps.
Two trials (``tree-5``, ``tree-6``) gave each early port register its own delay buffer and each
late one its clock one buffer nearer the root, judged against the mean of all of them each
round. Both diverged (port registers spread over 864 to 2,694 ps, then 813 to 1,057 ps),
because every change moved the mean that the next round was judged against, and a buffer beside
the leaf's driver overshot. That step is not kept. The outliers are still open for the top's
tree, now that the bulk of the registers switch within about 85 ps.

The new slice
-------------

The slice of the one-hot RTL has a new outline (157.14 x 130.95 um) and keeps its pins clear of
the span under the keep-out, so the top was placed again on it, with the slice's views taken from
its clock tree (``place-8``: WNS -2.4 ps, 179,859 um2, 65%, die 670.572 x 419.040 um). Its tree
(``tree-7``) needed no delay behind the slices' gates: slice pins at 609.5 ps plus 268.9 ps of
insertion against the top's registers at 876.5 ps. The port registers lay between 852 and 874 ps
(10th to 90th percentile), with the same outliers as in ``tree-3``: the snoop port registers at
938 ps and two write-out and sequencer registers at 702 and 774 ps.

Two paths stand out at the tree, both for the next work on the top:

- The worst, -548.2 ps before repair, ran from a write-out register, ``wr_data[352]``, through
  701 ps of buffered wire to the swap unit's answer valid for the eighth slice. In ``place-8`` that
  wire is driven by the swap unit's own answer register; the tree stage's scan reorder had moved
  it. Its new walk from ``scan_out`` back to the chain's last flop took every buffer on the way,
  and here repair had buffered the last flop's net as a tree that fed the answer valid as well.
  The walk now stops at a net with more than one sink. Run on ``place-8`` and on the slice's placed
  database, the scan order then left the source of every functional input as it was (0 of
  124,003 and of 80,615 changed); with the faulty walk the swap unit's input had moved.
- The repair stage (``cts-3``, stopped by hand in its setup repair) could not move the worst
  endpoint from -266.9 ps, the enable of a clock gate in the write-out arbiter, whose clock
  arrives with the tree's first levels while the register that drives the enable switches at
  the leaves.

Clock gate enables
------------------

``tree-8`` is ``tree-7`` again with the mended scan-tail walk. After the stage's wire repair,
829 endpoints missed setup at SS (placement parasitics, the slices from their tree's views). By
what drives them:

================================= ========== ========= ==================================================
Group                             Endpoints  Worst ps  Cause
================================= ========== ========= ==================================================
write port registers              532        -166.0    skid read pointer through the skid's select into
                                                       registers on a gated branch at 748 ps
swap unit grant                   109        -274.5    a slice's ``ts_req_entry`` at 1,150.6 ps, 224 ps
                                                       of wire and eight gates of the take logic
read request port registers       135        -117.2    registers on a gated branch at 734 ps
enables of the top's gates        38 gates   -365.0    ``wr_ready`` into a copy of the write port's gate
                                                       that repair had placed at the south edge, its
                                                       enable's gates in the spine; ``rd_req_ready``
                                                       into the read request port's gate (-256.9)
enables of the slice gates        8          -176.7    the reset, through its distribution tree
fabric reset input                4          -99.7     input budget against the synchronizer
reset to the output valids        2          -41.6     ``rd_req_valid``, ``wr_valid``
================================= ========== ========= ==================================================

The free registers (5,158) switched at 875 to 930 ps (10th to 90th percentile, median 895 ps), the
registers behind the top's gates at a median of 856 ps, and 72 of the 237 gated branches more than
30 ps ahead of the free registers' median. The top's gates had their clock pins at a median of
778 ps, and the slice gates at 362 ps, 515 ps ahead of the top's registers.

Three changes followed, each in its own commit:

- The slice gates take the reset and wake term from a register of their own (``gate_hold``), the
  gate enable register that the reset budget of the specification already counts.
- The ports stage puts the clock root and each slice gate's enable cells at the spine centre, and
  a gate whose registers are mostly port registers in their middle, with a private copy of the
  enable gates that a port input reaches within three gates. On ``place-8``'s database it moved
  the write port's and the read request port's gates to the south edge and copied six enable
  gates.
- The tree stage gives each early gated branch delay buffers behind its gate until its registers
  come within 15 ps of the free registers' median. On ``place-8``'s database it settled in three
  passes (169, 34 and 0 branches over, 409 buffers); aimed at the mean of all registers, a first
  version chased the mean as each delay raised it (53, 52 and 92 branches over).

A fourth change did not hold. Synthesis left the ports' register groups without a gate, their
load turned into a data select, so that a ready input would have the registers' whole budget.
The loads' fan-out to the selects cost more than the gate's early clock: with the write port
ungated (``place-9``), ``wr_ready`` into 560 selects still missed by 289 ps after 680 rounds of
the placement stage's repair; with the read request port and the swap unit's port and request
registers ungated (``place-10``), the placement stage began at -312.1 ps over 828 endpoints,
where ``place-8`` had ended at -2.4 ps. The change was reverted; its check of the register list
had been seen to fail on a name that synthesis merges away (the swap unit's ``port_slice``).


Gate enables after the new root (``top-12``)
--------------------------------------------

``top-12`` is the top from synthesis with the gate hold register and the three flow changes above,
on the slices of ``groute-6`` (views from its clock tree). The ports stage moved 11 root cells to
the spine centre with 17 enable cells beside them, and 4 port register gates with 6 copied enable
gates; the tree stage balanced the gated branches in three passes (177, 62 and 0 over the free
registers' median of 918.5 ps, 412 delay buffers) and put the slices' clk pins at 657.1 ps and the
top's registers at 922.6 ps. Placement ended at -16.0 ps. After the tree and wire repair, 817
endpoints missed at SS, worst -403.0 ps; the stage's timing repair had reached -145.9 ps after
1,590 rounds, with the slice gates still worst, when it was stopped.

============================== =========== ========= ==================================================
Group (after the tree)         Endpoints   Worst ps  Cause
============================== =========== ========= ==================================================
enables of the slice gates     8           -399.4    ``gate_hold`` to the gates through three repair
                                                     buffers that still took the old way, 250 um
                                                     out and back; the gates' clock at 307 ps, the
                                                     register's at 943 ps, ICG setup 99.8 ps
swap unit grant                8           -353.4    a slice's ``ts_req_entry`` at 1,180.5 ps, 217 ps
                                                     of wire and nine gates and two buffers of the
                                                     take logic
enables of the port gates      not counted -325.6    the sequencer's enable logic (eight gates) and
                                                     250 ps of wire to the copy of its gate at the
                                                     port registers, whose clock was at 697 ps
write port data registers      375         -94.9     the write port's select at the south edge
read request port registers    42          -119.1
============================== =========== ========= ==================================================

The three buffers on the first slice gate's enable were in the ports stage's list to remove, but
``remove_buffers`` reads names as patterns and skipped, with a warning only, the seven whose names
hold brackets. The stage now hands it the timing objects (1,607 removed where 1,600 were), and
moves a buffer of the enable cone that also feeds other cells with the enable cells (the one from
``gate_hold`` to the eight gates stood 60 um away). The tree stage now puts the balancing delay
ahead of a gate's clock pin rather than behind its output, so that the gate's clock, and with it
the time for its enable, moves with its registers.

The swap unit's take from the far slices stays open: the comparison of a slice's request entry
with the registered copy (``live``) feeds the take and the grant in the same cycle.


Top of the frozen RTL (``top-14``)
-----------------------------------

``top-14`` is the top from synthesis at the frozen RTL, on the slices of ``slice-10`` (views from
its clock tree), with the mended ports and tree stages. The ports stage moved 2,205 port cells to
their pins, removed 1,623 buffers, put 11 root cells at the spine centre with 18 enable cells
beside them, and moved 4 port register gates with 6 copied enable gates. The tree stage balanced
the gated branches in three passes (189, 9 and 0 over the free registers' median of 899.1 ps,
382 delay buffers) and put the slices' clk pins at 624.4 ps and the top's registers at 913.6 ps
against the slice's insertion delay of 284.5 ps.

After the tree and wire repair (the tree stage's database with ``repair_design`` at 100 um), 525
endpoints missed at SS, worst -176.4 ps, TNS -23.5 ns, where ``top-12`` had 817 and -403.0 ps.

============================== =========== =========== =========== ===================================
Group (after the tree)         Endpoints   ``top-14``  ``top-12``  Cause
============================== =========== =========== =========== ===================================
reset synchronizers, first     4           -176.4      not listed  the SDC's launch of the reset pins
stage                                                              (below)
write-out skid read side       6           -174.9      -113.2      ``wr_ready`` at 1,347.5 ps, 240 ps
                                                                   of wire to the skid's pointers in
                                                                   the spine, five gates
swap unit port gate            2           -150.2      -233.9      six gates of abort compare at the
                                                                   spine centre after
                                                                   ``pending_mask``, then 300 um of
                                                                   wire to the gate at the west pins
read request issue state       47          -146.0      -111.3      ``rd_req_ready`` at 1,347.5 ps,
                                                                   150 ps of wire and five gates into
                                                                   the slot history, next ID and
                                                                   rotation
cloned port gates              2           -138.6      -325.6      see below
swap unit grant                7           -115.8      -353.4      the registered request entries,
                                                                   190 ps of wire from the take
                                                                   logic, then ten gates
slice gate enables             7           -87.0       -399.4      the gate's clock at the root
                                                                   (280 ps), the sequencer's enable
                                                                   register at 881.5 ps, ICG setup
                                                                   93 ps
write port data                154         -59.7       -94.9       the skid's read select (fan-out
                                                                   551) and 200 ps of wire
============================== =========== =========== =========== ===================================

The clock costs each of these paths more than its wire. The grant path launches at 945.6 ps
(late) and captures at 851.9 ps (early, with the common part of the tree credited), 94 ps apart.
A path from a port launches at the reference register's late arrival (937.5 ps) and captures at
771.4 ps early with no common part, 166 ps apart. The top's registers must switch with the
slices' registers (the clk pins at 624.4 ps plus the 284.5 ps of the slice's own tree), which
sets the tree's depth of about 900 ps.

Two flow faults showed in these paths and are mended.

- The reset pins were launched from the mean clock arrival of the port registers (937.5 ps),
  which counts in their input delay, and the bound of one core cycle with clock latency ignored
  does not take it out, so the first stages of the reset synchronizers missed by 176.4 ps. The
  cts stage's repair spent 1,200 rounds at -152.9 ps on them and was stopped. The pins are now
  launched at the clock's edge, and the path has +761.0 ps. A second cts run with the new
  constraint reached -135.9 ps (TNS -24.3 ns) after 1,350 rounds, on the write-out clone's
  enable, and was stopped as well, since the groups below do not yield to repair.
- The tree builder clones a port gate for the few registers of its group that lie in the spine
  (the sequencer's ``placed_*`` registers beside the read request port, the write-out's
  ``port_slice``), and the clone kept the enable from the copy that the ports stage had made at
  the port, 270 um away. The tree stage now feeds such a clone from the original enable cone in
  the spine. On ``top-12``'s tree database without wire repair, the sequencer's clone went from
  -573.7 to -87.3 ps and its port gate from -395.2 to -122.6 ps. The write-out's clone improved
  less (-493.3 to -375.8 ps), because its enable starts at the port's own ``port_valid``. In
  ``top-14`` both clones took the original cone (8.0 and 13.6 um away, in place of 286.1 and
  266.9 um) and missed by 138.6 ps (the write-out's, from ``wr_ready``) and 124.3 ps after wire
  repair.

The remaining groups come from the RTL and the clock plan. A ready input and the port's valid
register at the south edge feed state in the spine within one cycle: the write-out's skid
pointers and count, and the sequencer's slot history, next ID, rotation and placed request.
Ungating the port registers did not help (``place-9``, ``place-10``). Each of the two south ports
now has a small queue at its pins, fed from a register in the spine and returning credits through
a register at the port, so that no ready input reaches the spine in its own cycle (record RTL
freeze, section "Changes after the freeze"); the ports stage has yet to move the queues' spare
and control registers to the pins, and the top has not been placed with them. The
swap unit's port gate needs its abort compare registered before the enable. The slice gates sit
at the root, 345 ps of tree ahead of the slices' clk pins, while their enable registers switch
with the top's registers, so the plan's margin of about 350 ps for the gating check is gone;
either the gates move towards their slices or their enable registers take an earlier clock.
These are changes after the RTL freeze, with this record as their reason.

Top with both port queues (``top-15``)
--------------------------------------

``top-15`` is the top from synthesis with both port queues (record RTL freeze, section "Changes
after the freeze"), on the views of the routed slice ``route-11`` before its ECO (SS insertion
delay 265.4 ps against 284.5 ps from its clock tree). Global placement and its repair took
about two hours at four threads, as in ``top-14``.

The ports stage has two new parts. A register whose D input a ready pin reaches within four gates
goes to that pin: 19 on this netlist, among them the read request queue's ``port_full``,
``credit_return``, ``accepted``, ``spare_read`` and ``spare_count``, and the write queue's
``spare_valid`` and ``accepted``. The slice gates' enable walk now passes inverters without
counting them, so the sequencer's ``slice_clock_enable`` registers, two inverters from their
gates, go beside the gates (34 enable cells in place of 18). A third part moved the queues' spare
entries beside their port registers, with the cells of each port register's D cone that fed it
alone: 863 registers (the write queue's 548 spare bits, the read queue's 151, the swap unit's
164 pending request bits) and 2,113 cells, 5,230 port cells in all. The south strip already
holds the read request, read return and write ports' registers, and legalization scattered the
cells up to 100 um: placement ended at -335.1 ps, TNS -52.4 ns over 1,140 endpoints
(``place-14``; a mux NAND2 drove 27 fF at 512 ps of slew). That part was taken out, and the
same global placement legalized to +0.3 ps with no negative slack (``place-15``, 2,249 port
cells, 180,069 um2 with slices, 65%).

The tree stage on ``place-15`` (``tree-11``) found the free registers' median at 1,011.5 ps,
112 ps later than in ``top-14``: the tree builder put 245 delay buffers into its trees (193 in
``top-14``), the gated branches took 442 more in two passes, and the slices' branches 64, so
the slices' clk pins switch at 768.1 ps and the top's registers at 1,030.9 ps. After the tree
and wire repair, 924 endpoints miss at SS, worst -321.0 ps, TNS -69.5 ns; the cts stage was
stopped before its repair, since the groups below do not yield to it.

============================== =========== =========== ========================================
Group (after the tree)         Endpoints   ``top-15``  Cause
============================== =========== =========== ========================================
write port register gates      3           -321.0      ``spare_valid`` at the ``wr_ready`` pin
                                                       is clocked at 1,144.2 ps; 457 ps of wire
                                                       and buffers to a NAND2 by the gates at
                                                       the strip's middle, 220 ps more to a
                                                       copied enable gate; the gates' clock at
                                                       762.5 ps
write port data and address    540         -210.7      the same select, launched at 1,144.2 ps,
                                                       across the strip to 548 muxes whose port
                                                       registers are clocked at 903.0 ps
swap unit port gate            2           -173.2      ``pending_mask`` at 1,022.9 ps, eight
                                                       gates of abort compare, then 265 ps of
                                                       wire to the gate at the west pins
slice gate enables             8           -112.5      enable registers beside the gates (path
                                                       200 ps, was 310 ps), but clocked at
                                                       1,013.3 ps against the gate's 273.0 ps
sequencer gates and queues     153         -127.8      tag queue, ID valid bits and gate
                                                       enables, the same tree depth
============================== =========== =========== ========================================

The enable registers' move worked: the slice gates' enable path fell from 310 to 200 ps after
the clock. What is left is the tree. Every group above launches from a register that the tree
clocks 740 to 870 ps after the root, where the gates sit, so a gate's enable has what is left
of the cycle after that. The write port's gates and ``spare_valid`` show it most: the register
that selects the port queue is clocked 382 ps after the gates that it enables and 241 ps after
the port registers beside it.
The builder's own delay buffers set that depth. It takes the 231 clock gates for macros and
delays the registers' tree to their estimated insertion delay; the tree stage then balances the
gated branches itself. A trial on the same placement with the builder's insertion delay off
(``tree-12``, ``-no_insertion_delay``) put the free registers' median at 650.6 ps, left no gated
branch more than 15 ps ahead of it, so the stage added no delay buffer there, and needed 16
delay buffers to balance the slices' clk pins at 537.4 ps and one at the root to bring the
top's registers to 809.9 ps. After the tree and wire repair, 260 endpoints missed, worst
-161.0 ps, TNS -18.1 ns (``tree-11``: 924, -321.0 ps, -69.5 ns), and every slice gate's enable
met; five clock gate enables still missed, the swap unit's port gate and its clone (-161.0 and
-94.0 ps) and the write port's first two gates (-95.8 and -30.4 ps).

=============================== =========== =========== =======================================
Group (``tree-12``)             Endpoints   Worst (ps)  Register
=============================== =========== =========== =======================================
swap unit port gate, clone      1           -161.0      as in ``tree-11``
write-out in-flight count       3           -145.4      ``in_flight``
read request queue control      6           -138.7      ``spare_count``, ``request_valid``,
                                                        ``port_full``, ``spare_read`` at the
                                                        ``rd_req_ready`` pin
sequencer ID valid bits         128         -121.7      ``id_valid``
write-out order                 7           -121.2      ``above``
sequencer tag queue             48          -119.9      ``tag_queue``
swap unit grant                 7           -97.6       ``slice_grant``
=============================== =========== =========== =======================================

The price is spread: the gated branches that the builder had made late stay late, and the
balance delays only early ones. The registers of both clocks stood at 795.6 ps at their median and
937.2 ps at the 90th percentile (1,026.7 and 1,055.6 ps in ``tree-11``), and hold before repair
went from -206.2 to -267.7 ps. The top's tree stage now builds with the insertion delay off;
the late gated branches, the write port's gates with 548 registers along the strip among them,
are the next part of the tree to shorten. Three of the groups left were read on ``tree-12``'s
database before wire repair:

- ``spare_count[1]`` (-125.0 ps): ``rd_req_ready`` arrives 410 ps after the reference
  register's clock (789.2 ps), crosses 92 ps of wire, four gates and 94 ps more of wire, and
  the register is clocked at 652.7 ps, 137 ps before that reference.
- ``id_valid[5]`` (-78.8 ps): the return queue's ``lookup_id``, clocked at 856.7 ps, drives
  three wire buffers into the spine and eight gates; the ID valid bit is clocked at 588.6 ps,
  268 ps earlier.
- ``in_flight[0]`` (-121.9 ps): the slice's ``wo_valid`` comes 497.2 ps after its clk pin
  (538.6 ps), then 280 ps of wire buffers and eight gates into a register clocked at 588.9 ps.

Each of them loses to the spread between branches more than to its logic.

The cts stage ran on the tree stage's database with the insertion delay off (``cts-7``, through
make, which rebuilt ``tree-12``'s figures exactly). Its setup repair ended at -97.7 ps over 15
endpoints (622.7 ps in all), the worst ``spare_count[1]``; ``cts-6`` had stopped at -135.9 ps with
TNS -24.3 ns. Its hold repair then met hold with 17,096 buffers in the database, although its log
counts 8,510 (5,263 endpoints, from -269.5 ps, worst the write queue's spare data scan inputs), and
legalization moved cells up to 133.2 um (7.7 um on average, wire length +8%): setup fell to
-1,442.0 ps, TNS -134.9 ns. The worst path is a read return data input through 13 hold buffers that
the legalizer had strung out, five of them driving 36 fF each. The two paths named here come from
the spread that the tree left: the worst hold miss was a scan input between branches, and an input
pin is timed against the port registers' reference register, while with late gated branches beside
early ones the capture registers switch well before or after it (``spare_count[1]`` 137 ps before
it in ``tree-12``). Of the 17,096, 6,333 stand in the south strip (the lowest 20 um), 10,675 in the
spine and 136 at the west pins. The port registers' balance (within 45 ps of their mean, as the
plan asks) and room for the hold buffers along the south strip come before the next hold repair.
