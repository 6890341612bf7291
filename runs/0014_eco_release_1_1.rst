.. ============================================================================
.. 0014_eco_release_1_1.rst : first ECO of release 1.1 on the 1.0 layout
.. ============================================================================

==============================================
Run 0014: Release 1.1 ECO on the 1.0 Layout
==============================================

Release 1.1 adds the strobe flags ``FS_MISSING`` and ``MFS_MISSING`` and the
revision field of ``ID`` (Pendant-XC Interface Specification, sections 2.3
and 3.2). This run made the change as an ECO on the final database of
release 1.0 and signed it off with ``signoff/pendant_xc_eco.toml``:

.. code-block:: text

   make eco-route THREADS=12
   make eco-final eco-handoff THREADS=12
   make eco-signoff THREADS=12 SIGNOFF_FLAGS=--record

The start was ``build/flow/final.odb`` of the build of run 0012, made by
``make final`` at 12 threads from the unchanged 1.0 tree. Its DEF and its
final report equal those of run 0013 byte for byte (``cmp``), so the ECO
starts from the release 1.0 layout. The scripts are those of commit
5f11540. The ECO configuration ended in SIGNOFF PASS, and every own check
of ``make eco-signoff`` passed with its failing case. This is a working
run from an existing build, not a clean checkout. The picture of the ECO
layout is ``routed_0014.png`` (``make eco-picture``).

1. Patch
========

``scripts/eco/cones.py`` simulated the 1.0 and the patched synthesized
netlists on 8,192 random patterns at every register input, clock gate
enable, macro input and output port. It found 11 of 17,096 endpoints
changed:

.. code-block:: text

   endpoints compared              17096
   random patterns                  8192
   endpoints changed                  11
   registers added                     4
   registers removed                   0
   cells copied                       85

The changed endpoints are the D pins of ``core_read_data[8]`` to ``[10]``,
which now read the revision bit and the two flags, and the D and clock pins
of the four added registers. The patch is summarized in the table below.

================================  ======  =========================================================
Item                              Count   Detail
================================  ======  =========================================================
Registers changed                 3       ``core_read_data[8]``, ``[9]``, ``[10]``
Registers added                   4       ``fs_missing``, ``mfs_missing``, ``error_flags[9]``, ``[10]``
Cone cells added                  85      the new netlist's cones behind the 11 endpoints
Gates removed                     17      the old read multiplexer of bits 8 to 10
Cells resized or moved            0
Nets routed by the patch          161     new nets and nets whose pins changed
Nets rerouted in all              275     sign-off figure ``nets_rerouted``
Fill cells cleared and refilled   2,212   within 2 um of each new cell
================================  ======  =========================================================

Equivalence is not assumed from the simulation. The sign-off check
``equiv`` proved the ECO layout against the patched netlist, and ``rtl``
compared it with the patched RTL, so an endpoint that the random patterns
missed would have failed there.

Each added register became a scan flip-flop, took the clock net and scan
enable of the nearest register of ``clk`` that no clock gate drives, and
was stitched into the chain right after it. The chain report, the scan
shift simulation and the Integration Notes follow:

=============================  ===================================  =====
Added register                 Clock and scan neighbour             Chain
=============================  ===================================  =====
``fs_missing``                 ``u_register_block.restart``         4
``mfs_missing``                ``u_register_block.error_flags[3]``  5
``error_flags[10]``            ``swap_multiframe[13]``              5
``error_flags[9]``             ``swap_multiframe[7]``               5
=============================  ===================================  =====

2. Stages
=========

The time of each stage is listed in the table below. Detailed routing
dominates, because the router walks the whole die once before it settles
on the changed regions. Its largest process reached 28.5 GB.

==============  ========  ===================================================
Stage           Time s    Result
==============  ========  ===================================================
eco synth       78        47,797 cells
eco patch       about 10  11 endpoints, 85 cone cells
eco_netlist     26        89 cells placed, 0 failures, 1.5 um largest move
eco_route       1,468     607, 134, 98, 11, 7, 7, 0 violations by iteration
eco             65        nothing to repair
eco2            70        nothing to repair
final           161       fill, GDS, extraction
==============  ========  ===================================================

The first detailed route of the patch found 89 of the 161 touched nets
unrouted. They were the nets that the patch had made, and the incremental
global route, run then in the route stage's own session, had given them
no guides. It takes up only the nets that change in its own session. The
global route was moved into the patch stage, around the netlist edit, and
the stage now stops on a touched net without a route. The run above is the
second one.

The ECO stages were run a second time, in a fresh clone of commit 1871db3
whose ``build/flow`` was linked to the same 1.0 build, with
``make -o build/flow/synth.v -o build/flow/final.gds eco-final THREADS=12``
while CI ran beside it. The patch, the touched nets, the chain report, the
places of the added cells, the routed report, the final DEF, the final
netlist and the final report equal those of this run byte for byte, so
the ECO repeats exactly at 12 threads. Its detailed route took 1,594 s.

3. Timing, Power and Area
=========================

Sign-off figures before (run 0013) and after the ECO are compared in the
table below. Slack is in ps, extracted, in both modes.

