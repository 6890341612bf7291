.. ============================================================================
.. release_notes.rst : contents and rebuild of releases 1.0 to 1.3
.. ============================================================================

==============================
Pendant-XC Release Notes
==============================

Four releases of ``pendant_xc`` stand. Release 1.0 is the hardened block
as first signed off. Release 1.1 is an ECO on the layout of release 1.0
that adds the strobe flags and the revision field. Release 1.2 is a new
layout of sources that hold the change of release 1.1 and mend the swap
decision at a relock. Release 1.3 is a new layout that mends the
``COMMIT`` lateness check at a relock. Section 1 gives release 1.3,
section 2 release 1.2, section 3 release 1.1, section 4 release 1.0 and
section 5 how to rebuild each of them.

1. Release 1.3
==============

Release 1.3 is built from commit 40f63bb (tag ``v1.3``). Run 0020 built
its layout with ``make final THREADS=12`` and signed it off with ``make
signoff THREADS=12 SIGNOFF_FLAGS=--record`` in the same build folder,
after ``make views`` and the commit of the new views. The sign-off
command ended in SIGNOFF PASS (29 passed) in both modes at SS, TT and
FF, every own check passed with its failing case, and ``make signoff``
ended with exit status 0 in 47 minutes. That run read ``signoff/pending``
with the row ``pendant_xc:slack`` still in it; the command reported that
nothing failed under the row, and the release commit removes it. The release bars (``signoff run signoff/pendant_xc.toml --release``) ended
in SIGNOFF PASS on the release commit and that layout (30 passed,
``record`` 19 of 19 among them). The
layout's inputs (RTL, design description, flow scripts, settings and
constraints) equal those of the release commit by their content stamps.
A ``make signoff`` of the release commit from a clean checkout was not
run.

1.1 Change
----------

The changes are listed in the table below. The register map and ``ID``
are those of release 1.1, so ``ID`` reads 0x5058_0110 in releases 1.1,
1.2 and 1.3.

===========================  ===================================================
Item                         Release 1.3
===========================  ===================================================
``COMMIT`` lateness          the lateness flag of a ``COMMIT`` with ``AT`` is
                             cleared in a relock cycle only for a relock word
                             at running slot 55 or earlier of period 255, which
                             skips the decision point; a ``COMMIT`` naming the
                             next multiframe that is checked in the cycle of a
                             relock word at slot 56 to 63 now fails with
                             ``PAST`` (Pendant-XC Interface Specification,
                             section 4.3, and Design Review case 33), where
                             release 1.2 accepted it and swapped one multiframe
                             late
Swap decision at a relock    as in release 1.2
Clock tree                   a register farther than 30 um from the leaf
                             buffer that the tree builder gave it hangs on the
                             nearest leaf buffer of the same tree; the tree
                             report lists the moves and the farthest register
===========================  ===================================================

1.2 Contents
------------

The contents are those of release 1.2 (section 2.2). The testbench's
``commit_window`` run ends with 32 trials of a ``COMMIT`` with ``AT`` at
relock words at slots 56 to 63 of period 255, and the hand-mutant script
(``scripts/eco/hand_mutants.py``) holds 17 mutants, three of them of the
relock logic. The clock-tree stage (``flow/cts.tcl``) moves far registers
to a nearer leaf buffer of their tree and lists them in ``cts.rpt``. The
row ``pendant_xc:slack`` is gone from ``signoff/pending``, since the
sign-off command now times the flip-flops behind the clock gates in
``shift``.

1.3 Views
---------

The views of release 1.3 have the names and formats of release 1.2
(section 2.3), written anew from the new layout and committed under
``views/``. The abstract keeps the 2,171 pins of releases 1.0 to 1.2 on
the same shapes.

1.4 Figures
-----------

The main figures of run 0020 are listed in the table below, beside those of
release 1.2 from run 0018. The slack figures are the sign-off command's.

=============================  ==============================  ==============================
Figure                         Release 1.3 (run 0020)          Release 1.2 (run 0018)
=============================  ==============================  ==============================
Setup slack, func              +138.6 ps at SS, +315.1 at TT,  +141.0 ps at SS, +300.0 at TT,
                               +359.0 at FF                    +344.8 at FF
Hold slack                     +18.6 ps at SS, +11.8 at TT,    +23.9 ps at SS, +12.9 at TT,
                               +5.5 at FF                      +4.2 at FF
