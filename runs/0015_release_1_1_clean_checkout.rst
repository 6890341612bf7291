.. ============================================================================
.. 0015_release_1_1_clean_checkout.rst : clean-checkout make signoff of 1.1
.. ============================================================================

===========================================================
Run 0015: Release 1.0 and the 1.1 ECO from a Clean Checkout
===========================================================

A fresh clone of commit a772c0d, with no ``build`` link and an empty
``HOME``, ran one command in one piece:

.. code-block:: text

   env -i PATH=... HOME=/tmp/clean_home FLOW_HOME=... PYTHON_EXE=... PDK_ROOT=... \
       make signoff THREADS=12

It rebuilt the release 1.0 layout from the frozen RTL, signed it off with
``signoff/pendant_xc.toml`` and its own checks, made the ECO on its final
database and signed the ECO layout off with ``signoff/pendant_xc_eco.toml``
and its own checks. Both configurations ended in SIGNOFF PASS, and every
own check of both passed with its failing case. The command itself ended
with exit status 2 after 3 h 51 min, because the first attempt at the ECO
layout was killed for want of memory (section 2). The largest process
reached 31.6 GB (31,616,704 kB resident). This run is therefore not the
passing clean-checkout run that release 1.1 needs, and commit a772c0d is
not tagged.

1. Release 1.0 Layout and Sign-off
==================================

The time of each stage of the 1.0 layout, from the ``.time`` files of the
build, is listed in the table below. The layout took 2 h 0 min.

===============  ========  ==============================================
Stage            Time s    Result
===============  ========  ==============================================
synth            67        47,931 cells
floorplan        8         46.0%
pdn              36
scan_replace     2
global_place     156
scan_chains      25        16 chains, 83 to 431 flops
place            112
cts              93
global_route     328
detail_route     2,474
eco              1,288     second attempt, after DRT-1231 on the same pin as run 0013
eco2             1,548
final            146       fill, GDS, extraction
===============  ========  ==============================================

As in run 0013, the first attempt of the routed repair stopped on the pin
``u_connection_hub.xo_select[2]$_DFF_P_/D`` (DRT-1231), after about 17
minutes, and make ran the round again with that pin's net routed anew.

The 1.0 sign-off command ended in SIGNOFF PASS (29 passed; ``lock`` not
applicable in a clone without the lock). Its check ``rebuilt`` found the
six committed views under ``views/`` equal to the ones this run built,
and its check ``record`` found the 19 recorded figures of
``runs/signoff.csv`` unchanged: setup +112.6 ps at SS, hold +4.1 ps at
FF, 179.1 mW, 7,478.4 um2. The own checks of ``make signoff`` all passed,
each with its failing case, among them ``latency: 16 of 16 lanes at 69
cycles``. The release 1.0 layout therefore repeats run 0013 on a machine
of the same kind, where its stages ran faster (detailed route 2,474 s
against 3,288 s).

2. ECO Layout
=============

``make signoff`` of commit a772c0d built the ECO layout beside the 1.0
sign-off. The ECO's synthesis, patch and netlist stages ran, and its
detailed route was killed by the kernel at 27.2 GB resident, while the
1.0 sign-off command ran with 12 jobs beside the own checks:

.. code-block:: text

   Out of memory: Killed process 9283 (openroad.bin) total-vm:28023860kB, anon-rss:27167584kB
   make[1]: *** [Makefile:662: build/eco/flow/eco_route.odb] Error 1

The recipe went on as written: it waited for the 1.0 sign-off and then
ran ``make eco-signoff``, which built the ECO layout again from the
detailed route on, alone, and signed it off. The failed attempt set the
exit status. Commit d48f110 changes the ``signoff`` target so that the
ECO layout is built only after the 1.0 sign-off, and CI passed on it in
1,097 s on 8 threads. The clean-checkout run of that commit has not been
made.

The ECO stages of this run are listed in the table below.

==============  ========  ===================================================
Stage           Time s    Result
==============  ========  ===================================================
eco synth       68        47,797 cells
eco patch       about 10  11 of 17,096 endpoints changed, 85 cone cells
eco_netlist     23        4 registers added, 17 cells removed, 161 nets
eco_route       1,466     607, 134, 98, 11, 7, 7, 0 violations by iteration
eco             67        nothing to repair
eco2            70        nothing to repair
final           174       fill, GDS, extraction
==============  ========  ===================================================

The patch is that of run 0014: the same 11 changed endpoints, the same
four added registers with the same scan neighbours and chains, the same
17 removed gates, 161 nets routed by the patch and 275 rerouted in all,
and the same sequence of violations in the detailed route. The final
report gives 52,964 cells, 1,173 hold buffers, 7,485.0 um2 and the slack
of run 0014. The abstract, the three timing models and both SDCs that
this run built equal those committed under ``eco/views/`` from run 0014
byte for byte (``cmp``, and the check ``rebuilt``), so the ECO repeats
run 0014 from a clean checkout.

3. ECO Sign-off
===============

The sign-off command's own lines for the ECO configuration:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 222 s
           note: placement: frozen.except allows 17 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  bench        16 of 16 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 239 s
   PASS  rtl          6 of 6 items passed, 392 s
   PASS  gatesim      24 of 24 items passed, 694 s
   PASS  mutants      2 of 2 items passed, 893 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pendant_xc_eco: 30 passed; not applicable: lock, antenna, levels, faults

The figures are listed in the table below, in ps and extracted, with
the 1.0 figures of the same run beside them.

===============================  ==============================  ==============================
Figure                           Release 1.0 (this run)          ECO (this run)
===============================  ==============================  ==============================
Setup, func, SS / TT / FF        +112.6 / +270.9 / +324.8        +112.0 / +272.0 / +325.2
Setup, shift, SS / TT / FF       +5,490.5 / +5,635.4 / +5,715.8  +5,490.2 / +5,634.4 / +5,715.7
Hold, both modes, SS / TT / FF   +23.3 / +12.3 / +4.1            +23.3 / +12.3 / +3.1
Cells, routed                    52,892                          52,964
Hold buffers                     1,173                           1,173
Cell area                        7,478.4 um2                     7,485.0 um2
Power on the workload, TT        179.1 mW                        179.2 mW
Static IR drop, VDD / VSS        1.59% / 1.41%                   1.59% / 1.41%
ECO goals                        n/a                             89 added, 17 removed, 0 moved, 275 nets
===============================  ==============================  ==============================

The setup figures of each corner are the smaller of the register and the
output-port slack. The worst hold path at FF ends at the added register
``error_flags[9]`` on its clear path, as in run 0014. The mutants'
survivors are 98, 104, 105 and 108, as in release 1.0.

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
   latency: 16 of 16 lanes at 69 cycles, 946 s

5. Release Bars
===============

``signoff run signoff/pendant_xc_eco.toml --release -j 12`` ran on the
build of this run from the project's root, where the lock could be
compared, at commit d48f110, whose configurations and sources equal those
of a772c0d. It ended in SIGNOFF PASS in 777 s with ``frozen`` judged and
the record compared:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  frozen       7 of 7 items passed, 216 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pendant_xc_eco: 31 passed; not applicable: antenna, levels, faults

6. Not Done
===========

The clean-checkout ``make signoff`` that release 1.1 needs is one that
ends with exit status 0. This run's layouts and sign-offs are complete,
but its command failed, and the corrected target of commit d48f110 has
not yet been run from a clean checkout. Release 1.1 is therefore not
released and not tagged. No DRC draw beyond the sign-off draw of each
configuration was made in this run, since the ECO layout equals run
0014's, whose seven draws reached all 12 windows that hold an added cell.
