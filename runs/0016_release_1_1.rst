.. ============================================================================
.. 0016_release_1_1.rst : clean-checkout make signoff of release 1.1
.. ============================================================================

=========================================================
Run 0016: Release 1.1 from a Clean Checkout
=========================================================

A fresh clone of commit c4ca98f, with no ``build`` link and an empty
``HOME``, ran one command in one piece:

.. code-block:: text

   env -i PATH=... HOME=/tmp/clean_home16 FLOW_HOME=... PYTHON_EXE=... PDK_ROOT=... \
       make signoff THREADS=12

It rebuilt the release 1.0 layout from the frozen RTL, signed it off with
``signoff/pendant_xc.toml`` and its own checks, then made the ECO on its
final database and signed the ECO layout off with
``signoff/pendant_xc_eco.toml`` and its own checks, one after the other as
commit d48f110 arranged them. The command ended with exit status 0 after
3 h 56 min (``/usr/bin/time``: 3:56:04). Both configurations ended in SIGNOFF PASS, and every own check of
both passed with its failing case. The largest process reached 31.1 GB (31,121,516 kB resident), in a detailed route;
no two large stages overlapped.
This is the clean-checkout run of release 1.1, and commit c4ca98f is
tagged ``v1.1``.

1. Release 1.0 Layout and Sign-off
==================================

The time of each stage of the 1.0 layout, from the ``.time`` files of the
build, is listed in the table below. The layout stages took 6,527 s, 1 h 49 min.

===============  ========  ==============================================
Stage            Time s    Result
===============  ========  ==============================================
synth            94        47,931 cells
floorplan        11        46.0%
pdn              43
scan_replace     2
global_place     168
scan_chains      33
place            122
cts              97
global_route     311
detail_route     2,495
eco              1,301     second attempt, after DRT-1231 on the same pin as runs 0013 and 0015
eco2             1,687
final            163       fill, GDS, extraction
===============  ========  ==============================================

As in runs 0013 and 0015, the first attempt of the routed repair stopped
on the pin ``u_connection_hub.xo_select[2]$_DFF_P_/D`` (DRT-1231), and make
ran the round again with that pin's net routed anew. The final DEF, the
final netlist and the final report equal those of run 0015 byte for byte
(``sha256sum``), and the six views built equal those committed under
``views/`` (``cmp``, and the check ``rebuilt``).

The 1.0 sign-off command ended in SIGNOFF PASS (29 passed; ``lock`` not
applicable in a clone without the lock), with ``record`` 19 of 19 against
``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 582 s
   PASS  mutants      2 of 2 items passed, 637 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pendant_xc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its own checks all passed, and each failing case failed as it must:

.. code-block:: text

   check_floorplan: all passed
   check_vt: all passed
   check_clocks: all passed
   FOUR-STATE PASS
   scan_shift: 16 passed, 0 failed
   bus_plan: 21 buses traced, 4 station paths at d = 5, in 15 s
   check_handoff_sdc func: all passed
   check_handoff_sdc shift: all passed
   latency: 16 of 16 lanes at 69 cycles, 377 s

2. ECO Layout
=============

The ECO stages started only after the 1.0 sign-off had ended. Their
times are listed in the table below.

==============  ========  ===================================================
Stage           Time s    Result
==============  ========  ===================================================
eco synth       63        47,797 cells
eco_netlist     24        4 registers added, 17 cells removed, 161 nets
eco_route       1,435     607, 134, 98, 11, 7, 7, 0 violations by iteration
eco             85        nothing to repair
eco2            77        nothing to repair
final           189       fill, GDS, extraction
==============  ========  ===================================================

The patch (``patch.json``), the list of added cells, the final DEF, the
final netlist and the final report equal those of run 0015 byte for byte
(``sha256sum``), and so does the sequence of violations in the detailed
route. The abstract, the three timing models and both SDCs that
this run built equal those committed under ``eco/views/`` byte for byte
(``cmp``, and the check ``rebuilt``). The ECO therefore repeats runs 0014
and 0015 from a clean checkout.