Clock-pin slew at TT           32.2 ps                         not recorded here
Cells                          48,057 synthesized, 52,770      47,848 synthesized, 52,946
                               routed, 970 hold buffers        routed, 1,482 hold
Cell area                      7,471.6 um2                     7,503.7 um2
Die                            251.856 x 127.44 um,            251.856 x 127.44 um,
                               32,097 um2                      32,097 um2
Power on the workload          179.1 mW                        179.2 mW
Static IR drop                 1.59% VDD, 1.41% VSS            1.59% VDD, 1.41% VSS
Frame latency                  69 cycles on each lane          69 cycles on each lane
Throughput                     1,024 Gb/s                      1,024 Gb/s
Mutants caught                 30 of 30, 16 of 20, and 17 of   30 of 30, 16 of 20, and 14 of
                               17 by hand                      14 by hand
=============================  ==============================  ==============================

The hold count of release 1.3 is the final report's count of hold
buffers; that of release 1.2 is the figure given at its release, and
whether the two were counted the same way was not checked.

1.5 Known Open Items
--------------------

The open items of release 1.3 are listed in the table below.

===================================  ============================================================
Item                                 Reason
===================================  ============================================================
DRC over the whole die               each sign-off run checks 68 of the die's 338 windows, and eight draws on this layout (run 0020) have reached 196 of them, all clean
memory timing and power              rest on the memories' typical-only views, so they are estimates
memory layout                        the memories are empty cells in the GDS, which the top's merge must accept or fill
hold inside the block                +5.5 ps at FF on a memory's write data, to be confirmed in the top's flat timing
releases 1.1 to 1.3 alike in ``ID``  the revision field was not raised, so software cannot tell the three releases apart
hand mutants                         17 hand mutants are all caught (run 0020), but they do not cover every expression, no make target runs them, and which of the sign-off draw's mutants fall in that logic was not listed
clear meeting a strobe event         the bench sets a clear against a strobe event only with its own timing of a register write
control mutants 98, 104, 105, 108    they change no value that a consumer samples, so no test at the pins sees them
review-draw mutants 4 and 21         reasoned invisible at the pins
===================================  ============================================================

2. Release 1.2
==============

Release 1.2 is built from commit 4d2de60 (tag ``v1.2``). Run 0018 built
its layout with ``make final THREADS=12`` and signed it off with ``make
signoff THREADS=12`` in the same build folder. The sign-off command ended
in SIGNOFF PASS in both modes at SS, TT and FF on the second ``make
signoff``, after the new views were committed (the first failed only on
``rebuilt``), every own check passed with its failing case, and the
release bars (``signoff run
signoff/pendant_xc.toml --release``) ended in SIGNOFF PASS on that layout.
The layout's inputs (RTL, design description, flow scripts, settings and
constraints) equal those of the release commit by their content stamps.
A ``make signoff`` of the release commit from a clean checkout was not
run.

2.1 Change
----------

The changes are listed in the table below. The register map and ``ID``
are those of release 1.1, so ``ID`` reads 0x5058_0110 in both releases.

===========================  ===================================================
Item                         Release 1.2
===========================  ===================================================
Swap decision at a relock    a relock word that the running count numbers slot
                             55 or earlier of period 255 skips the decision
                             point, and the swap takes place at the next one
                             (Pendant-XC Interface Specification, section 4.3);
                             release 1.1 still decided at slot 55
``COMMIT`` lateness          the lateness flag of a ``COMMIT`` with ``AT`` is
                             cleared in every relock cycle (section 2.5)
Timing models                three ``shift`` models (``pendant_xc_shift_ss.lib``,
                             ``_tt``, ``_ff``) with arcs on ``scan_in`` and
                             ``scan_out`` beside the three ``func`` models
Four-state check             the compile fails when iverilog fails, instead of
                             leaving an older binary to pass
===========================  ===================================================

2.2 Contents
------------

The sources of release 1.2 hold the patches of release 1.1, so ``rtl/``,
``tb/`` and ``tests/`` carry the strobe flags and the revision field, and
``make final`` builds the layout of release 1.2. The testbench's
``strobes`` run ends with three relock trials at slots 54, 56 and 55 of
period 255. The ECO of release 1.1 (``eco/``, ``scripts/eco/``,
``flow/eco_netlist.tcl``, ``flow/eco_route.tcl``,
``signoff/pendant_xc_eco.toml``, ``eco/views/``) stays in the tree outside
the build and CI, and runs at commit 9e61284.

2.3 Views
---------

