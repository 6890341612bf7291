.. ============================================================================
.. 0017_release_1_1_hand_mutants.rst : hand mutants of the release 1.1 logic
.. ============================================================================

================================================
Run 0017: Hand Mutants of the Release 1.1 Logic
================================================

The sign-off command's mutant check draws its mutants at random over the
whole RTL. In the ECO sign-off of run 0015 its 51 mutants (30 of the
default draw, 21 control mutants) named none of the signals that release
1.1 adds: no mutant line names ``fs_missing``, ``mfs_missing``,
``frame_place``, ``multiframe_place``, ``error_set``, ``error_clear``,
``error_flags`` or ``ID_VALUE`` (``grep`` over its ``mutants.csv``). So the
bench's power to see faults in that logic was not measured by the draw.

``scripts/eco/hand_mutants.py`` writes one mutant for each way that logic
could plausibly be wrong, compiles the patched bench once with all of
them, each selected at run time by the plusarg ``+hand_mutant=K``, and runs
every bench run of the ECO design description against each. The design
with no mutant must pass every run and every mutant must fail at least
one. The clock gate cell is replaced in this simulation by a behavioural
latch-and-AND model, since Verilator does not read the cell library's
model; the sign-off command's own bench and mutant checks are not
affected by it.

This run is ``make eco-hand-mutants THREADS=3`` at commit 4f21e79 on the
patched sources of run 0015's build, on three threads while the
clean-checkout run of commit c4ca98f (run 0016) built its layout, in
1,155 s:

.. code-block:: text

   hand_mutants: 14 mutants, 12 runs, compiled in 86 s
     no mutant  passes all 12 runs
      1 judge_unlocked       caught by workload, random, core_reset, mgmt_reset, commit_window, after_swap, lookup_active, refused, r1_chain, missing_strobes  (strobe places judged while unlocked)
      2 relock_word_unjudged caught by strobes, missing_strobes  (the relock word is not an expected place)
      3 period_shifted       caught by workload, random, core_reset, mgmt_reset, strobes, commit_window, after_swap, lookup_active, refused, r1_chain, missing_strobes, missing_clear  (multiframe place judged one period off)
      4 fs_polarity          caught by workload, random, core_reset, mgmt_reset, strobes, commit_window, after_swap, lookup_active, refused, r1_chain, missing_strobes, missing_clear  (FS_MISSING set by a present strobe)
      5 fs_needs_mfs_low     caught by missing_strobes  (FS_MISSING only when both strobes are low)
      6 mfs_reads_fs         caught by strobes, missing_strobes  (MFS_MISSING judges in_fs)
      7 mfs_every_frame      caught by workload, random, core_reset, mgmt_reset, strobes, commit_window, after_swap, lookup_active, refused, r1_chain, missing_strobes, missing_clear  (MFS_MISSING judged at every frame place)
      8 fs_reset_high        caught by workload, random, core_reset, mgmt_reset, commit_window, after_swap, lookup_active, refused, r1_chain, missing_strobes  (core reset leaves FS_MISSING pending)
      9 set_swapped          caught by strobes, commit_window, lookup_active, missing_strobes, missing_clear  (FS_MISSING set by the multiframe judge)
     10 clear_narrow         caught by strobes, commit_window, lookup_active, missing_strobes, missing_clear  (bits 9 and 10 cannot be cleared)
     11 clear_wins           caught by missing_clear  (a clear wins over a new strobe event)
     12 not_sticky           caught by strobes, commit_window, lookup_active, missing_strobes, missing_clear  (bits 9 and 10 follow the event and are not held)
     13 read_swapped         caught by strobes, commit_window, lookup_active, missing_strobes, missing_clear  (ERROR bit 9 reads the multiframe flag)
     14 revision_0           caught by workload, random, core_reset, mgmt_reset, strobes, commit_window, after_swap, lookup_active, refused, r1_chain, missing_strobes, missing_clear  (ID reads revision 0)
   hand_mutants: 14 of 14 caught in 1155 s

All 14 are caught. Three are caught by one run only: ``fs_needs_mfs_low``
by ``missing_strobes`` (design review case 28) and ``clear_wins`` by
``missing_clear`` (case 29), and ``relock_word_unjudged`` by two. The
failing case, ``make eco-hand-mutants-bad``, adds a fifteenth mutant that
changes nothing; it survived and the script failed on it, as it must:

.. code-block:: text

     15 no_change            SURVIVES  (changes nothing (failing case of this script))
   hand_mutants: 14 of 15 caught in 1229 s
   hand_mutants: survivors: no_change
   hand_mutants failed on the mutant that changes nothing as expected

The script's other failing path, the design with no mutant failing a
run, was not exercised. The 14 mutants are chosen by hand and do not
cover every expression of the added logic; the scan and test paths of the
added registers are covered by the scan shift simulation of the ECO
netlist, not by these mutants. ``missing_clear`` sees a clear meet an
event only with the bench's own timing of a register write against the
strobe word, so ``clear_wins`` is caught on that timing alone.
