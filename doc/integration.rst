.. ============================================================================
.. integration.rst : notes for the chip top
.. ============================================================================

==================================
Pendant-XC Integration Notes
==================================

``pendant_xc`` is delivered as a hardened block with the views listed below.
The chip top places two of them, one for each 64-bit half of the port word.
Sections 1 to 8 give release 1.3, and every figure in them comes from its
final layout, built and signed off in run 0020. Section 9 gives what
changes against the earlier releases.

1. Views
========

``make handoff`` writes the views into ``build/handoff/``. They are listed
in the table below.

=============================  ==================================================
File                           Content
=============================  ==================================================
``pendant_xc.gds``             layout, memories as empty cells
``pendant_xc.lef``             abstract
``pendant_xc_ss.lib``          timing model in ``func`` at SS, 0.63 V, 100 C
``pendant_xc_tt.lib``          timing model in ``func`` at TT
``pendant_xc_ff.lib``          timing model in ``func`` at FF
``pendant_xc_shift_ss.lib``    timing model in ``shift`` at SS
``pendant_xc_shift_tt.lib``    timing model in ``shift`` at TT
``pendant_xc_shift_ff.lib``    timing model in ``shift`` at FF
``pendant_xc.v``               final netlist, with scan
``pendant_xc.spef``            extracted parasitics
``pendant_xc_func.sdc``        constraints of ``func``, test pins held low
``pendant_xc_shift.sdc``       constraints of ``shift``, test pins held high
=============================  ==================================================

The memories have no layout in the kit, so the top's GDS merge must accept
``fakeregfile_128x64`` and ``fakeram7_64x256`` as empty cells, and their
timing in the models rests on typical-only views.

Each SDC is plain SDC, written by OpenROAD from the block's working
constraints as sign-off reads them on the final layout, and can be read
without any script or environment variable. The port budgets count from
the clock pin of one reference register per clock, the register nearest
the mean clock arrival at SS, TT and FF together, as in the final report
of the layout. A session that reads the netlist and SPEF therefore sees
the budgets of that report. ``make
handoff-sdc-check`` times each SDC on the hand-off netlist, SPEF and
Liberty alone and requires the slack of the final layout at every port.

The abstract, the six timing models and both SDCs are committed under
``views/``, each with a banner naming ``make handoff``. ``make views``
rebuilds them from the current layout and copies them there, and the
sign-off check ``rebuilt`` holds the committed copies equal to the built
ones. GDS, netlist and SPEF are taken from ``build/handoff/`` only.

2. Outline and Pins
===================

The block is 251.856 by 127.44 um. Ingress lanes enter on the west edge and
egress lanes leave on the east edge, lane 0 at the north, each in bit order.
The frame strobes sit at the south end of their edges.
The register port, both clocks, both resets and the scan ports are on the
south edge, with ``clk`` near its middle.

3. Routing over the Block
=========================

Signals use M2 to M7. Every third M7 track, counted from the core's first M7
track, is left free for the other slice's port buses. The abstract
obstructs M1 to M6 and M8 to M9 whole, and M7 only where the block draws
metal, so the reserved tracks stay open in it. The floorplan check of
``make signoff`` holds the routed wires, the router's patches and the
abstract to the reservation. M8 and M9 carry the block's supply grid.

The reserved tracks are vertical and run the full height of the die. Their
centres, in um from the die's lower left corner, are listed in the table
below. The top's buses route on these tracks with the kit's M7 width.

==============================  ==========================================
Item                            Value
==============================  ==========================================
M7 track pitch                  0.064 um, first track at x = 0.016 um
first reserved track            x = 0.080 um
reserved track pitch            0.192 um (every third track)
first reserved track in core    x = 2.192 um
last reserved track             x = 251.792 um
reserved tracks                 1,312
==============================  ==========================================

4. Power
========

``VDD`` and ``VSS`` are pins on M9, 23 shapes each. On the testbench
workload the block draws 179.1 mW at TT, of which 152.4 mW is memory power.
Its own static drop, fed at those pins, is 1.59% on ``VDD`` and 1.41% on
``VSS``. The top's grid down to the pins must stay within the rest of the
2.5% budget, 0.91% on ``VDD`` and 1.09% on ``VSS``.

5. Clocks and Timing
====================

The clock insertion delay inside the block is listed in the table below,
as the mean arrival at the registers' clock pins in ps. The mappers' and
deframers' clocks must match it at each corner. The port registers lie
within 15.2 ps of the mean at SS.

==========  ========  ========  ========
Clock       SS        TT        FF
==========  ========  ========  ========
clk         330.4     240.2     189.5
mgmt_clk    155.7     112.1     88.3
==========  ========  ========  ========

