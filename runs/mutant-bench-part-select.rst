Mutant bench on the RTL as Yosys reads it
=========================================

The first ``signoff run --only mutants`` failed at both levels before any mutant was switched on:

.. code-block:: text

   error run: with no mutant on, run test=lines of rce_slice_tb does not pass on the RTL as
   Yosys reads it: BENCH FAIL, after: ERROR at 534.947 ns (cycle 588): page fad1967e7: sector 0
   is 0000...0000 8d367473efabb33d, expected ff1cf582...8d367473efabb33d

Only the first 64-bit word of each beat survived. The slice bench was rebuilt with one module at
a time taken from Yosys's reading (``read_slang``, ``proc``, ``write_verilog``) and the rest from
the RTL. ``rce_line_buffer`` and ``rce_writeout`` failed, every other module passed. Both wrote a
word with a variable-index part-select (``line[128*word_index +: 128] <= word_data``). Yosys
writes that as a shifted mask whose indexed select starts below bit 0, and Verilator reads such a
select as zero, so words 1 to 7 were lost in simulation. The synthesized netlist is not affected,
since Yosys maps the shift itself.

Both modules now decode the word index into one enable per word with a constant select. The slice
mutant run then passed (2 of 2 items) and the engine's reached its mutants, where 24 of 30 were
caught (80%, below the 85% bar). The survivors went to the bench.
