.. ============================================================================
.. 0020_release_1_3.rst : new layout and sign-off of release 1.3
.. ============================================================================

=========================================================
Run 0020: Release 1.3, the Lateness Mend Signed Off
=========================================================

Run 0019 laid out the mend of the ``COMMIT`` lateness check at a relock
(commit 648c89b, Design Review case 33) and failed sign-off on one
register clock pin: ``g_middle[8].u_middle.read_data[60]`` had 71.8 ps of
slew at TT against the limit of 60 ps. The tree builder's sink clustering
had put that flip-flop on the leaf net ``clknet_leaf_512_clk_regs`` with
the two flip-flops of the core reset synchronizer, 66.4 um from its
``BUFx8`` leaf buffer, where the next farthest register of the tree sat
25.6 um from its own. The clock-tree stage (commit 3115b86) now moves a
register that lies farther than 30 um from its leaf buffer to the nearest
leaf buffer of the same tree, after the memories' clock hookup and before
the supply connection and detailed placement, and stops with an error if
no nearer leaf buffer exists. ``cts.rpt`` lists the moves and the farthest
register left.

This run built the sources of main anew with that stage, wrote the views
and signed the layout off. It is release 1.3.

1. Testbench and Hand Mutants
=============================

The bench is that of run 0019: the ``commit_window`` run ends with the 32
trials of ``COMMIT`` with ``AT`` at relock words at slots 56 to 63 of
period 255 (commit f808945), which fail on the RTL without the mend.

The hand-mutant script (``scripts/eco/hand_mutants.py``) gains three
mutants of the relock logic (commit e2ee4f5): the swap decided in a
relock cycle (the fault of release 1.1), the lateness flag cleared at
every relock (the fault of release 1.2) and the lateness boundary one
slot late, so that a relock word at running slot 56 clears the flag. On
the sources of main, on 3 compile jobs:

.. code-block:: text

   scripts/eco/hand_mutants.py --design design.json \
       --macros macros/fakeregfile_128x64.sv macros/fakeram7_64x256.sv --jobs 3 --out ...
   hand_mutants: 17 mutants, 12 runs, compiled in 71 s
     no mutant  passes all 12 runs
     15 decision_at_relock   caught by strobes  (the swap decided in a relock cycle, as in release 1.1)
     16 late_every_relock    caught by commit_window  (the lateness flag cleared at every relock, as in release 1.2)
     17 late_boundary_high   caught by commit_window  (a relock word at running slot 56 clears the lateness flag)
   hand_mutants: 17 of 17 caught in 1590 s

Mutants 1 to 14, those of the strobe flags and the revision, were caught
by the runs that caught them in run 0018. The failing case, the same
command with ``--bad``, adds a mutant that changes nothing; it survived
and the script exited with status 1 (``hand_mutants: 17 of 18 caught in
1748 s``, ``survivors: no_change``). The other side of the boundary (the
flag kept high at a relock word at running slot 55) is not written, since
it gives ``PAST`` to a ``COMMIT`` that names the multiframe that the
count already names from the relock word on. No make target runs the
script.

2. Layout
=========

``make final THREADS=12`` built the layout in 2 h 3 min (``/usr/bin/time``
2:03:18, largest process 29.7 GB), on an empty build folder. The time of
each stage, from the ``.time`` files of the build, is listed in the table
below.

===============  ========  ==============================================
Stage            Time s    Result
===============  ========  ==============================================
synth            62        48,057 cells
floorplan        8
pdn              33
scan_replace     1
global_place     120
scan_chains      21        16 chains
place            121
cts              90        one register moved, 66.4 um to 2.4 um
global_route     335       no overflow, +114.2 ps setup at SS and +5.4 ps hold at FF with the test pins free
detail_route     2,360     0 violations
eco              1,482     second attempt, 49 buffers and 4 hold buffers, 0 violations
eco2             1,445     3 buffers in 2 nets, 0 violations
final            213       fill, GDS, extraction
===============  ========  ==============================================

The first attempt of the routed repair stopped on a pin without access,
as in every earlier layout, and make ran the round again with that pin's
net routed anew:

.. code-block:: text

   [ERROR DRT-1231] Pin u_register_block.commit_distance\[3\]$_DFFE_PP_/D does not have access point
   eco: attempt 1 found no access to 1 pins

The second round (``eco2``) repaired two nets with three buffers, where
run 0019's found nothing to repair, and its detailed route took four
iterations to reach 0 violations.

The clock-tree report of this run gives the move:

.. code-block:: text

   Registers moved to a nearer leaf buffer (farther than 30.0 um from their own)
   register                                         leaf buffer                        um new leaf buffer                    um
   g_middle\[8\].u_middle.read_data\[60\]$_DFF_P_   clkbuf_leaf_512_clk_regs         66.4 clkbuf_leaf_511_clk_regs          2.4
   Farthest register from its leaf buffer: 25.6 um

The final report of the flow, in ps, is listed in the table below. The
slack with the test pins free equals that in ``func``.

=================================  ========  ========  ========
Slack                              SS        TT        FF
=================================  ========  ========  ========
setup, ``func``                    +138.6    +315.0    +359.2
hold, ``func``                     +18.6     +11.8     +5.5
=================================  ========  ========  ========

