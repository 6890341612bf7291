.. ============================================================================
.. 0007_clock_tree_and_global_route.rst : trees, two-corner repair, routing
.. ============================================================================

==============================================
Run 0007: Clock Tree and Global Route
==============================================

The clock tree and global route stages were run on a placed database of the
RTL of commit f4b9aa3 (unchanged since), with ``flow/cts.tcl`` and
``flow/global_route.tcl`` on 8 threads, both corners (SS and FF, with the
macros' views in both) loaded for repair.

The memories' clock pins were taken off the net before the tree was built,
because the tree builder would otherwise give them a macro tree of their own,
clocked well apart from their registers. After the tree, each memory got a
buffer of its own beside its pins, fed from the net above the nearest register
leaf. The port budgets were then read again through ``at_mean_arrival`` on the
built tree before repair.

The clock arrivals after the tree and repair are listed in the table below,
in ps. Ports gives the port register farthest from the mean, and macros the
memory clock pin farthest from it.

==========  ======  =====  ======  =====  =====  =====  ======
Clock       Corner  Sinks  Mean    Min    Max    Ports  Macros
==========  ======  =====  ======  =====  =====  =====  ======
clk         SS      6,456  363.9   321.7  400.1  12.9   +16.9
clk         FF      6,456  206.6   171.1  234.0  10.1   +15.3
mgmt_clk    SS      85     161.9   159.1  164.1  2.7    n/a
mgmt_clk    FF      85     90.2    88.1   91.8   2.1    n/a
==========  ======  =====  ======  =====  =====  =====  ======

The port registers lie within 13 ps of the mean, against sign-off's 30 ps.
The worst register clock-pin slew is 42.9 ps, against 60 ps.

Global route found no overflow on any layer, at 39% of the routing
resources, with 978,834 um of wire. The slack after each stage, with the
test pins free as the flow runs, is listed in the table below, in ps.

================  ==========  ==========  =========  =========
Stage             Setup SS    Setup FF    Hold SS    Hold FF
================  ==========  ==========  =========  =========
clock tree        +151.9      +320.4      +6.1       +4.9
global route      +127.5      +320.2      +7.5       +5.0
================  ==========  ==========  =========  =========

The worst setup path after global route runs from the ``scan_en`` port to a
management-side scan enable through four buffers, bounded by the crossing's
1 ns maximum delay because ``scan_en`` is free in the flow. In ``func``
sign-off holds ``scan_en`` low by case analysis, where that path does not exist.

The congestion map (``grt_congestion.png`` in the build) shows the middle
band, the crossbar regions and the pair channels as the busiest areas.

Detailed routing (``flow/detail_route.tcl`` as it stood before commit
e3f97ed, 8 threads) had 37,554 violations after its first pass and 9,527
after the second, and ended with none after 1 h 31 min (11 h 22 min of CPU,
26.5 GB peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 850668 um.
   Total wire length on LAYER M2 = 135015 um.
   Total wire length on LAYER M3 = 231389 um.
   Total wire length on LAYER M4 = 194974 um.
   Total wire length on LAYER M5 = 137051 um.
   Total wire length on LAYER M6 = 137070 um.
   Total wire length on LAYER M7 = 15165 um.
   Total number of vias = 872095.
   [INFO DRT-0198] Complete detail routing.

No signal wire was routed above M7. The final stage (fill, views and GDS),
routed timing, the M7 reservation check on the routed wires and a whole
sign-off run had not been made when this record was written.

The stage scripts were edited after these runs, and commit e3f97ed holds the
later versions, so the figures above must be repeated with the committed
scripts before they are relied on.