The views of release 1.2 have the names and formats of release 1.0
(section 4.2), and add ``pendant_xc_shift_ss.lib``, ``pendant_xc_shift_tt.lib``
and ``pendant_xc_shift_ff.lib``, committed under ``views/`` beside the
others and held equal to the built ones by the check ``rebuilt``. The
abstract keeps the 2,171 pins of releases 1.0 and 1.1 on the same
shapes. How the chip top reads the models is given in the Pendant-XC
Integration Notes, sections 5 and 6.

2.4 Figures
-----------

The main figures of run 0018 are listed in the table below, beside those of
release 1.1 from run 0016. The slack figures are the sign-off command's.

=============================  ==============================  ==============================
Figure                         Release 1.2 (run 0018)          Release 1.1 (run 0016)
=============================  ==============================  ==============================
Setup slack, func              +141.0 ps at SS, +300.0 at TT,  +112.0 ps at SS, +272.0 at TT,
                               +344.8 at FF                    +325.2 at FF
Hold slack                     +23.9 ps at SS, +12.9 at TT,    +23.3 ps at SS, +12.3 at TT,
                               +4.2 at FF                      +3.1 at FF
Cells                          47,848 synthesized, 52,946      47,797 synthesized, 52,964
                               routed, 1,482 hold              routed, 1,173 hold
Cell area                      7,503.7 um2                     7,485.0 um2
Die                            251.856 x 127.44 um,            251.856 x 127.44 um,
                               32,097 um2                      32,097 um2
Power on the workload          179.2 mW                        179.2 mW
Static IR drop                 1.59% VDD, 1.41% VSS            1.59% VDD, 1.41% VSS
Frame latency                  69 cycles on each lane          69 cycles on each lane
Throughput                     1,024 Gb/s                      1,024 Gb/s
Mutants caught                 30 of 30, 16 of 20              30 of 30, 16 of 20, and 14 of
                                                               14 by hand (run 0017)
=============================  ==============================  ==============================

2.5 Known Open Items
--------------------

The open items of release 1.2 are listed in the table below.

===================================  ============================================================
Item                                 Reason
===================================  ============================================================
DRC over the whole die               each sign-off run checks 68 of the die's 338 windows, and nine draws on this layout have reached 205 of them, all clean
memory timing and power              rest on the memories' typical-only views, so they are estimates
memory layout                        the memories are empty cells in the GDS, which the top's merge must accept or fill
hold inside the block                +4.2 ps at FF on a memory's write data, to be confirmed in the top's flat timing
shift timing behind clock gates      with ``scan_en`` held high the sign-off timer passes no rising edge through the kit's clock gate, so the 1,318 flip-flops behind the 19 gates are timed in ``shift`` only by the flow's report with the test pins free, at the 1 GHz period (``signoff/pending``)
``COMMIT`` lateness at a relock      the lateness flag is cleared in every relock cycle, so a ``COMMIT`` with ``AT`` naming the next multiframe that is checked in the cycle of a relock word at slot 56 to 63 of period 255 is accepted and swaps one multiframe late, where the Interface Specification, section 4.3, has it fail with ``PAST``; release 1.3 mends it (section 1)
release 1.1 and 1.2 alike in ``ID``  the revision field was not raised, so software cannot tell the two releases apart
mutants in the strobe logic          14 hand mutants are all caught on the sources of release 1.2 (run 0018), but they do not cover every expression, no make target runs them, and which of the sign-off draw's mutants fall there was not listed
clear meeting a strobe event         the bench sets a clear against a strobe event only with its own timing of a register write
control mutants 98, 104, 105, 108    they change no value that a consumer samples, so no test at the pins sees them
review-draw mutants 4 and 21         reasoned invisible at the pins
===================================  ============================================================

3. Release 1.1
==============

Release 1.1 is built from commit c4ca98f (tag ``v1.1``). Run 0016 built
that commit from a clean checkout with one ``make signoff THREADS=12``,
which rebuilt the layout of release 1.0, signed it off, made the ECO on
its final database and signed the ECO layout off with
``signoff/pendant_xc_eco.toml``. The command ended with exit status 0:
both configurations ended in SIGNOFF PASS in both modes at SS, TT and FF,
and every own check passed on both layouts. The release bars of the ECO
configuration (``signoff run signoff/pendant_xc_eco.toml --release``) also
ended in SIGNOFF PASS on that layout, with ``frozen`` judged. The commits
after c4ca98f add the run records, the README's status, this note, the
run names in the Integration Notes and the hand-mutant script with its two
make targets (run 0017), which ``make signoff`` does not run. Up to commit
9e61284 they change no source, patch, flow script, constraint, view or
configuration, and the ECO's make targets run at that commit.