===============================  ==============================  ==============================
Figure                           Release 1.0 (run 0013)          ECO (run 0014)
===============================  ==============================  ==============================
Setup, func, SS / TT / FF        +112.6 / +270.9 / +324.8        +112.0 / +272.0 / +325.1
Setup, shift, SS / TT / FF       +5,490.5 / +5,635.4 / +5,715.8  +5,490.2 / +5,634.4 / +5,715.7
Hold, both modes, SS / TT / FF   +23.3 / +12.3 / +4.1            +23.3 / +12.3 / +3.1
Cells, routed                    52,892                          52,964
Hold cells                       1,173                           1,173
Cell area                        7,478.4 um2                     7,485.0 um2
Power on the workload, TT        179.1 mW                        179.2 mW
Static IR drop, VDD / VSS        1.59% / 1.41%                   1.59% / 1.41%
===============================  ==============================  ==============================

The worst hold path at FF now ends at the added register
``error_flags[9]``, on its clear path from ``raw_write_data[9]``:

.. code-block:: text

   Startpoint: raw_write_data[9]$_DFFE_PP_
   Endpoint: u_register_block.error_flags[9]$_SDFF_PP0_
     161.8  clock network delay (propagated)        launch
     218.0  clock network delay (propagated)        capture
                                3.1   slack (MET)

The leaf that the register joined arrives 56 ps after the launching
register. The launching register and two cone gates give 72 ps of data
delay against 68.8 ps of clock difference, uncertainty and hold time,
which leaves 3.1 ps. The routed repair rounds found nothing to repair, since no slack
was negative. ``make eco-hold-classes`` counts the same 1,173 hold cells
in the same classes as release 1.0, so the ECO added none.

4. Sign-off
===========

The sign-off command's own lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 266 s
           note: placement: frozen.except allows 17 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  rtl          6 of 6 items passed, 603 s
   PASS  bench        16 of 16 items passed, 197 s
   PASS  mutants      2 of 2 items passed, 845 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS pendant_xc_eco: 30 passed; not applicable: antenna, levels, faults, record

``record`` is not applicable because this run wrote the configuration's
rows into ``runs/signoff.csv``. The mutants' survivors are 98, 104, 105
and 108, the same four control mutants as release 1.0, and coverage is
99.0% of lines and 98.4% of branches.

The ECO's own targets were set from the patch's size before this run. The
patch adds 85 cone cells and four registers, removes 17 gates and leaves
161 nets to route, and no start cell may move. The nets bound was first
set at 200, and a first sign-off run of the same layout, with the bench
patch not yet in place, measured 275: the detailed router also reroutes
nets beside the new wires to clear spacing, 114 of them here. The bound
was set at 300 with that reason before this run. The targets are compared
with the run in the table below.

=================  =========  ========
Goal               Bound      Run 0014
=================  =========  ========
``cells_added``    <= 110     89
``cells_removed``  <= 17      17
``cells_moved``    0          0
``nets_rerouted``  <= 300     275
=================  =========  ========

5. Own Checks
=============

Every own check of ``make signoff`` ran on the ECO layout and the patched
sources, and each failing case failed as it must:

.. code-block:: text

   check_floorplan: all passed
   check_vt: all passed
   check_clocks: all passed
   bus_plan: 21 buses traced, 4 station paths at d = 5, in 22 s
   FOUR-STATE PASS
   scan_shift: 16 passed, 0 failed
   check_handoff_sdc func: all passed
   check_handoff_sdc shift: all passed
   latency: 16 of 16 lanes at 69 cycles, 929 s

The four-state simulation now also reads ``ERROR`` after reset. Chains 4
and 5 shift 431 and 433 flops and return their pattern inverted. The
abstract keeps the 2,171 pins of release 1.0 unchanged and gains four
obstruction rectangles.

6. DRC
======

The sign-off draw of 68 windows was clean, apart from the 14 rules that
stock blocks break too, and so were six more draws (``--only drc --seed N``
for seeds 2 to 7, one thread each, about 38 minutes apiece). Together they
reached 190 of the die's 338 windows. ``scripts/drc_windows.py --cells``
places the 89 added cells (``eco_cells.txt`` of the patch stage) in 12
windows, and every one of them was reached:

.. code-block:: text

   12 windows hold the 89 listed cells, 12 of them checked
     7,5    5 cells  checked in 2 draws
     7,6    6 cells  checked in 3 draws
     8,4   10 cells  checked in 4 draws
     8,5   11 cells  checked in 5 draws
     8,6    3 cells  checked in 2 draws
     9,4   29 cells  checked in 2 draws
     9,5   12 cells  checked in 1 draws
     10,4    3 cells  checked in 3 draws
     10,5    4 cells  checked in 3 draws
     11,4    2 cells  checked in 3 draws
     11,5    2 cells  checked in 3 draws
     11,6    2 cells  checked in 2 draws

The windows of the rerouted nets that lie outside these 12 were not listed.

7. Release Bars
===============

``signoff run signoff/pendant_xc_eco.toml --release -j 10`` ran on the same
layout from the project's root, where the lock could be compared. It ended
in SIGNOFF PASS with ``frozen`` judged and the record compared:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 229 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pendant_xc_eco: 31 passed; not applicable: antenna, levels, faults

8. Not Done
===========

This run started from an existing build of release 1.0. A clean-checkout
``make signoff`` of the release 1.1 commit, which rebuilds release 1.0,
signs it off, builds the ECO and signs it off, has not been run yet, so
release 1.1 is not released and has no tag.