The worst setup path at SS runs from ``u_connection_hub.raw_segment_op[0]``
to a connection memory's write data, and the worst hold path at FF ends on
a memory's write data (``g_middle[0].u_middle.write_data[18]``). 52,770
routed cells, 7,471.6 um2 (49.5% of the core), 876 clock buffers, 970 hold
buffers, 13 SLVT cells. The worst register clock-pin slew of the loaded
corners (SS and FF) is 36.4 ps on ``clk`` and 26.1 ps on ``mgmt_clk``.

``make views THREADS=12`` wrote the views, committed in ea4ae90. The
routed picture is ``routed_0020.png``.

3. Sign-off
===========

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran in the same build
folder after the views were committed, and ended with exit status 0 in
46 min 51 s (largest process 8.3 GB). The sign-off command ended in
SIGNOFF PASS in both modes at SS, TT and FF:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 5 s
   PASS  slack        42 of 42 items passed, 156 s
           note: nothing fails under the pending row pendant_xc:slack in signoff 1.6d: remove the row if its fault is mended
   PASS  clocks       16 of 16 items passed, 742 s
   PASS  drc          3 of 3 items passed, 822 s
   PASS  mutants      2 of 2 items passed, 898 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pendant_xc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The clock-pin slew that failed run 0019 is now 32.2 ps at TT in both
modes (limit 60 ps), on ``raw_write_data[19]``, with 0 of 6,545 pins
over. The command's figures, in ps where not stated, are listed in the
table below.

=================================  ==================================================
Figure                             Run 0020
=================================  ==================================================
setup, ``func``                    +138.6 at SS, +315.1 at TT, +359.0 at FF
hold, ``func``                     +18.6 at SS, +11.8 at TT, +5.5 at FF
setup, ``shift`` (10 ns)           +5,454.5 at SS, +5,614.9 at TT, +5,703.4 at FF
hold, ``shift``                    as in ``func``
port skew of ``clk`` in ``func``   15.2 at SS (limit 50)
clock-pin slew at TT               32.2 (limit 60)
synthesized cells                  48,057
cell area                          7,471.6 um2
power on the workload at TT        179.1 mW, 152.4 mW of it in the memories
static IR drop                     1.59% on VDD, 1.41% on VSS
coverage                           99.0% lines, 98.4% branches
mutants                            30 of 30 and 16 of 20 (survivors 98, 104, 105, 108)
=================================  ==================================================

The record was written by the run and committed with the picture in
40f63bb.

Every own check passed, and each failing case failed as it must: the
floorplan, pin, layer and M7 check on the routed layout (``check-final``),
the SLVT share (13 cells, 0.0%), the clock arrival at the port registers
(within 15.2 ps of the mean at SS and 8.3 ps at FF, own limit 30 ps), the
four-state reset simulation, the scan shift of the final netlist (16 of
16 chains), the bus plan (21 buses, four station paths at d = 5), the
hand-off SDCs of both modes against the final layout (0 of 2,135 ports
differ in ``func``) and the frame latency of the final netlist (16 of 16
lanes at 69 cycles).

3.1 Shift Timing behind the Clock Gates
---------------------------------------

``signoff/pending`` held a ``tool:`` row, ``pendant_xc:slack``: in run
0018 the command's ``shift`` timing, with ``scan_en`` held high, passed
no rising edge through the kit's clock gate and left the 1,318
flip-flops behind the 19 gates untimed. The command of this run (1.6d)
reports that nothing fails under that row. Its ``shift`` timing at SS
(``timing/shift/SS/sta.tsv``) holds 6,545 clock sinks and setup slack on
14,879 endpoints, against 6,545 sinks and 14,865 endpoints in ``func``,
and rows for flip-flops behind a gate such as
``u_register_block.result_in_lane_reg[3]`` (setup +9.52 ns on its D pin,
and +49.4 ps of hold from its output to the scan input of the next flip-flop of its chain). The row was removed in
40f63bb. Which endpoints make the 14 more in ``shift`` than in ``func``
was not listed.


4. Release Bars
===============

``signoff run signoff/pendant_xc.toml --release -j 6`` ran on the build of
this run from the project's root at the release commit (40f63bb), beside
the DRC draws, and ended in SIGNOFF PASS in 26 min 25 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 8 s
   PASS  slack        42 of 42 items passed, 181 s
   PASS  clocks       16 of 16 items passed, 911 s
   PASS  mutants      2 of 2 items passed, 1578 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pendant_xc: 30 passed; not applicable: frozen, antenna, levels, faults

5. DRC Draws
============

Seven more DRC draws (``signoff run signoff/pendant_xc.toml --only drc
--seed N -j 1``, N = 2 to 8) ran on one thread each beside the release
bars, 2,298 to 2,566 s each, and all passed. With the sign-off draw they
reached 196 of the die's 338 windows (``scripts/drc_windows.py``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2564 s
   196 of 338 windows checked in 8 draws

The 142 windows left were not checked on this layout.

6. Not Run
==========

A ``make signoff`` of the release commit from a clean checkout was not
run, so this run does not show that the layout repeats byte for byte. The
bus plan's distances and lengths were traced by ``make signoff`` but not
copied into the Pendant-XC Bus Plan. ``make hold-classes`` was not run.
