Runs
====

One row a run that reached a stage. Timing is at the SS corner (0.63 V, 100 C) with 5% derates
and 27 ps setup uncertainty. Before the clock tree the clock is ideal and parasitics are
estimated from placement. A figure that the run did not produce is marked "not run".

.. csv-table::
   :header: Run, Level, Stage, WNS (ps), TNS (ps), Hold (ps), Overflow, DRC, Area (um2), Record

   synth-1, rce_slice, synthesis, not run, not run, not run, not run, not run, "9,282 with 4 macros", Slice count after the first synthesis
   synth-1, alterf_rce, synthesis, not run, not run, not run, not run, not run, "6,334 without slices", Slice count after the first synthesis
   place-1, rce_slice, detailed placement, +1.8, 0, not run, not run, not run, "10,338 cells and macros", Slice trial placement