The specification's port budgets (450 ps in, 500 ps out, 4 ns on the
register port) are counted from the mean arrival at the registers, not from
the clock pin, so the top must balance the mappers' and deframers' clocks to
the block's insertion delay. The timing models state the same in terms of
the pin. At SS, ``in_data`` needs 147 ps of hold on average (198 ps at the
worst bit) and allows data up to 87 ps after the edge at ``clk`` on
average (17 ps at the worst bit), and ``out_data`` follows ``clk`` by
458 ps on average into 15 fF (528 ps at the worst bit).

The worst hold slack inside the block is +5.5 ps at FF, on a memory's
write data. The top should time the block flat, with the hand-off netlist
and SPEF, where its own wires and drivers at the ports can take a few ps
of that.

Each model was written in a session with one corner and one mode loaded,
and without the SDC's input driver, which the top adds itself. The
``func`` models hold the test pins low, so the scan ports have no arcs in
them. The ``shift`` models hold ``scan_en`` and ``scan_mode`` high, which
have no arcs there, and time every other port against its clock at the
shift period, ``scan_in`` and ``scan_out`` included (section 6). In that
session the clock gates' test enables are left unknown, because with them
held the kit's clock gate passes only the falling edge of the gated clock
to the timer, which would leave the chains that end behind a gate without
an arc to ``scan_out``.

6. Test
=======

Scan runs at 100 MHz with ``scan_mode`` and ``scan_en`` high. The 16
chains are listed in the table below. A chain with an odd number of
inverting scan flip-flops returns its pattern inverted.

=========  ==========  ========  ==========
Chains     Clock       Length    Output
=========  ==========  ========  ==========
0 to 14    clk         430, 431  odd chains and 14 inverted
15         mgmt_clk    83        inverted
=========  ==========  ========  ==========

``scan_out`` is held low outside scan mode. The ``shift`` models give
the scan ports' timing against the clock pin. At SS, ``scan_in`` needs up to
51 ps of setup and 205 ps of hold, and ``scan_out`` follows the clock by
360 to 682 ps into 5 fF. At FF the figures are 5 ps, 135 ps and 190 to
387 ps. Chains 0 to 14 are timed against ``clk`` and chain 15 against
``mgmt_clk``. The top can time shift with these models, or flat with the
netlist, the SPEF and ``pendant_xc_shift.sdc``.

7. Memory Views
===============

The kit gives ``fakeregfile_128x64`` and ``fakeram7_64x256`` one typical
Liberty view each, and the block is timed with that view at SS, TT and FF.
Their cell delays take a 10% derate in place of the 5% of the standard
cells, and their data and address pins need 50 ps of hold at every corner.
No memory pin is a port of the block, so the top sees the memory paths only
through the block's own slack. Every figure that rests on a memory path is
therefore an estimate: the setup slack into the memories (at least 404 ps at SS)
and out of them (at least 536 ps), the memory clocks' place in the tree, and
152.4 mW of the block's power. The memories have no layout, and the
layout checks treat them as their abstracts.

8. Open Items
=============

The items that stay open at this layout are listed in the table below.

===================================  ============================================================
Item                                 Reason
===================================  ============================================================
DRC over the whole die               the deck runs on 68 of the die's 338 windows in each sign-off run, and the eight draws of run 0020 have reached 196 windows of this layout, all clean
memory timing and power              rest on the memories' typical-only views (section 7)
memory layout                        the memories are empty cells in the GDS, which the top's merge must accept or fill
hold inside the block                +5.5 ps at FF, to be confirmed in the top's flat timing (section 5)
control mutants 98, 104, 105, 108    they change no value that a consumer samples, so no test at the pins sees them (run 0005)
review-draw mutants 4 and 21         reasoned invisible at the pins (run 0011)
===================================  ============================================================

9. Earlier Releases
===================

Release 1.3 is a new layout, so every figure above differs from those of
releases 1.0 to 1.2 (runs 0013, 0016 and 0018), whose views stay
committed at tags ``v1.0``, ``v1.1`` (under ``eco/views/``) and ``v1.2``.
What changes for the chip top against release 1.2 is listed in the table
below.

=====================  ======================================================
View or figure         Release 1.3 against 1.2
=====================  ======================================================
Behaviour              a ``COMMIT`` with ``AT`` naming the next multiframe
                       that the block checks in the cycle of a relock word
                       at slot 56 to 63 of period 255 fails with ``PAST``,
                       which release 1.2 accepted and swapped one multiframe
                       late (Pendant-XC Interface Specification, section 4.3)
Outline and pins       unchanged, 2,171 pins on the same edges and layers
Abstract               new obstructions, from the new layout
Timing models          new values from the new layout, the same six models
SDCs                   the same budgets, written against the reference
                       registers of the new layout
Clock insertion        about 18 ps less on ``clk`` at SS (section 5)
Scan chains            the same lengths and polarities (section 6)
=====================  ======================================================

``ID`` reads 0x5058_0110 in releases 1.1, 1.2 and 1.3, so software cannot
tell them apart by their registers. It must treat bits 9 and 10 of
``ERROR`` as reserved on revision 0 (release 1.0).
