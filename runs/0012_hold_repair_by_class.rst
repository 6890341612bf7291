.. ============================================================================
.. 0012_hold_repair_by_class.rst : hold repair at its causes
.. ============================================================================

==============================================
Run 0012: Hold Repair at its Causes
==============================================

Run 0011 signed off with 6,585 hold buffers among its 58,262 routed cells.
This run counted them by the class of endpoint that each one serves, read
what sets each class's hold requirement at FF, and changed the clock tree,
the port buffers and the scan order where the cause lay. Every constraint
and limit stayed as it was: the minimum input delay of 0 from the mean
clock arrival, 8 ps of hold uncertainty, the 5% derate of the cells and
wires and 10% of the memories, and the port registers within 30 ps of the
mean.

1. Hold Buffers by Class in Run 0011
====================================

``make hold-classes`` (``scripts/hold_classes.tcl`` and
``scripts/hold_classes.py``) traces every hold buffer of the final layout
to the endpoints that it serves, classes them by the pin they end on, and
times the worst hold path of each endpoint at FF with the hold buffers'
delay taken out. The requirement (need) is the required time minus that
arrival. The classes of run 0011 are listed in the table below, with the
mean and the worst need in ps. A buffer that serves endpoints of several
classes is counted once, under mixed. The needs of the smaller classes
were not kept from that analysis and are given for this run in section 5.

=======================  =======  ========  =========  ==========================================
Class                    Buffers  Need      Need       Cause
                                  mean      worst
=======================  =======  ========  =========  ==========================================
lane and strobe inputs   3,783    31.0      41.7       input delay 0 from the mean arrival
memory write data        1,089    12.8      42.7       50 ps macro hold, memory clocked late
scan inputs (SI)         850      -         -          gated against free clock branches, 85 ps
memory read address      112      -         -          50 ps macro hold
connection write word    109      -         -          50 ps macro hold
register port inputs     75       -         -          input delay 0 from the mean arrival
register to register     68       -         -          clock skew
connection address       9        -         -          50 ps macro hold
memory write address     1        -         -          50 ps macro hold
mixed                    489      -         -          mainly write word with registers
=======================  =======  ========  =========  ==========================================

The lane inputs carry most of the buffers. Each ingress register's hold
check sees the data at the mean clock arrival (minimum input delay 0),
against its own clock pin under the late derate. With about 210 ps of
insertion at FF, the derate alone adds about 21 ps, the uncertainty 8 ps
and the library's hold 4.8 ps, less 11.3 ps of the pin's own wire and port
buffer. Repair then covered about 31 ps with strings of three to five
standard buffers, and inserted at every driver along the path, so the
lanes ended 22 ps above zero on average.

The memories' typical-only views need 50 ps of hold on the data and
address pins, with the 10% derate on top. In run 0011 the tree builder
hung each memory's buffer on the nearest register leaf, so the memories
were clocked at or after the registers that launch into them, and the
full hold had to come from buffers. The scan inputs failed where a chain
crossed from a flop behind a clock gate to a free-running one: the two
branches of the tree differ by up to 85 ps at FF, and 109 of the 114 scan
inputs with a need above 20 ps had a gated flop on one side.

2. Fixes
========

Each class was fixed where its requirement arises:

- **Memory clocks ahead of the registers.** Each memory's clock buffer is
  fed from the nearest net of the register tree's third level, two or
  three memories on a net, so its pins are clocked one or two levels
  ahead of the registers. The memories then lie 43 ps before to 4 ps
  after the registers' mean at SS. Paths into the memories are
  captured earlier by as much, which the setup slack of run 0011 covered
  (390 ps into the memories at SS, 499 ps out of them). In this run the
  slack is 380 ps into them and 544 ps out.
- **Delay cells at the ports.** The 1,072 port buffers of the lane,
  strobe and register inputs are ``HB4xp67_ASAP7_75t_R`` delay cells in
  place of plain buffers. One cell covers most of the lane inputs' need
  where three to five buffers stood.
- **Hold repair may use the delay cells.** Repair draws on
  ``HB1xp67`` to ``HB4xp67``, which the platform otherwise bars.
