.. ============================================================================
.. 0011_clean_checkout_signoff.rst : make signoff from a clean checkout
.. ============================================================================

==============================================
Run 0011: Sign-off from a Clean Checkout
==============================================

A fresh clone of commit f2b351d, with no ``build`` link and an empty
``HOME``, ran one command in one piece:

.. code-block:: text

   env -i PATH=... HOME=/tmp/clean_home FLOW_HOME=... PYTHON_EXE=... PDK_ROOT=... \
       make signoff THREADS=12

It synthesized the frozen RTL, took the layout through every stage to GDS,
wrote the hand-off views, ran the own checks and ran the sign-off command
whole, in both modes, at SS, TT and FF. It ended with exit status 0 after
2 h 47 min of wall time. The largest process reached 30.3 GB.

1. Stages
=========

The time of each stage, from the ``.time`` files of the build, is listed
in the table below. The views, the own checks and the sign-off command
took the remaining 21 minutes.

===============  ========  ==============================================
Stage            Time s    Result
===============  ========  ==============================================
synth            108       47,931 cells
floorplan        15        247.5 x 123.1 um core, 46.0%
pdn              58        grid connected, supply pins on M9
scan_replace     2
global_place     233
scan_chains      3         16 chains, 83 to 431 flip-flops
place            207
cts              178
global_route     814       no overflow
detail_route     4,600     0 violations, 856,799 um, 880,558 vias
eco              2,262     136 nets routed again, 0 markers
final            277       fill, GDS, extraction
===============  ========  ==============================================

The routed database (``route.odb``) and the repaired database (``eco.odb``)
are byte for byte the files of run 0010. The GDS differs from run 0010's
only in its header: KLayout's layout comparison found the same 138 cells
and the same shapes. The final figures are therefore those of run 0010:
setup +116.7 ps at SS, hold +4.8 ps at SS and +2.4 ps at FF, 58,262 cells,
7,801.4 um2 and 50.6% utilization. The picture ``routed_0010.png`` shows this
layout as well.

2. Own checks and sign-off
==========================

Every own check passed, and each failing case failed as it must:

.. code-block:: text

   check_floorplan: all passed          (M7: 1312 reserved tracks, 14392 M7 shapes)
   PASS  slvt_share             0.0 % SLVT, limit 25 %
   FAIL  slvt_share             26.0 % SLVT, limit 25 %      (bad case)
   PASS  ports_clk_ss           2052 port registers within 19.6 ps of the mean (352.4 ps over 6456 sinks), limit 30 ps
   PASS  ports_clk_ff           2052 port registers within 12.2 ps of the mean (202.1 ps over 6456 sinks), limit 30 ps
   FAIL  ports_clk_ss           2052 port registers within 161.8 ps of the mean ...   (bad case)
   FOUR-STATE PASS
   scan_shift: 16 passed, 0 failed
   bus_plan: 21 buses traced in 18 s
   bus_plan failed the renamed registers as expected

The sign-off command ran whole in 17.5 minutes on 12 threads. The record
check compared every main figure with ``runs/signoff.csv`` (the figures of
run 0010) and found them equal:

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 918 s
   PASS  drc          3 of 3 items passed, 951 s
         note: the deck ran on 68 of the die's 338 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1004 s
   PASS  ir           2 of 2 items passed, 1015 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pendant_xc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in the clone because the locked limits are not
beside it. The working tree compares them in CI.

3. Testbench update
===================

After this run, the Interface Specification was extended (commit 7d2ed90)
where the testbench had found it silent: ``RESULT`` holds its value until a
command ends, a ``LOOKUP`` gives zero moves, a second multiframe strobe
replaces a pending candidate, and the 256 periods of a candidate are
counted by the period count, relock words included. The testbench checks
each of these (commit 2a7bade). It reads ``RESULT`` after every ``STATUS`` poll
that finds ``BUSY`` high, also during a ``LOOKUP`` that a swap decision runs
again, and the ``strobes`` run adds two multiframe candidates, a frame relock
while one is pending and a realignment across two relocks. Each new check
was seen to fail once on a wrong expectation. The simulated time rose by
2.9% (``strobes`` from 157 to 183 us, ``random`` from 125 to 141 us).

The sign-off checks that read the testbench were run again on the clean
build at commit 2a7bade (``--only bench,coverage,mutants,gatesim`` on 12
threads, 5.4 minutes), and the review draw of mutants (``--seed 2``) in the
working tree with the same testbench. The results are listed in the table
below.

=====================  ======================  ======================
Check                  Commit f2b351d          Commit 2a7bade
=====================  ======================  ======================
bench                  14 of 14                14 of 14
coverage               99.0% lines, 98.4%      99.0% lines, 98.4%
mutants, default       30 of 30, 16 of 20      30 of 30, 16 of 20
mutants, seed 2        28 of 30, 19 of 20      28 of 30, 20 of 20
gatesim                20 of 20                20 of 20
=====================  ======================  ======================

Mutant 106, whose ``RESULT`` register loads while ``BUSY`` is high, is now
caught by the ``commit_window`` run. Mutants 4 and 21 of the review draw and
98, 104, 105 and 108 of the default draw survive, as reasoned in runs 0005
and 0010.

4. DRC draws
============

The sign-off DRC check runs the deck on 68 of the die's 338 windows of
10 um, and ``--seed`` draws others. Seventeen more draws (``--only drc
--seed 4`` to ``--seed 20``, on the clean build, 5 to 11 minutes each) were
all clean, as were the default draw of this run and the draws with seeds 2
and 3 of run 0010:

.. code-block:: text

   seed 4: PASS  drc          3 of 3 items passed, 641 s
   ...
   seed 20: PASS  drc          3 of 3 items passed, 302 s

``scripts/drc_windows.py`` places each draw's window clips on the die's grid
of 26 by 13 windows and counts them:

.. code-block:: text

   236 of 338 windows checked in 20 draws

The draws are not uniform. The 102 windows not yet drawn lie mostly along
the bottom and top edges of the die, where the memories stand.

Not checked: the DRC deck over the remaining 102 windows, and the whole
sign-off run at commit 2a7bade, of which only the checks of section 3 were
repeated.