3. ECO Sign-off
===============

The sign-off command's own lines for the ECO configuration:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 211 s
           note: placement: frozen.except allows 17 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  coverage     3 of 3 items passed, 183 s
   PASS  bench        16 of 16 items passed, 201 s
   PASS  lvs          7 of 7 items passed, 277 s
   PASS  rtl          6 of 6 items passed, 343 s
   PASS  power        4 of 4 items passed, 631 s
   PASS  gatesim      24 of 24 items passed, 672 s
   PASS  ir           2 of 2 items passed, 736 s
   PASS  drc          3 of 3 items passed, 759 s
   PASS  mutants      2 of 2 items passed, 822 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pendant_xc_eco: 30 passed; not applicable: lock, antenna, levels, faults

The figures, from the command's report of this run, are listed in the
table below in ps and extracted. They equal those of runs 0014 and 0015.

===============================  ==============================
Figure                           ECO (this run)
===============================  ==============================
Setup, func, SS / TT / FF        +112.0 / +272.0 / +325.2
Setup, shift, SS / TT / FF       +5,490.2 / +5,634.4 / +5,715.7
Hold, both modes, SS / TT / FF   +23.3 / +12.3 / +3.1
Cells                            47,797 synthesized, 52,964 routed
Cell area                        7,485.0 um2
Power on the workload, TT        179.2 mW
Static IR drop, VDD / VSS        1.59% / 1.41%
Mutants                          30 of 30, 16 of 20
RTL coverage                     99.0% lines, 98.4% branches
ECO goals                        89 added, 17 removed, 0 moved, 275 nets
===============================  ==============================

The setup figures of each corner are the smaller of the register and the
output-port slack. The worst hold path at FF ends at the added register
``error_flags[9]`` on its clear path. The mutants' survivors are 98, 104,
105 and 108, as in release 1.0. The ``frozen`` check found no change to
the ports, pins, pin order and outline and none outside the listed
exceptions in the placement and clock tree.

4. ECO Own Checks
=================

Every own check ran on the ECO layout and the patched sources, and each
failing case failed as it must:

.. code-block:: text

   check_floorplan: all passed
   check_vt: all passed
   check_clocks: all passed
   bus_plan: 21 buses traced, 4 station paths at d = 5, in 15 s
   FOUR-STATE PASS
   scan_shift: 16 passed, 0 failed
   check_handoff_sdc func: all passed
   check_handoff_sdc shift: all passed
   latency: 16 of 16 lanes at 69 cycles, 963 s

The SLVT share stays at 12 cells (0.0%), and the port registers of ``clk``
lie within 10.4 ps of the mean clock arrival at SS and 8.9 ps at FF (own
limit 30 ps).

5. Release Bars
===============

``signoff run signoff/pendant_xc_eco.toml --release -j 12 --out
build/signoff/release_eco`` ran on the build of this run from the
project's root, where the lock could be compared, at commit 4f21e79,
whose configurations, patches, views and sources equal those of c4ca98f
(it adds the hand-mutant script and its make targets). It ended in
SIGNOFF PASS in 708 s with ``frozen`` judged and the record compared:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  frozen       7 of 7 items passed, 179 s
   PASS  mutants      2 of 2 items passed, 708 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pendant_xc_eco: 31 passed; not applicable: antenna, levels, faults

The three checks not applicable are those of release 1.0, with the same
reasons: the kit has no antenna rules, no macro is a hardened block with
a GDS and no netlist, and no fault is listed.

6. Not Done
===========

No DRC draw beyond the sign-off draw of each configuration was made in
this run, since both layouts equal those of runs 0013 and 0014, whose
draws are listed in their records. The hand mutants of the added logic
(run 0017) ran beside this run on the patched sources and are not part of
``make signoff``.
