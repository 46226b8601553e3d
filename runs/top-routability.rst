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
