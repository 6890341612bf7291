.. ============================================================================
.. 0019_lateness_mend_layout.rst : new layout of the COMMIT lateness mend
.. ============================================================================

=========================================================
Run 0019: Layout of the COMMIT Lateness Mend
=========================================================

Release 1.2 cleared the lateness flag that ``COMMIT`` checks
(``decision_near``) in every relock cycle. That is right for a relock word
at running slot 55 or earlier of period 255, which skips the decision
point, but a relock word at slot 56 to 63 comes after it, and a ``COMMIT``
with ``AT`` naming the next multiframe that the register block checked in
that cycle was accepted: its distance test reads the count one station
after ING, still one multiframe behind, and the hub then swapped at the
next decision point. The Pendant-XC Interface Specification (section 4.3)
has it fail with ``PAST``. The mend (commit 648c89b) clears the flag in a
relock cycle only while the count reads slot 54 or less, and keeps the
decision point's qualifier of release 1.2. This run laid the mended
sources out anew and ran ``make signoff``. The sign-off command failed on
one clock pin's slew, so this layout is not a release.

1. Testbench
============

The ``commit_window`` run ends with 32 trials (commit f808945): for each
relock word at slot 56 to 63 of period 255, a ``COMMIT`` with ``AT``
naming the next multiframe issued in the cycle at which the relock word
reaches the pins and in each of the three cycles after it, placed from
the run's own measure of the request offset at which a ``COMMIT`` is
issued in the decision cycle. Each must fail with ``PAST`` with
``PENDING`` low and ``MULTIFRAME`` unchanged, and the run requires all 32
to be placed. The trials are in an existing run because the locked limits
allow 12 bench runs.

On a copy of the RTL without the mend the run failed at the first trial
issued two cycles after the relock word, and the swap then showed in the
data:

.. code-block:: text

   BENCH FAIL cycle 429202 (commit_window): COMMIT AT multiframe 26 issued 2 cycles after a relock word at slot 56 of period 255: ERROR read 0x00000100, expected 0x00000108
   BENCH FAIL cycle 429262 (commit_window): STATUS after COMMIT AT multiframe 26 issued 2 cycles after a relock word at slot 56 of period 255 read 0x00000005, expected 0x00000001

On the mended RTL the run passed, all 32 trials placed, in 1,196,398
cycles and 4.8 s. A copy of each RTL with display statements in the
timebase and the register block (not in the tree) showed that the trials
issued two cycles after the relock word are the ones that the register
block decodes in the relock cycle itself: on the mended copy all eight of
them (slots 56 to 63) were decoded in a cycle with ``relock_now`` high and
read the lateness flag high.

2. Layout
=========

``make final THREADS=12`` built the layout in 1 h 19 min (``/usr/bin/time``
1:18:53, largest process 29.6 GB). Stage times in seconds, from the
``.time`` files: synth 70, floorplan 9, pdn 34, scan_replace 1,
global_place 135, scan_chains 22, place 120, cts 85, global_route 440,
detail_route 2,456, eco 1,158, eco2 64, final 140. The final report of the
flow, in ps:

.. code-block:: text

   Slack in ps, func
   corner  setup WNS  setup TNS   hold WNS   hold TNS
   ss          126.8        0.0       21.5        0.0
   tt          308.0        0.0       12.7        0.0
   ff          359.8        0.0        4.1        0.0

With the test pins free the slack is the same. 52,849 routed cells,
7,478.1 um2, 1,057 hold buffers, 9 SLVT cells. ``make views`` wrote the
views, committed in 5bfcd0f.

3. Sign-off
===========

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ended with exit status
2 in 40 min 8 s. Every own check passed, and each failing case failed as
it must. The sign-off command failed ``clocks`` alone:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 581 s
   SIGNOFF FAIL pendant_xc (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record
   slew/func/TT: 71.807 ps (at most 60), g_middle[8].u_middle.read_data[60]$_DFF_P_/CLK; 1 of 6545 pins over

The same pin fails in ``shift``. The record was written by the run and
not kept, so ``runs/signoff.csv`` still holds release 1.2's figures. The
command's figures of this layout: setup +126.8 / +307.9 / +360.6 ps in
``func`` at SS / TT / FF, hold +21.5 / +12.7 / +4.1 ps, 48,057 synthesized
cells, 179.1 mW, IR drop 1.59%, coverage 99.0% lines and 98.4% branches,
mutants 100% and 80%. ``bench`` passed 16 of 16 items.

The shift slack of the command lists rows for
``u_register_block.result_in_lane_reg[3]``, a flip-flop behind a clock
gate, in this run and in run 0018 (``timing/shift/SS/sta.tsv``, six slack
rows, the worst setup slack 9.52 ns at the 10 ns shift period). That
does not agree with the ``tool:`` row in ``signoff/pending``; it was not
followed further in this run, and the row stands as it was.

4. Not Run
==========

No repair of the clock pin's slew, no release bars, no extra DRC draws
and no hand mutants were run on this layout.
