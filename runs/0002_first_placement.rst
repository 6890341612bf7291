.. ============================================================================
.. 0002_first_placement.rst : outline, macro rows and placed timing
.. ============================================================================

==================================
Run 0002: First Placement
==================================

The RTL of this run was the working tree shortly before commit 800fa23,
whose hub differs from it in a few lines. The floorplan was derived from the
synthesized area at 46% utilization and an aspect
ratio of 2.0. The figures of ``build/flow/floorplan.rpt`` are listed in the
table below.

=====================  ===============
Item                   Value
=====================  ===============
Standard cells         6,408 um2
Macros                 7,606 um2
Core                   247.5 x 123.1 um
Aspect ratio           2.01
Utilization            46.0%
West regions           40.6 um
Memory field           167.6 um
East regions           39.3 um
=====================  ===============

Both macro rows are flush with the core edges. The middle memories stand in
facing pairs (MY then R0) with a 7.6 um pin channel, and CM_A (north) and
CM_B (south) stand in different columns, so the middle band is narrowed from
one side only at each column. The picture ``placed_0002.png`` shows the placed
design.

Global placement reported a routing overflow estimate of 36 over 250 tiles
(0.25%) in its last timing-driven pass, concentrated at the mouths of the
pair channels. Placed timing at SS in ``func``, with scan flip-flops, clock
gates, 5% derates and 30 ps uncertainty on ideal clocks, is listed in the
table below.

============  ========  ========  =====================================
Group         WNS ps    TNS ps    Worst endpoint
============  ========  ========  =====================================
clk           +224      0         engine write word, from its state
mgmt_clk      +5,770    0         ``reg_rdata``
crossings     +746      0         held write data into the core
============  ========  ========  =====================================

Placement held 51,828 cells (6,797 flip-flops, 21 clock gates, 12,300
buffers and inverters), 20,810 LVT and 31,018 RVT, with no SLVT, at 48.4%
utilization. Stage times on 8 threads were 117 s for synthesis, 222 s for
global placement and 164 s for repair and legalization.

Not checked in this run: clock tree, routing, hold, and the slack of the
long buses with real clock arrivals. Ideal clocks leave out the insertion
delay at the port registers, which the port budgets count from.
