.. ============================================================================
.. 0013_release_1_0.rst : clean-checkout sign-off of release 1.0
.. ============================================================================

==============================================
Run 0013: Release 1.0 from a Clean Checkout
==============================================

A fresh clone of commit ce1dde9, with no ``build`` link and an empty
``HOME``, ran one command in one piece:

.. code-block:: text

   env -i PATH=... HOME=/tmp/clean_home FLOW_HOME=... PYTHON_EXE=... PDK_ROOT=... \
       make signoff THREADS=12

It synthesized the frozen RTL, took the layout through every stage to GDS
with both rounds of routed repair, wrote the hand-off views, ran the own
checks and ran the sign-off command whole, in both modes, at SS, TT and
FF. It ended with exit status 0 after 3 h 18 min of wall time. The largest
process reached 30.4 GB (31,877,296 kB resident). Commit ce1dde9 is
tagged ``v1.0``.

1. Stages
=========

The time of each stage, from the ``.time`` files of the build, is listed
in the table below. The layout took 2 h 42 min with the routed repair's
failed first attempt (25 minutes), and the views, the own checks and the
sign-off command took the remaining 36 minutes. Two DRC draws at a time ran beside
the layout on one thread each (section 4).

===============  ========  ==============================================
Stage            Time s    Result
===============  ========  ==============================================
synth            92        47,931 cells
floorplan        12        247.5 x 123.1 um core, 46.0%
pdn              56        grid connected, supply pins on M9
scan_replace     2
global_place     187
scan_chains      36        16 chains, runs by clock gate
place            154
cts              146
global_route     465       no overflow
detail_route     3,288     0 violations
eco              1,494     second attempt, 146 nets routed again, 0 markers
eco2             2,042     5 nets routed again, 0 markers
final            237       fill, GDS, extraction
===============  ========  ==============================================

The first attempt of the routed repair stopped on the pin that run 0012
had met, after about 25 minutes, and make ran the stage again with that
pin's net routed anew, as the retry rule intends. This is the first run
in which the retry and both repair rounds ran from end to end under make:

.. code-block:: text

   [ERROR DRT-1231] Pin u_connection_hub.xo_select\[2\]$_DFF_P_/D does not have access point
   eco: attempt 1 found no access to 1 pins
   == eco
   eco: u_connection_hub.out_field\[2\]\[2\] routed again, no access to u_connection_hub.xo_select\[2\]$_DFF_P_/D before
   eco: 146 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   eco 1494 s

2. Layout Against Run 0012
==========================

The layout is that of run 0012. The DEF written from the global-routed,
routed and repaired databases (``grt.odb``, ``route.odb``, ``eco.odb``),
the final DEF, the final netlist and the final report are equal to run
0012's byte for byte. The database files themselves differ in 38 to 867
bytes, all near byte 585,000 of each file, in a list of object numbers
that the written DEF does not carry. The SPEF differs
only in its date line, and KLayout's layout comparison found the same 139
cells and the same shapes in both GDS files. The committed views under
``views/`` are equal to the ones this run built, so they stand for release
1.0 as they were committed from run 0012.

The final figures are therefore those of run 0012, listed in the table
below.

=======================  ==================================
Figure                   Run 0013
=======================  ==================================
Cells                    52,892, 1,173 hold cells, 877 clock buffers
Cell area                7,478.4 um2, 49.5%
Setup slack, func        +112.6 / +270.5 / +324.7 ps (SS/TT/FF)
Hold slack, func         +23.3 / +12.3 / +4.1 ps
Clock skew               73.5 / 67.6 / 63.9 ps
Port registers           within 10.5 ps of the mean at SS
=======================  ==================================

3. Own Checks and Sign-off
==========================

Every own check passed, and each failing case failed as it must:

