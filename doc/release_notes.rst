.. ============================================================================
.. release_notes.rst : contents and rebuild of release 1.0
.. ============================================================================

==============================
Pendant-XC Release 1.0
==============================

Release 1.0 of ``pendant_xc`` is the hardened 64-bit slice of the 16-lane
cross-connect, at 1.0 GHz in ASAP7, as built from commit ce1dde9 (tag
``v1.0``). Run 0013 built that commit from a clean checkout with one
``make signoff THREADS=12`` and ended in SIGNOFF PASS in both modes at SS,
TT and FF, with every own check passed. The release bars (``signoff run
signoff/pendant_xc.toml --release``) also ended in SIGNOFF PASS on that
layout. The commits after ce1dde9 add only this note, the run record,
the README's status and the run names in the Bus Plan and the Integration
Notes. They change no source, script, constraint, view or configuration.

1. Contents
===========

The release holds the block's sources, its checks and its records, listed
in the table below.

==================  ==========================================================
Folder              Content
==================  ==========================================================
``rtl/``            RTL, one module per file, memories and clock gates behind wrappers
``macros/``         simulation models of the two memory macros
``model/``          reference model and the testbench's command vectors
``tests/``          tests of the reference model, four-state reset simulation
``tb/``             self-checking testbench with its ten runs
``constraints/``    working SDC of both modes, as the sign-off command reads it
``flow/``           synthesis, floorplan, power grid, scan, placement, clock tree, routing, routed repair, GDS and views
``scripts/``        own checks (floorplan, clocks, SLVT share, bus plan, hand-off SDC, latency, scan shift, hold classes, DRC windows)
``signoff/``        sign-off configuration, locked limits and the pending list
``views/``          text views handed to the chip top
``doc/``            Implementation Plan, Interface Specification, design review, Bus Plan, Integration Notes
``runs/``           run records, their index and ``signoff.csv``
==================  ==========================================================

2. Views
========

The chip top takes the views in the table below. The text views are
committed under ``views/`` and held equal to the built ones by the sign-off
check ``rebuilt``. GDS, netlist and SPEF are written by ``make handoff``
into ``build/handoff/`` and are never committed.

=========================  ==========  ==========================================
File                       Where       Content
=========================  ==========  ==========================================
``pendant_xc.lef``         committed   abstract, M7 reserved tracks open
``pendant_xc_ss.lib``      committed   timing model at SS, 0.63 V, 100 C
``pendant_xc_tt.lib``      committed   timing model at TT
``pendant_xc_ff.lib``      committed   timing model at FF
``pendant_xc_func.sdc``    committed   plain SDC of ``func``, test pins held low
``pendant_xc_shift.sdc``   committed   plain SDC of ``shift``, test pins held high
``pendant_xc.gds``         built       layout, memories as empty cells
``pendant_xc.v``           built       final netlist, with scan
``pendant_xc.spef``        built       extracted parasitics
=========================  ==========  ==========================================

How the top reads the SDCs, the reserved M7 tracks, the clock insertion
at each corner, the IR-drop share and the scan chains are given in the
Pendant-XC Integration Notes.

3. Figures
==========

The main figures of run 0013 are listed in the table below.

=============================  ==============================================
Figure                         Run 0013
=============================  ==============================================
Setup slack                    +112.6 ps at SS, +270.5 at TT, +324.7 at FF
Hold slack                     +23.3 ps at SS, +12.3 at TT, +4.1 at FF
Cells                          52,892 routed, 1,173 of them hold cells
Cell area                      7,478.4 um2, 49.5% of the core
Die                            251.856 x 127.44 um, 32,097 um2
Power                          179.1 mW on the workload, 152.4 mW of it in the memories
Static IR drop                 1.59% on VDD, 1.41% on VSS
Frame latency                  69 cycles on each of the 16 lanes, on the final netlist
Throughput                     1,024 Gb/s
=============================  ==============================================

4. Known Open Items
===================

The items that stay open in release 1.0 are listed in the table below.

===================================  ============================================================
Item                                 Reason
===================================  ============================================================
DRC over the whole die               each sign-off run checks 68 of the die's 338 windows, and 24 draws on this layout have reached 243 of them
memory timing and power              rest on the memories' typical-only views, so they are estimates
memory layout                        the memories are empty cells in the GDS, which the top's merge must accept or fill
hold inside the block                +4.1 ps at FF on a memory's write data, to be confirmed in the top's flat timing
control mutants 98, 104, 105, 108    they change no value that a consumer samples, so no test at the pins sees them
review-draw mutants 4 and 21         reasoned invisible at the pins
===================================  ============================================================

The two mutant items stand in ``signoff/pending`` with their reasons. The
sign-off command reports four checks as not applicable on this design:
``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has
no antenna rules), ``levels`` (no macro is a hardened block with a GDS and
no netlist) and ``faults`` (no fault is listed).

5. Rebuilding
=============

The release is rebuilt from its tag in a clone of the repository, with the
installed tools that the README names and ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set:

.. code-block:: text

   git checkout v1.0
   make signoff THREADS=12

This builds the layout from the RTL to GDS, writes the views, runs the own
checks and runs the sign-off command whole. On 15 cores with 12 threads it
took 3 h 18 min (run 0013), most of it in detailed routing and the routed
repair, and its largest process reached 30.4 GB. It repeated the layout of
run 0012 exactly on the same 12 threads, and the views with it. Another
thread count was not tried and may route differently. ``make handoff``
alone gives the views in ``build/handoff/`` once the layout is built.
