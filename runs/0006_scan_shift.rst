.. ============================================================================
.. 0006_scan_shift.rst : shift simulation of the stitched chains
.. ============================================================================

======================================
Run 0006: Scan Shift Simulation
======================================

``make scan-shift`` writes the netlist of ``scan.odb``, reads the chain lengths
and domains from ``scan_chains.rpt``, and shifts 687 pseudo-random bits (the
longest chain plus 256) through all 16 chains in Icarus, with ``scan_mode`` and
``scan_en`` high, both resets high and both clocks at 10 ns. Each flip-flop's
SI is driven by the previous QN, so a chain of odd length returns the
complement of its input. The platform's cell models are read where they lie;
LVT cells are simulated through thin wrappers of the RVT models, written
under ``build/``.

The first run failed chain 0:

.. code-block:: text

   0      clk          430  true      FAIL
          first mismatch after shift 433: unknown at scan_out in 122 of the last 256 shifts
   scan_shift: 15 passed, 1 failed

Synthesis had tied ``scan_out`` low through a TIELO cell. After stitching, the
port moved to the gated net, but the tie still drove a net named
``scan_out[0]``, so the written netlist tied that output low beside the gate.
The placement stage removes unused ties, so ``place.odb`` was already clean.
The stitching script now removes every tie cell whose net has no other pin.

The results before and after the fix, with the fix of commit 6ca7f50, are listed in
the table below.

===========================  ===================  ===================
Database                     Before               After
===========================  ===================  ===================
``scan.odb``                 15 of 16 chains      16 of 16 chains
``place.odb``                16 of 16 chains      not rerun
One link of chain 7 cut      chain 7 fails        chain 7 fails
===========================  ===================  ===================

Chains 0 to 14 (``clk``) hold 430 or 431 flip-flops, and chain 15
(``mgmt_clk``) holds 83. The run takes 89 s. Only shifting is checked: no
capture, no timing, and with both clocks in phase a chain that mixed the
domains would not show.
