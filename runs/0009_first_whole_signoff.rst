.. ============================================================================
.. 0009_first_whole_signoff.rst : whole sign-off run on the first route
.. ============================================================================

======================================
Run 0009: First Whole Sign-off Run
======================================

The detailed route of run 0007 was filled, written as the final database,
netlist and DEF, and streamed to GDS by ``flow/final.tcl`` (as at commit
588c1d9). Its global route was made before that commit added the route
slew and hold margins of ``flow/closure.tcl``. The whole sign-off command
then ran on it in both modes, at SS, TT and FF, on 6 threads:

.. code-block:: text

   signoff run signoff/pendant_xc.toml -D flow=build/trial_final -j 6

The run took 36 minutes. Every check passed except three:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed, 558 s
         fail slew/func/SS: 115 pins over; worst place14953/A 0.3714 ns (at most 0.32)
         fail slew/func/FF: 44 pins over; worst _53246_/B1 0.3432 ns (at most 0.32)
         fail port_buffers: 19 ports meet logic with no buffer or pad between: scan_in[10], ...
   FAIL  slack        40 of 42 items passed, 560 s
         fail hold/func/FF: -0.003775 ns (at least 0), g_middle[8].u_middle.read_address[2]$_DFF_P_/QN
              to g_middle[8].u_middle.u_macro/raddr_in[2]; 5 of 14808 endpoints miss
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for pendant_xc

The figures of the checks that passed are listed in the table below.

====================  ====================================================
Check                 Figure
====================  ====================================================
setup                 +114.1 ps at SS, both modes
hold                  -3.8 ps at FF, 5 of 14,808 endpoints
power                 180.6 mW on the workload at TT (152.4 mW macros)
static IR drop        1.58% VDD, 1.40% VSS, fed from the M9 pins
coverage              99.0% of lines, 98.4% of branches
mutants               30 of 30, 16 of 20 (survivors 98, 104, 105, 108)
gate simulation       20 of 20 (synthesized and final netlists)
equivalence, rtl      pass, compared with scan_en and scan_mode low
DRC                   pass on 68 of 338 windows, stock-block classes only
LVS                   pass, metal traced to the cells' pins
wire length           850,670 um
====================  ====================================================

Diagnosis
=========

The hold misses are all memory address and data inputs at FF. The macros'
views are typical only and need 50 ps of hold, and the flow's extracted
timing (``final.rpt``) gave the same -3.8 ps as sign-off, so the global
route's hold margin of 5 ps was eaten by the change from route estimates to
extracted wires.

The slew misses are long nets driven by placement buffers and the nets of
the middle memories' write data, where the extracted capacitance exceeds the
global route's estimate. They match the flow's own report pin for pin.

The scan ports were joined to the chains after global placement, whereas the
ports were buffered before it. Three scan inputs therefore drive a scan
flip-flop directly, and all 16 scan outputs come straight from their gates.

Fix
===

Two changes followed. Global route now repairs with a 10 ps hold margin and
a 20% slew margin (commit 588c1d9). A routed repair stage
(``flow/eco.tcl``) also follows the detailed route. It buffers every port
that meets logic directly, repairs slew with a 10% margin and hold with 4 ps,
and moves only new and resized cells. It reroutes only the nets whose pins
changed or moved. Tried on this layout up to its detailed route, it
inserted 19 port buffers, 115 slew buffers and 102 hold buffers, and 411 nets
had to be rerouted.

No failure called for a change of the RTL.