3.1 Change
----------

The change is given in the Pendant-XC Interface Specification, sections
2.3 and 3.2, and in the table below. Nothing else in the block's behaviour
changes.

==================  ==========================================================
Item                Release 1.1
==================  ==========================================================
``ERROR`` bit 9     ``FS_MISSING``: a word at the expected place of a frame
                    strobe has ``in_fs`` low while the timebase is locked
``ERROR`` bit 10    ``MFS_MISSING``: a word at the expected place of a
                    multiframe strobe has ``in_mfs`` low while locked
Both flags          sticky, cleared by writing 1; an event in the clearing
                    cycle wins, as for the other flags
``ID`` bits 15:8    revision, 1 in release 1.1 and 0 in release 1.0, so that
                    ``ID`` reads 0x5058_0110
==================  ==========================================================

3.2 Contents
------------

The RTL, scripts and stages of release 1.0 are unchanged in release 1.1,
so ``make final`` still builds the layout of release 1.0. Release 1.1 adds
the files in the table below.

=================================  ============================================================
File or folder                     Content
=================================  ============================================================
``eco/rtl.patch``                  the RTL change, applied to a copy of the sources in ``build/eco/src/``
``eco/tb.patch``                   the testbench change: the flags in the timebase model, two new runs
``eco/four_state.patch``           the four-state reset simulation reads ``ERROR`` too
``scripts/eco/``                   the source copy, the endpoint comparison of both netlists and the hand mutants
``flow/eco_netlist.tcl``           the netlist patch on the 1.0 final database, placement of the new cells, global route
``flow/eco_route.tcl``             detailed route of the touched nets, fill and extraction
``signoff/pendant_xc_eco.toml``    sign-off configuration of the ECO, with its frozen table and targets
``eco/views/``                     text views of release 1.1
=================================  ============================================================

3.3 Views
---------

The views of release 1.1 have the names and formats of release 1.0
(section 4.2). ``make eco-handoff`` writes them into
``build/eco/handoff/``, and the text views are committed under
``eco/views/`` and held equal to the built ones by the ECO configuration's
check ``rebuilt``. Their banner names ``make handoff``, since the same view
scripts write the views of both releases. The abstract keeps the 2,171
pins of release 1.0 and adds four obstruction rectangles. What changes for
the chip top was given in the Pendant-XC Integration Notes, section 9, at
tag ``v1.1``.

3.4 Figures
-----------

The main figures of run 0016 are listed in the table below, for the ECO
layout and for the release 1.0 layout that the same run built and signed
off first (the layout of run 0013). The slack figures are the sign-off
command's, the smaller of the register and the output-port slack of each
corner. The flow's own final report gives +270.5 and +324.7 ps at TT and FF
for release 1.0 and +270.8 and +325.0 ps for release 1.1, and the SS and
hold figures of both timers agree; the cause of the difference at TT and
FF was not traced.

=============================  ==============================  ==============================
Figure                         Release 1.1 (run 0016)          Release 1.0 (run 0016)
=============================  ==============================  ==============================
Setup slack, func              +112.0 ps at SS, +272.0 at TT,  +112.6 ps at SS, +270.9 at TT,
                               +325.2 at FF                    +324.8 at FF
Hold slack                     +23.3 ps at SS, +12.3 at TT,    +23.3 ps at SS, +12.3 at TT,
                               +3.1 at FF                      +4.1 at FF
Cells                          52,964 routed, 1,173 hold       52,892 routed, 1,173 hold
Cell area                      7,485.0 um2                     7,478.4 um2
Die                            251.856 x 127.44 um,            251.856 x 127.44 um,
                               32,097 um2                      32,097 um2
Power on the workload          179.2 mW                        179.1 mW
Static IR drop                 1.59% VDD, 1.41% VSS            1.59% VDD, 1.41% VSS
Frame latency                  69 cycles on each lane          69 cycles on each lane
Throughput                     1,024 Gb/s                      1,024 Gb/s
Mutants caught                 30 of 30, 16 of 20, and 14 of   30 of 30, 16 of 20
                               14 by hand (run 0017)
ECO                            89 cells added, 17 removed,     n/a
                               0 moved, 275 nets rerouted