.. code-block:: text

   check_floorplan: all passed
   PASS  slvt_share             0.0 % SLVT, limit 25 %
   check_vt failed the swapped cells as expected
   PASS  ports_clk_ss           2052 port registers within 10.5 ps of the mean (353.3 ps over 6456 sinks), limit 30 ps
   PASS  ports_clk_ff           2052 port registers within 8.8 ps of the mean (202.4 ps over 6456 sinks), limit 30 ps
   check_clocks failed the delayed port register as expected
   FOUR-STATE PASS
   scan_shift: 16 passed, 0 failed
   bus_plan: 21 buses traced, 4 station paths at d = 5, in 23 s
   bus_plan failed the renamed registers as expected
   bus_plan failed the added station as expected
   check_handoff_sdc func: all passed
   check_handoff_sdc shift: all passed
   PASS  final_report       'Slack in ps, func' of final.rpt: {112.6 23.3} {324.7 4.1}, here {112.6 23.3} {324.7 4.1}
   check_handoff_sdc failed the SDC without the in_data hold budget as expected
   latency: 16 of 16 lanes at 69 cycles, 534 s
   latency failed lane 3 at 70 cycles, as it must

The frame latency was measured on the final netlist of this layout
(``make latency-final``). Every egress lane showed 69 cycles over the 32
frames around the workload's swap, and the figures read 69 and 0:

.. code-block:: text

   netlist build/flow/final.v, run workload, 534 s
   FIGURE throughput_gbps 1024.0
   FIGURE frame_latency_max_cycles 69
   FIGURE frame_latency_spread_cycles 0
   lane  0 latency 69 cycles, frames 32
   ...
   lane 15 latency 69 cycles, frames 32
   FIGURE cycles 74184
   BENCH PASS

The sign-off command ran whole in 15.5 minutes on 12 threads. The record
check compared the 19 main figures with ``runs/signoff.csv`` (written by
run 0012) and found them within its bounds, and ``rebuilt`` found the
committed views equal to the built ones:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  slack        42 of 42 items passed, 203 s
   PASS  gatesim      20 of 20 items passed, 752 s
   PASS  drc          3 of 3 items passed, 858 s
         note: the deck ran on 68 of the die's 338 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 874 s
   PASS  mutants      2 of 2 items passed, 932 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pendant_xc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``lock`` is not applicable in the clone, because the locked limits are not
beside it. The release bars below were run where they are, and ``lock``
passed there.

The release bars followed on the same build, from a worktree of commit
ce1dde9 (``signoff run signoff/pendant_xc.toml --release -j 12``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  slack        42 of 42 items passed, 249 s
   PASS  drc          3 of 3 items passed, 737 s
   PASS  mutants      2 of 2 items passed, 804 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pendant_xc: 30 passed; not applicable: frozen, antenna, levels, faults

They took 17 minutes. The four checks that they report as not applicable
are listed in the README with the command's reasons.

4. DRC Draws
============

The sign-off DRC check runs the deck on 68 of the die's 338 windows, and
``--seed`` draws others. Beside the default draw of this run, 23 draws
(``signoff run --only drc --seed 2`` to ``--seed 24``, one thread each)
were made on this layout, seeds 2 to 11 on the build of run 0012 and
seeds 12 to 24 on the build of this run, whose GDS has the same shapes.
Every draw was clean, 26 to 49 minutes each with up to 13 side by side:

.. code-block:: text

   seed 2: PASS  drc          3 of 3 items passed, 1613 s
   ...
   seed 24: PASS  drc          3 of 3 items passed, 2130 s

``scripts/drc_windows.py`` places each draw's window clips on the die's
grid of 26 by 13 windows and counts them:

.. code-block:: text

   243 of 338 windows checked in 24 draws

The draws are not uniform. The 95 windows not yet drawn lie mostly in the
three rows along the bottom and top edges of the die, where the memories
stand.

5. Not Run
==========

Not run: the sign-off command's ``lock`` check in the clean clone (run
in the worktree of the release bars instead), a clean build at another
thread count, and the DRC deck over the windows of section 4 that no draw
has reached. The picture ``routed_0012.png`` shows this layout, since the
picture that run 0013 wrote equals run 0012's byte for byte.
