.. ============================================================================
.. 0018_release_1_2.rst : new layout and sign-off of release 1.2
.. ============================================================================

=========================================================
Run 0018: Release 1.2, a New Layout
=========================================================

Release 1.1 took the swap decision in the cycle of a relock that skips
it. A relock word that the running count numbers slot 55 of period 255
sits in ING while the counter, which numbers the word one station after
ING, still reads slot 54, the decision slot. Nothing qualified the decode
with the relock, so the block swapped a multiframe before the one that the
Pendant-XC Interface Specification (section 4.3) gives. The mend (commit
fd2dcb6) decodes neither the decision point nor the lateness flag that
``COMMIT`` checks in a relock cycle, since both act for the word in ING.
The other count decodes were read and left as they are: the strobe places
already follow the relock, and the read stream's word 0 acts for the word
four cycles ahead, whose frame is idle after a relock.

Release 1.2 is laid out anew from sources that hold the release 1.1
patches (commit 787b1ac) and the mend, rather than as a second ECO. The
machine held no build, and a new layout of the merged sources needed one
flow run where an ECO on release 1.1 needed the 1.0 layout, its ECO and a
second ECO. The run also brings the ``shift`` timing models and the
four-state compile that fails on a failed compile.

1. Testbench
============

The ``strobes`` run ends with three relock trials (commit b4238f4), each
a ``COMMIT`` with ``AT`` naming the next multiframe X and a relock word
at slot 54, 56 and then 55 of period 255. The trials share the
``strobes`` run because the locked limits allow 12 bench runs. On a copy
of the RTL without the mend the bench failed in that run alone, at slot
55, and every frame of multiframe X followed the new page:

.. code-block:: text

   BENCH FAIL cycle 279402 (strobes): MULTIFRAME after a relock at slot 55 of period 255 read 0x00120012, expected 0x00100012
   BENCH FAIL cycle 279582 (strobes): STATUS after a relock at slot 55 of period 255 read 0x00000001, expected 0x0000000d
   FAIL  bench        15 of 16 items passed

On the mended RTL the bench passed 16 of 16, with the ``strobes`` run at
312,188 cycles in 1.5 s against the bench's limit of 12 s. No run issues
a ``COMMIT`` in the relock cycle itself, so the lateness flag's part of
the mend is not exercised.

2. Layout
=========

``make final THREADS=12`` built the layout in 1 h 49 min (``/usr/bin/time``
1:48:59, largest process 30.2 GB). The time of each stage, from the
``.time`` files of the build, is listed in the table below.

===============  ========  ==============================================
Stage            Time s    Result
===============  ========  ==============================================
synth            70        47,848 cells
floorplan        10        46.0%
pdn              38
scan_replace     2
global_place     136
scan_chains      28        16 chains
place            122
cts              88
global_route     366       no overflow, +6.5 ps setup at SS with the test pins free
detail_route     2,549     0 violations
eco              1,610     second attempt, 137 nets routed again, 0 violations
eco2             102       nothing to repair
final            184       fill, GDS, extraction
===============  ========  ==============================================

The first attempt of the routed repair stopped on a pin without access, as
in every earlier layout, and make ran the round again with that pin's net
routed anew:

.. code-block:: text

   [ERROR DRT-1231] Pin g_middle\[7\].u_middle.read_address\[5\]$_DFF_P_/SE does not have access point
   eco: attempt 1 found no access to 1 pins

The layout ran while the testbench was changed, so its synthesis read a
design description that listed one more bench run than the committed one.
``make signoff`` ran synthesis again on the committed description, and
the netlist came out byte for byte equal (sha256 6fc539b6...), so no later
stage ran again. The RTL, flow scripts, settings and constraints were not
changed during the run.

The final report of the flow, in ps, is listed in the table below.

=================================  ========  ========  ========
Slack                              SS        TT        FF
=================================  ========  ========  ========
setup, ``func``                    +141.0    +300.2    +344.6
hold, ``func``                     +23.9     +12.9     +4.2
setup, test pins free              +2.5      +241.5    +344.6
hold, test pins free               +23.2     +12.9     +4.2
=================================  ========  ========  ========

The worst setup path in ``func`` runs from ``egress_on`` to an egress data
register, and the worst hold path at FF ends on a memory's write data, as
in release 1.0. With the test pins free the worst setup path starts at
``scan_en``.

3. Views
========

``make handoff`` wrote the abstract, one timing model for each corner in
each mode, and both SDCs. In the ``func`` models the scan ports have no
arcs, as before. With ``scan_en`` held high the kit's clock gate selects
arcs that carry falling delays only, and the timer then drops the rising
edge of every gated clock. A ``shift`` model written that way on the
clock-tree database of this run left six ``scan_out`` pins without an arc,
those of the chains that end behind a clock gate:

.. code-block:: text

   (clk v) r ---:--- f 5157.54:5180.54      clock pin of u_register_block.result_in_lane_reg[3]
   pendant_xc_shift_tt.lib: scan_out[5] to [9] and [15] without a timing group

