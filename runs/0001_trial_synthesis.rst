.. ============================================================================
.. 0001_trial_synthesis.rst : cell counts at 16 and 17 middles
.. ============================================================================

==================================
Run 0001: Trial Synthesis
==================================

The full RTL was synthesized at both sizes that the statement of work allows,
with ``flow/synth.tcl`` at the slow corner (LVT and RVT logic, LVT
flip-flops), on the RTL of commit f4b9aa3. The count of 17 middles was made
with ``PXC_MIDDLES=17`` given to ``read_slang``. An earlier synthesis of the
first complete RTL gave 49,408 and 54,812 cells, so the choice did not move.

The counts are listed in the table below.

=========  ========  =====================  ===========================
Middles    Cells     Area with macros um2   Distance from 48,000 cells
=========  ========  =====================  ===========================
16         47,949    13,847                 51
17         53,960    14,632                 5,960
=========  ========  =====================  ===========================

Sixteen middles come nearer the planned 48,000 cells, so ``MIDDLES`` stays at 16,
the rearrangeable minimum, with throughput unchanged. The seventeenth middle
costs 6,000 cells, most of them in the output crossbar, whose selectors grow
from 16 to 17 inputs on all 1,024 bits.

Each crossbar maps to about 20,500 cells (about 18 cells a bit, 3,000 of them
buffers on the select fan-out). The one-hot AND-OR form of the selectors maps
to 20,600 cells where an indexed selector gave 26,800. Standard-cell area is
6,240 um2 against the plan's first estimate of 5,300 um2, so the outline was
recomputed from the synthesized area (run 0002).

The locked planned size is 96,000 cells, twice the statement's estimate of
about 48,000. The size check against it passes with a wide margin and says
little, so the project compares its synthesized count with 48,000 itself.
