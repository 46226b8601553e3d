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
   place-2, rce_slice, detailed placement, +7.3, 0, not run, not run, not run, "9,057 synthesized with macros; 52.9%", Slice trial placement
   place-1, alterf_rce, detailed placement, "-1,471", "-4,377,078", not run, not run, not run, "169,325 with slices; 63%", Top trial placement

Function runs (``signoff run --only``), with the figures that they printed:

.. csv-table::
   :header: Run, Level, Checks, Verdict, Figures, Record

   bench-1, rce_slice, "lock, design, bench", PARTIAL (all passed), line_cycles 8, 
   bench-1, alterf_rce, "lock, design, bench", PARTIAL (all passed), "page_cycles 67.85", 
   mutants-1, both, mutants, "slice passed; engine 24 of 30", , Mutant bench on the RTL as Yosys reads it
   mutants-2, both, "lock, design, bench, mutants", PARTIAL (all passed), "engine 27 of 30, slice 29 of 30; page_cycles 67.7", First mutant runs
   worst2k, alterf_rce, "bench, seeds 1 to 10", all passed after the fix, "67.25 to 68.08 (was 70.67 to 72.33)", All-2 KB page rate
   model-1, protocol, make model, no error, "7.4 M and 9.9 M states, 6 min 11 s", 
   mutants-3, alterf_rce, "lock, design, bench, mutants", PARTIAL (all passed), "27 of 30, 18 of 20 after the round-robin functions moved to the package; page_cycles 67.7", First mutant runs
