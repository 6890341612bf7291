.. ============================================================================
.. 0010_route_repair_signoff.rst : route, routed repair, whole sign-off
.. ============================================================================

==============================================
Run 0010: Route, Routed Repair and Sign-off
==============================================

The placed database of the frozen RTL (commit f4b9aa3) was taken through
the committed stages by ``make final`` with the scripts of commit 14156d0:
the clock tree and global route on 8 threads, detailed route and routed
repair on 12. ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` at commit
3d92f30, whose stage scripts are those of 14156d0, then built
the hand-off views, ran the own checks and ran the sign-off command whole,
in both modes, at SS, TT and FF.

1. Route
========

Global route ran with the 10 ps hold margin and 20% slew margin that run
0009 called for, and found no overflow. Detailed routing ended with no
violations after 1 h 14 min (12 h 3 min of CPU, 27.6 GB peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 856799 um.
   Total number of vias = 880558.

The slack at each stage, with the test pins free as the flow runs, is
listed in the table below, in ps.

================  ==========  ==========  =========  =========  ============
Stage             Setup SS    Setup FF    Hold SS    Hold FF    Slew misses
================  ==========  ==========  =========  =========  ============
global route      +127.5      +332.8      +10.7      +9.7       n/a
detailed route    +114.6      +324.9      +3.5       +1.6       39
routed repair     +116.7      +325.0      +4.8       +2.4       0
================  ==========  ==========  =========  =========  ============

Extraction took 6 to 8 ps of hold from the global route's figures, so the
margin of run 0009's fix left hold positive at both corners. The slew misses
at SS fell from 115 in run 0009 to 39, all on long nets within 29 ps of
the 320 ps limit.

2. Routed repair
================

``flow/eco.tcl`` read the routed database with its extracted parasitics,
buffered the 17 scan ports that met logic directly, and repaired slew and
hold:

.. code-block:: text

   [INFO RSZ-0034] Found 34 slew violations.
   [INFO RSZ-0038] Inserted 48 buffers in 34 nets.
   [INFO RSZ-0046] Found 14 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   [INFO RSZ-0098] No setup violations found
   eco: 136 nets to route again

The 136 nets were routed again in 24 min on 12 threads (29.5 GB peak) and
ended with no violations, at 856,689 um and 881,503 vias. The before and
after table of ``eco.rpt`` printed 0.0 for setup and hold where the slack
was positive, because it was clipped at zero. The figures above come from
the same report's slack tables. The script was corrected after this run,
and the correction changes only that table.

3. Final layout
===============

The final stage filled the rows, wrote the database, netlist and DEF, and
streamed the GDS with the kit's cell layouts. The memories have no layout
and stay empty cells. The final figures of the flow are listed in the table
below.

========================  ===============================================
Figure                    Value
========================  ===============================================
cells                     58,262 (876 clock buffers, 6,585 hold buffers)
cell area                 7,801.4 um2
utilization               50.6%
SLVT                      5 cells
clk skew                  75.7 ps SS, 63.3 ps FF
clk insertion, mean       352.4 ps SS, 202.1 ps FF
port registers            within 19.6 ps of the mean at SS, 12.2 at FF
macro clock pins          within 19.3 ps of the mean
setup WNS                 +116.7 ps SS, +270.3 TT, +324.3 FF
hold WNS                  +4.8 ps SS, +4.1 TT, +2.4 FF
========================  ===============================================

The routed layout is shown in ``routed_0010.png``.

4. Own checks
=============

``make signoff`` ran the project's own checks on the final layout beside
the sign-off command. Every one passed, and each failing case failed as it
must:

.. code-block:: text

   check_floorplan: all passed          (M7: 1312 reserved tracks, 14392 M7 shapes
                                         of wires, router patches and the abstract)
   PASS  slvt_share             0.0 % SLVT, limit 25 %
   FAIL  slvt_share             26.0 % SLVT, limit 25 %      (15,148 cells swapped in memory)
   PASS  ports_clk_ss           2052 port registers within 19.6 ps of the mean (352.4 ps over 6456 sinks), limit 30 ps
   PASS  ports_clk_ff           2052 port registers within 12.2 ps of the mean (202.1 ps over 6456 sinks), limit 30 ps
   FAIL  ports_clk_ss           2052 port registers within 161.8 ps of the mean ...   (two delay cells added)
   FOUR-STATE PASS
   scan_shift: 16 passed, 0 failed      (final netlist, 687 shifts at 10 ns)
   bus_plan: 21 buses traced in 14 s

5. Sign-off
===========

The sign-off command ran whole on the final layout in 28 minutes on 7
threads and recorded its figures in ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 443 s
   PASS  slack        42 of 42 items passed, 444 s
   PASS  power        4 of 4 items passed, 758 s
   PASS  ir           2 of 2 items passed, 1091 s
   PASS  gatesim      20 of 20 items passed, 1323 s
   PASS  routing      6 of 6 items passed, 1374 s
   PASS  drc          3 of 3 items passed, 1547 s
         note: the deck ran on 68 of the die's 338 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1607 s
   SIGNOFF PASS pendant_xc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures before and after the fixes of run 0009 are listed in the
table below.

=========================  ======================  ======================
Figure                     Run 0009                Run 0010
=========================  ======================  ======================
setup WNS, SS              +114.1 ps               +116.7 ps
hold WNS, FF               -3.8 ps (5 endpoints)   +2.4 ps
slew misses, SS            115 pins                0
unbuffered ports           19                      0
clock skew, SS             79.4 ps                 75.7 ps
port registers, SS         20.3 ps from the mean   19.6 ps from the mean
power on the workload      180.6 mW                180.9 mW
static drop VDD, VSS       1.58%, 1.40%            1.58%, 1.40%
wire length                850,670 um              856,690 um
verdict                    SIGNOFF FAIL            SIGNOFF PASS
=========================  ======================  ======================

The worst setup path at SS in ``func`` runs from the input crossbar's
select station to a middle memory's write-data register:

.. code-block:: text

   Startpoint: u_connection_hub.xi_select[29]$_DFF_P_
   Endpoint:   g_middle[7].u_middle.write_data[61]$_DFF_P_
      0.3685 ^ u_connection_hub.xi_select[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.4847 ^ u_connection_hub.xi_select[29]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.6516 v _68280_/Y (OR4x1_ASAP7_75t_L)
      0.7400 v place13192/Y (BUFx5_ASAP7_75t_L)
      1.0268 ^ _68357_/Y (NAND2x1_ASAP7_75t_R)
      1.1558 ^ g_middle[7].u_middle.write_data[61]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      1.2725   data required time
      0.1167   slack (MET)

The worst hold slack is +2.4 ps at FF, on a scan input between two
registers of the engine (``u_engine.edit_exchange_in`` to
``u_engine.key[4]``, SI). Power is 152.4 mW of macro power, taken from the
stated 3 mW and 5 mW on top of the views' own clock-pin energy (finding
R13), and 28.5 mW of standard cells. Memory paths are estimates, since the
memories' views are typical only. The deck ran on 68 of the 338 windows
that the command draws, so the DRC pass covers that share of the die.

Two more draws of the DRC windows (``--only drc --seed 2`` and ``--seed 3``)
also passed, each on 68 windows, with 45,580 and 43,550 markers of the
classes that stock blocks break too. A second draw of mutants
(``--only mutants --seed 2``) passed its bars (28 of 30, 19 of 20) and left
survivors 4, 21 and 106. Mutant 4 is equivalent, since the input and output
pages are equal whenever the output switch is low. Mutant 21 still refuses
the CONNECT with the output error, and its extra standby read ends before
the register port can start another command. Mutant 106 changes RESULT only
while BUSY is high during a LOOKUP that a swap decision reruns. The
Interface Specification does not define RESULT in that window, so no test
was added. All three are listed in ``signoff/pending``.

6. Not checked
==============

The run was made from the working tree. ``make signoff`` from a clean
checkout (synthesis to sign-off in one command, about 3 hours on 8 to 12
threads) was not run in one piece. Make reran only the stages whose inputs
had changed, and CI rebuilds the stages through scan stitching from a clean
clone.