The view session therefore leaves the gates' test enables unknown in
``shift``, and every port of the ``shift`` models then has arcs except
``scan_en`` and ``scan_mode``, which the mode holds. At SS, ``scan_in``
needs up to 52 ps of setup and 227 ps of hold against the clock pin, and
``scan_out`` follows the clock by 355 to 721 ps into 5 fF.

The same behaviour leaves the 1,318 flip-flops behind the 19 clock gates
untimed in the sign-off command's ``shift`` slack. Leaving the gates' test
enables unknown in the working constraints was tried with the command's
early check on the placed database: it then fails ``constrained`` on the
19 test-enable pins as unconstrained endpoints, with or without a disabled
arc on them. The constraints were left as they are, and the item stands in
``signoff/pending`` as a fault of the sign-off timing. The flow's report
with the test pins free times these flip-flops at the 1 GHz period,
+2.5 ps setup at SS and +4.2 ps hold at FF above.

4. Sign-off
===========

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` rebuilt the views,
ran the own checks and ran the sign-off command whole. Its only failure
was ``rebuilt``, since the new views were not yet committed; ``make
views`` then copied them under ``views/``, and the record was renewed in
``runs/signoff.csv``. After the commit of the views (4d2de60), a second
``make signoff THREADS=12`` on the same build ended with exit status 0 in
42 min 42 s, its largest process at 8.3 GB:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 5 s
   PASS  slack        42 of 42 items passed, 187 s
   PASS  drc          3 of 3 items passed, 776 s
   PASS  mutants      2 of 2 items passed, 823 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pendant_xc: 30 passed; not applicable: frozen, antenna, levels, faults

The figures, from the command's report, are listed in the table below in
ps and extracted.

===============================  ==============================
Figure                           Release 1.2 (this run)
===============================  ==============================
Setup, func, SS / TT / FF        +141.0 / +300.0 / +344.8
Setup, shift, SS / TT / FF       +5,469.5 / +5,625.0 / +5,709.4
Hold, both modes, SS / TT / FF   +23.9 / +12.9 / +4.2
Cells                            47,848 synthesized, 52,946 routed
Cell area                        7,503.7 um2
Power on the workload, TT        179.2 mW, 152.4 mW of it in the memories
Static IR drop, VDD / VSS        1.59% / 1.41%
Mutants                          30 of 30, 16 of 20
RTL coverage                     99.0% lines, 98.4% branches
===============================  ==============================

The mutants' survivors are 98, 104, 105 and 108, as in releases 1.0 and
1.1. The command noted that nothing fails under the new pending row.

5. Own Checks
=============

Every own check passed on the final layout, and each failing case failed
as it must:

.. code-block:: text

   check_floorplan: all passed
   check_vt: all passed
   check_clocks: all passed
   FOUR-STATE PASS
   scan_shift: 16 passed, 0 failed
   bus_plan: 21 buses traced, 4 station paths at d = 5, in 15 s
   check_handoff_sdc func: all passed
   check_handoff_sdc shift: all passed
   latency: 16 of 16 lanes at 69 cycles, 969 s
   latency failed lane 3 at 70 cycles, as it must

The port registers of ``clk`` lie within 12.5 ps of the mean clock arrival
at SS and 11.7 ps at FF (own limit 30 ps). The SLVT share is 8 cells
(0.0%). The odd chains 1 to 13, chain 14 and chain 15 return their
pattern inverted.

The four-state compile now takes iverilog's own status (commit f7b08fa).
On a good binary left in place and a source with a syntax error, the old
recipe exited 0 and its stale binary printed ``FOUR-STATE PASS``. The new
one fails and leaves no binary (``make four-state-compile-bad``):

.. code-block:: text

   tests/cases/four_state_bad/syntax_error.sv:8: syntax error
   four-state compile failed on the syntax error and left no output, as it must

6. Release Bars and DRC
=======================

``signoff run signoff/pendant_xc.toml --release -j 5 --out
build/signoff/release`` ran on the build of this run from the project's
root, beside DRC draws, and ended in SIGNOFF PASS in 26 min 47 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 8 s
   PASS  mutants      2 of 2 items passed, 1601 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pendant_xc: 30 passed; not applicable: frozen, antenna, levels, faults

Eight more DRC draws (``signoff run signoff/pendant_xc.toml --only drc
--seed N -j 1``, N = 2 to 9) ran on one thread each, 2,135 to 2,399 s
each, and all passed. With the sign-off draw they reached 205 of the die's
338 windows (``scripts/drc_windows.py``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2399 s
   205 of 338 windows checked in 9 draws


7. Hand Mutants
===============

The 14 hand mutants of the strobe flags and the revision, written for
release 1.1, were run on the sources of release 1.2 with the script of
the ECO and the committed design description, on 2 threads:

.. code-block:: text

   scripts/eco/hand_mutants.py --design design.json \
       --macros macros/fakeregfile_128x64.sv macros/fakeram7_64x256.sv --jobs 2 --out ...
   hand_mutants: 14 mutants, 12 runs, compiled in 130 s
     no mutant  passes all 12 runs
   hand_mutants: 14 of 14 caught in 1355 s

No make target runs the script on these sources, and its failing case was
not run here.

8. Not Run
==========

A ``make signoff`` of the release commit from a clean checkout was not
run, so this run does not show that the layout repeats byte for byte.