- **Scan order by clock gate.** In each stripe, the chain takes the
  free-running flops first and then each clock gate's flops as one run,
  so a chain crosses between a gated branch and the free tree only a few
  times.
- **Global-route hold margin of 8 ps** in place of 10, the most that
  extraction took in run 0010 (6 to 8 ps).

The lane-input class cannot be removed at its cause, since the cause is
the specification's minimum input delay counted from the mean arrival.
Raising the ingress registers' clock leaves against the mean was tried
(experiments 5 to 9 below) and moved the port registers to 23 to 29 ps of
the mean, close to the 30 ps limit, while it unbalanced the leaves'
parents. The class is served by the delay cells instead.

3. Experiments at the Clock Tree
================================

Each idea was judged at the clock tree and, where it looked sound, at
global route: hold buffers, the port registers' distance from the mean
and the skew, both at SS. The experiments are listed in the table below.

====  ======================================================  =======  ========  ========  ==========
Exp   Change against run 0011's flow                          Hold     Ports     Skew      Kept
                                                              buffers  ps        ps
====  ======================================================  =======  ========  ========  ==========
0     none (flow of run 0011)                                 5,706    12.9      78.3      n/a
1     memory feed walked up from its leaf to 80 ps early       1,248    21.9      103.1     no
1b    memory buffers at the feed's driver                      2,359    17.7      74.5      no
2     1b with scan runs by clock gate                          2,049    18.4      75.7      scan order
3     as 1, 50 ps early                                        1,170    30.8      98.7      no
5     two levels up, ingress leaves raised                     590      29.2      72.7      no
6     walk to the second level, ingress leaves raised          832      19.9      96.8      no
7     nearest second-level net, ingress leaves raised          1,649    26.0      95.7      no
8     nearest third-level net, ingress leaves raised           708      23.2      69.6      no
9     as 8, leaves raised by at most 15 ps                     759      28.9      n/a       no
10    nearest third-level net, delay cells at the ports        850      10.2      69.6      yes
12    as 10, at most three memories on a net                   883      27.6      76.0      no
====  ======================================================  =======  ========  ========  ==========

Walking up from the nearest leaf reached far nets, whose wire made some
memories late at FF (experiment 1b put seven of them 109 ps late). Feeds
on the second level loaded its nets so unevenly that the registers spread
by 20 ps more. Experiment 8 gave fewer buffers at the tree than the kept
one, but 1,118 at global route with the ports at 22.3 ps, and raising the
leaves unbalanced their parents.

4. Route
========