=============================  ==============================  ==============================

3.5 Known Open Items
--------------------

The open items of release 1.0 (section 4.4) stand in release 1.1, apart
from the hold figure, which the table below gives anew. It adds the
items below it.

===================================  ============================================================
Item                                 Reason
===================================  ============================================================
hold inside the block                +3.1 ps at FF on the clear path of the added ``FS_MISSING`` register, to be confirmed in the top's flat timing
mutants in the added logic           the sign-off draw placed none of its mutants there; 14 hand-written mutants are all caught (run 0017), but they do not cover every expression
clear meeting a strobe event         the bench sets a clear against a strobe event only with its own timing of a register write
DRC of the ECO layout                the sign-off draw and seven draws of run 0014 reached all 12 windows that hold an added cell; the windows of the rerouted nets outside them were not listed
===================================  ============================================================

4. Release 1.0
==============

Release 1.0 of ``pendant_xc`` is the hardened 64-bit slice of the 16-lane
cross-connect, at 1.0 GHz in ASAP7, as built from commit ce1dde9 (tag
``v1.0``). Run 0013 built that commit from a clean checkout with one
``make signoff THREADS=12`` and ended in SIGNOFF PASS in both modes at SS,
TT and FF, with every own check passed. The release bars (``signoff run
signoff/pendant_xc.toml --release``) also ended in SIGNOFF PASS on that
layout. The commits from ce1dde9 to c6e5dd5 add only this note, the run
record, the README's status and the run names in the Bus Plan and the
Integration Notes. The commits of release 1.1 after them leave the RTL,
the testbench, the constraints, the views and the flow scripts of release
1.0 as they are; of its own checks, the latency script gains a choice of
design description and the DRC window script a list of cells to place.
Its layout is rebuilt unchanged by ``make signoff`` of release 1.1 (run
0016).

4.1 Contents
------------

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

4.2 Views
---------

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

4.3 Figures
-----------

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

4.4 Known Open Items
--------------------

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

Each release is rebuilt from its tag in a clone of the repository, with
the installed tools that the README names and ``FLOW_HOME``, ``PDK_ROOT``
and ``PYTHON_EXE`` set. Release 1.0:

.. code-block:: text

   git checkout v1.0
   make signoff THREADS=12

This builds the layout from the RTL to GDS, writes the views, runs the own
checks and runs the sign-off command whole. On 15 cores with 12 threads it
took 3 h 18 min (run 0013), most of it in detailed routing and the routed
repair, and its largest process reached 30.4 GB. It repeated the layout of
run 0012 exactly on the same 12 threads, and the views with it. ``make
handoff`` alone gives the views in ``build/handoff/`` once the layout is
built.

Release 1.1:

.. code-block:: text

   git checkout v1.1
   make signoff THREADS=12

This builds and signs off release 1.0 as above, then applies the patches
under ``eco/``, builds the ECO layout on the 1.0 final database and signs
it off with its own checks. It took 3 h 56 min on 12 threads (run 0016),
and its largest process reached 31.1 GB. The 1.0 layout and the ECO layout
repeated runs 0013 and 0014 on the same 12 threads, with the committed
views of both. ``make eco-handoff`` alone gives the views of release 1.1
in ``build/eco/handoff/`` once the ECO layout is built. Another thread
count was not tried for either release and may route differently.

Release 1.2:

.. code-block:: text

   git checkout v1.2
   make signoff THREADS=12

This builds the layout of release 1.2 from the RTL to GDS, writes the
views, runs the own checks and runs the sign-off command whole, as for
release 1.0. In run 0018 the layout took 1 h 49 min on 12 threads and the
second ``make signoff`` 43 min, and the largest process reached 30.2 GB. That run
was made in two steps in one build folder, ``make final`` and then
``make signoff``, and was not repeated from a clean checkout, so whether
it repeats the layout byte for byte was not shown.

Release 1.3:

.. code-block:: text

   git checkout v1.3
   make signoff THREADS=12

This builds the layout of release 1.3 from the RTL to GDS, writes the
views, runs the own checks and runs the sign-off command whole, as for
release 1.2. In run 0020 the layout took 2 h 3 min on 12 threads and
``make signoff`` 47 min after ``make views``, and the largest process
reached 29.7 GB. That run was made in steps in one build folder (``make
final``, ``make views``, the commit of the views, ``make signoff``) and
was not repeated from a clean checkout, so whether it repeats the layout
byte for byte was not shown.
