.. ============================================================================
.. 0003_mutant_baseline.rst : netlist reading of a raw segment write
.. ============================================================================

======================================
Run 0003: Mutant Check Baseline
======================================

The first mutant check (``signoff run --only mutants,coverage``) stopped before
any mutant was switched on, because the workload run failed on the RTL as
Yosys reads it while it passed under Verilator:

.. code-block:: text

   ERROR mutants  error run: with no mutant on, run test=workload of pxc_tb does
   not pass on the RTL as Yosys reads it: BENCH FAIL cycle 56578 (workload):
   egress frame of ingress frame 56446 (multiframe 1 period 0): lane 0 slot 0
   carried 0x4499e58100387e85 (ingress lane 0, cycle 56446), expected zero

Every egress lane in slot 0 carried ingress lane 0, which is what a
connection word of all zeros switches. The same read of the RTL (``read_slang``,
``proc``, ``flatten``) was simulated with the bench, and the standby macro was
dumped after the map had been loaded by raw writes. Only bits 31:0 of each
word held the written data, and the other seven segments were zero.

The hub merged a 32-bit segment into the word with a variable part-select on
the left-hand side (``source_word[raw_segment_op*32 +: 32] = ...``) in an
``always_comb`` block. Yosys read it as a write that cleared the rest of the
word, so synthesis would have built the same fault. The merge was rewritten
as a loop over the eight segments with constant part-selects. A variable
part-select on the right-hand side, used for raw reads, was read correctly.

The results before and after the fix are listed in the table below.

=============================  =============  ===========
Build                          Before         After
=============================  =============  ===========
RTL in Verilator, 10 runs      10 pass        10 pass
Yosys-read RTL, 10 runs        workload fail  10 pass
Mutants, all modules           not run        26 of 30
Mutants, control logic         not run        15 of 20
Coverage, lines and branches   99.0%, 98.1%   not rerun
=============================  =============  ===========

The mutant bars (26 of 30 and 14 of 20) are met. The nine survivors are
listed in ``signoff/pending`` as open test work, because each surviving
mutant needs a better test.