``make final THREADS=12`` took the frozen RTL through every stage with the
scripts of commit 1d24ff1, and the routed repair with those of commits
b936e52 and b43a549 (below). The clock tree and
global route gave the figures of experiment 10 again. Global route found
no overflow and repair added 310 hold buffers, 1,160 in all. Detailed
routing ended with no violations after 64 minutes (27.0 GB peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 836327 um.
   Total number of vias = 841515.

The routed repair found 41 slew misses and 12 hold endpoints. Its detailed
route then stopped in the second optimization pass on a pin that repair
had not touched:

.. code-block:: text

   [INFO RSZ-0038] Inserted 56 buffers in 41 nets.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   eco: 145 nets to route again
   [ERROR DRT-1231] Pin u_connection_hub.xo_select\[2\]$_DFF_P_/D does not have access point

A second detailed route in the same session, after the wires of that net
were taken off, started from what the failed route had left and routed
every net again. It ended after 64 passes with 272 markers, 200 of them
metal spacing on clock nets. The stage now lists each pin that the router
names in ``build/flow/eco_access.txt`` and stops, and make runs it again
from the routed database with the wires of those pins' nets removed along
with the touched ones (at most three times). The second attempt was
started with that list, as make now does, and routed clean:

.. code-block:: text

   eco: u_connection_hub.out_field\[2\]\[2\] routed again, no access to u_connection_hub.xo_select\[2\]$_DFF_P_/D before
   eco: 146 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

One slew miss was left after extraction: the scan-out gate of chain 10
drives 157 um of wire to the port buffer at its pin, and reached 335 ps
at SS against the 320 ps of the library. Repair had judged the new net on
global-route parasitics. A second round of the same script (``eco2``) now
repairs what the first leaves, on its extracted wires.

The second round found 2 slew misses and 1 hold endpoint under its 4 ps
margin, added 3 cells and routed 5 nets again with no marker. Its detailed
route still took 31 minutes, most of it in the router's set-up for the
whole block. The final layout has 836,228 um of wire and 842,643 vias.
The stage times are listed in the table below.

===============  ========  ==============================================
Stage            Time s    Result
===============  ========  ==============================================
synth            113       47,931 cells
floorplan        16        247.5 x 123.1 um core, 46.0%
pdn              66        grid connected, supply pins on M9
global_place     234
scan_chains      64        16 chains, runs by clock gate
place            193
cts              161       850 hold buffers
global_route     580       no overflow, 1,160 hold buffers
detail_route     3,825     0 violations, 27.0 GB peak
eco              1,695     second attempt, 146 nets routed again, 0 markers
eco2             1,844     5 nets routed again, 0 markers
final            221       fill, GDS, extraction
===============  ========  ==============================================


The slack at each stage, with the test pins free as the flow runs, is
listed in the table below, in ps.

================  ==========  ==========  =========  =========  ============
Stage             Setup SS    Setup FF    Hold SS    Hold FF    Hold cells
================  ==========  ==========  =========  =========  ============
clock tree        +149.7      +319.9      +8.6       +4.5       850
global route      +114.3      +333.6      +14.0      +7.8       1,160
detailed route    +112.9      +324.9      +23.3      +1.8       1,160
routed repair     +112.3      +324.7      +23.3      +3.8       1,172
second round      +112.6      +324.6      +23.3      +4.1       1,173
final             +112.6      +324.7      +23.3      +4.1       1,173
================  ==========  ==========  =========  =========  ============

5. Before and After
===================

The hold buffers of the final layout are listed by class in the table
below, beside those of run 0011, from ``make hold-classes``. Need is the
requirement at FF that the endpoints served would have without their hold
buffers, in ps, on the final layout of this run.

=======================  ========  ========  ========  ========
Class                    Run 0011  Run 0012  Need      Need
                                             mean      worst
=======================  ========  ========  ========  ========
lane and strobe inputs   3,783     518       -7.4      1.3
memory write data        1,089     255       -4.1      12.1
scan inputs (SI)         850       156       1.0       55.4
memory read address      112       27        -1.4      6.1
connection write word    109       9         -18.9     19.5
register port inputs     75        0         -         -
register to register     68        78        -29.2     16.1
connection address       9         5         2.4       9.6
memory write address     1         0         -         -
mixed                    489       125       -         -
total                    6,585     1,173
=======================  ========  ========  ========  ========

Every hold cell of this run but five is an ``HB4xp67`` delay cell. Of the
125 mixed cells, 110 serve the connection write word together with the
registers that feed it. The register port inputs need none, since their
delay-cell port buffers cover them.

The remaining lane-input cells serve endpoints that would hold without
them on the final layout (-7.4 ps mean, 1.3 ps worst). They were placed
at the clock tree and global route, where the estimated parasitics and
the margins of 5 and 8 ps asked for them. The memory data and address
cells are set by the memories' 50 ps hold, which the earlier clock covers
only in part. At the clock tree the memories lay between 43 ps before and
4 ps after the registers' mean at SS, and 26 ps before to 11 ps after at
FF, where seven of them sit near the mean. The worst scan input,
``scan_in[7]`` into the first flop of chain 7, has 2.8 ps of own delay
against 54.5 ps between the mean arrival, from which the port is timed,
and the late-derated clock of that flop.

The main figures before and after are listed in the table below, from
the final report of each layout and the sign-off run.

============================  ========================  ========================
Figure                        Run 0011                  Run 0012
============================  ========================  ========================
hold buffers                  6,585                     1,173
cells                         58,262                    52,892
cell area um2                 7,801.4                   7,478.4
utilization                   50.6%                     49.5%
setup WNS SS / TT / FF ps     +116.7 / +270.3 / +324.3  +112.6 / +270.5 / +324.7
hold WNS SS / TT / FF ps      +4.8 / +4.1 / +2.4        +23.3 / +12.3 / +4.1
skew SS / TT / FF ps          75.7 / 67.5 / 63.3        73.5 / 67.6 / 63.9
port registers from mean, SS  19.6 ps                   10.5 ps
clock insertion SS ps         352.4                     353.3
power, workload at TT         180.9 mW                  179.1 mW
static IR drop VDD / VSS      1.58% / 1.40%             1.59% / 1.41%
wire length um                856,690                   836,228
============================  ========================  ========================

6. Sign-off
===========

``make views THREADS=12`` wrote the hand-off views of this layout, which
were committed (commit a6e3d29). ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` then ran the own checks and the sign-off command
whole on this layout, in both modes at SS, TT and FF. The command took 17
minutes on 12 threads and renewed ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  slack        42 of 42 items passed, 238 s
   PASS  ir           2 of 2 items passed, 875 s
   PASS  drc          3 of 3 items passed, 938 s
         note: the deck ran on 68 of the die's 338 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 942 s
   PASS  mutants      2 of 2 items passed, 1011 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pendant_xc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals include the die area of the frozen outline (32,097 um2, at most
32,100). The worst slack is +112.6 ps for setup at SS and +4.1 ps for hold
at FF, on a memory's write data. The clock-pin slew at TT is at most
43.6 ps, against 60. The IR drop is 1.59% on ``VDD`` and 1.41% on ``VSS``
with 179.1 mW on the workload.

Every own check passed, and each failing case failed as it must:

.. code-block:: text

   check_floorplan: all passed
   PASS  slvt_share             0.0 % SLVT, limit 25 %
   PASS  ports_clk_ss           2052 port registers within 10.5 ps of the mean (353.3 ps over 6456 sinks), limit 30 ps
   PASS  ports_clk_ff           2052 port registers within 8.8 ps of the mean (202.4 ps over 6456 sinks), limit 30 ps
   FOUR-STATE PASS
   scan_shift: 16 passed, 0 failed
   bus_plan: 21 buses traced, 4 station paths at d = 5, in 22 s
   PASS  final_report       'Slack in ps, func' of final.rpt: {112.6 23.3} {324.7 4.1}, here {112.6 23.3} {324.7 4.1}
   latency: 16 of 16 lanes at 69 cycles, 477 s
   FIGURE frame_latency_max_cycles 70                (late-lane case)
   FIGURE frame_latency_spread_cycles 1              (late-lane case)
   lane  3 latency 70 cycles, frames 32              (late-lane case)
   latency failed lane 3 at 70 cycles, as it must

The whole ``make signoff`` took 31 minutes, most of it in the sign-off
command and, beside it, the two workload runs of ``latency-final`` on the
final netlist (8 minutes each). Every lane showed 69 cycles over the 32
frames around the workload's swap, and the figures read 69 and 0. With
the figures now taken from the lanes' own timing, the late-lane case moves
them to 70 and 1.

A trial of the release bars followed on the same build (``signoff run
signoff/pendant_xc.toml --release -j 8``, 22 minutes). The record check
compared the 19 figures with the file just renewed:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pendant_xc: 30 passed; not applicable: frozen, antenna, levels, faults

7. Not Run
==========

The layout was built in the working tree, not from a clean checkout, and
its first routed repair was finished by starting the second attempt by
hand with the pin that the first had named, as make now does by itself.
When ``flow/eco.tcl`` was then given the names of its two rounds, the
first round's database was kept rather than built again, since the
commands of that round did not change. A clean-checkout ``make signoff``
of this layout has not been run, so neither the retry rule nor the two
rounds have yet run from end to end under make. Beside the sign-off
run's draw, four more DRC draws were made on this layout (``signoff run
--only drc --seed 2`` to ``--seed 5``, 2 threads each, 26 minutes side by
side), all clean:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1613 s
   171 of 338 windows checked in 5 draws

The other 167 windows of this layout have not been drawn, against 236 of
338 on the layout of run 0011.
