Slice count after the first synthesis
=====================================

The slice count is the engine's size lever (6 to 8, planned 8). Cells were counted at the first
synthesis of both levels and at the first placement of the slice, then checked which counts the
floorplan rules can build.

Counts
------

=========================== ============== ============================================
Level                       Cells          Source
=========================== ============== ============================================
``rce_slice`` synthesized   40,551         ``make synth-slice``, synth_stat (4 macros)
``rce_slice`` placed        45,549         ``make place-slice``, placed.odb (2,433 taps)
``alterf_rce`` synthesized  42,416         ``make synth-top``, slices as black boxes
=========================== ============== ============================================

The plan's estimate was 26,000 cells a slice and 15,000 in the top. The slice is larger mostly
because of the tracker (14,100 cells: 16 entries of page, set, directory and old CTE with their
request and release multiplexers), the two 1024-bit line buffers (9,300) and the 1,484 edge
registers. The top holds the 4-beat return queue (8,200), the 128-entry ID table inside the
sequencer (9,100) and the write merge tree with its skid (7,400).

Placed cells, without taps, for each count (top taken at its synthesized size):

====== ========== ===============================================================
Slices Cells      Floorplan at 1.6:1 with 12 um channels
====== ========== ===============================================================
6      301,000    die about 498 x 311 um; the keep-out (centre at 40% of the height,
                  124.4 um) falls on the lower row, which ends at 135.9 um
7      344,000    needs the width of a row of four, so the die equals the 8-slice die
                  with one slot empty
8      387,000    die 665.4 x 415.8 um, spine 147 um, keep-out 12.4 um above the lower row
====== ========== ===============================================================

Decision
--------

Six slices come nearest 223,000 cells, but with the slice at 155.8 x 129.9 um the 1.6:1 die
puts the package keep-out inside the third lower-row slice, which is the failure that the
design review of the plan found for portrait slices. Seven slices save no die area, because a
row of four sets the width, and lose the page rate for 2 KB pages. Eight slices are kept. The
cell total is about 1.7 times the plan's 223,000, while each level stays inside its own planned
size as sign-off counts it (52,000 a slice and 30,000 in the top, with synthesized netlists up to
1.5 times that).
