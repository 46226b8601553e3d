Idle and partial-load power, first estimate
============================================

``scripts/power.sh`` runs the top-level bench on the gate netlists of both levels (Verilator,
zero delay) in three windows: the workload's full-load window, in which all eight slices encode at
once, an idle run, and a run with slices 0 and 1 enabled. OpenSTA then computes standard-cell
power from the activity at TT 0.7 V 25 C, and the script adds each SRAM at its figure in the
cycles that its enable is high and at 5% of it in the others.

``power-1`` ran on the placed trial netlists, with no clock tree and no parasitics, so its figures
are an estimate.

========================= ============ ========== =============================================
Window                    Cells (mW)   SRAMs (mW) Note
========================= ============ ========== =============================================
full load (workload)      39.714       36.309     274 cycles; source buffers enabled in 67.3%
                                                  of them, packed buffers in 81.4%
idle                      2.338        2.840      2,000 cycles, no SRAM enable asserted
two slices (partial)      15.067       11.926     1,826 cycles; the two active slices draw
                                                  4.03 and 3.59 mW, the idle ones 0.25 mW each
========================= ============ ========== =============================================

The script first compared the partial run with the full-load window as the bench drove it,
SRAMs at their own enables included (76.0 mW), which gave 35.5% against the limit of 35%. The
plan defines full load as every slice encoding with every SRAM enabled in each cycle, and sign-off
counts the SRAMs so for the IR drop. The SRAM part of full load is therefore 56.8 mW, the sum of
the 32 macros' figures, and full load is 96.5 mW. The script now compares with that and still
prints the ratio against the window's own enables.

============================== ======================= ======================
Figure                         Against 96.5 mW         Against 76.0 mW
============================== ======================= ======================
idle, standard cells           5.9% (of cells only)    5.9% (of cells only)
two slices, with SRAMs         28.0%                   35.5%
============================== ======================= ======================

The idle limit is taken against the standard cells of full load alone, which is the stricter of
the two readings. The figures above are ``power-1``'s, computed again with the new comparison;
the script has not run on final netlists yet. A workload result without the full-load SRAM
figure now fails the comparison (seen on ``power-1``'s old result files).

The active slices draw more in the partial run than in the full-load window (4.03 and 3.59 mW
against 3.43 mW on average). With two slices, each can take a read return every four cycles,
where at full load eight slices share the port, and their source buffers are enabled in 73% of
the cycles against 67.3% at full load.
