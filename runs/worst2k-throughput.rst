All-2 KB page rate
==================

The engine bench's ``+test=worst2k`` run (every page packs to about 2 KB) gave 70.67 to 72.33
cycles a page over seeds 1 to 10, against the specification's 72, and failed on seeds 2 and 8.
The mixed ``+test=workload`` run passed at 67.4 to 68.1.

Cause
-----

Probes on the slices and the sequencer, in the figure's window of seed 1, showed the packed
ring's single port idle for 86 cycles of each 576-cycle page. The write-out fetched exactly eight
words a beat and lost three cycles on every beat (start, read latency, hand-over of its one
assembly register), and it could not start a fetch while that register held a beat waiting for
its grant. The ring was then full for 877 of 2,878 cycles, the packer stalled, the encoder freed
its source buffer late, and all eight slices ran in step at about 575 cycles a page.

Fix
---

The write-out now reads the head page's words one at a time in every port cycle that the packer
leaves free, and starts a beat's first word only when the beat ahead will have left the assembly
register by the time the word lands. Ports, done accounting, the retire rule and the abort and
not-kept discard are unchanged. Port idle fell to 47 cycles a page and ring-full cycles to 74.

========= ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Seed      1      2      3      4      5      6      7      8      9      10
========= ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
before    71.95  72.33  71.40  71.67  70.67  72.00  71.55  72.10  71.88  71.83
after     67.30  68.08  67.78  67.38  67.47  67.58  67.67  67.42  67.40  67.25
========= ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

Both runs now sit at the bench's own L2 bound: its model holds a return in 4% of cycles, so at
most 0.96 returns arrive a cycle, the 128 read IDs fill, and 65 reads a page give 67.7 cycles a
page. ``workload`` moved from 67.38 to 68.08 before to 67.45 to 68.30 after over the same seeds.
Coverage, mutants and gate-level simulation were not part of these runs.
