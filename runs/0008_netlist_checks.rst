.. ============================================================================
.. 0008_netlist_checks.rst : equivalence and gate simulation on placement
.. ============================================================================

==========================================
Run 0008: Netlist Checks on the Placement
==========================================

The sign-off checks that compare netlists were run on the placed database
(``-D stage=place``, which points ``files.odb`` at ``build/flow/place.odb``), with
the synthesized netlist of the same RTL (commit f4b9aa3, unchanged since).

The first run failed all three:

.. code-block:: text

   FAIL  equiv   fail registers: 6537 of 6541 registers' next states differ
                 from the synthesised netlist
   FAIL  rtl     fail outputs: 16 of 1075 outputs differ from the RTL: scan_out[0] ...
   FAIL  gatesim fail final/test=core_reset: fails from seed1, seed2, seed3, ones:
                 BENCH FAIL cycle 70238 (core_reset): scan_out 0xfb72 with scan_mode low

The scan multiplexers and chains that the flow adds were being compared with
netlists that lack them. An ``[[inserted]]`` entry now names the scan ports and
holds ``scan_en`` and ``scan_mode`` low, so the netlists are compared in
functional mode. The gate simulation failed only in the check that
``scan_out`` is zero while ``scan_mode`` is low. The bench lowered ``scan_mode`` at
a rising edge of ``clk`` and sampled ``scan_out`` at that same edge, before the
netlist's output gate had followed. The RTL ties ``scan_out`` low, so the race
never showed there. The check now samples at the falling edge.

The results before and after are listed in the table below.

===========  =========================  =========================
Check        Before                     After (commit e87359f)
===========  =========================  =========================
equiv        4 of 6 items               6 of 6 items
rtl          4 of 6 items               6 of 6 items
gatesim      19 of 20 items             20 of 20 items
bench        not run                    14 of 14 items
===========  =========================  =========================

Gate simulation ran every bench run on the synthesized and the placed
netlist, from three random starts and from all ones, in 439 s. The RTL
comparison proved every register but three engine state bits that synthesis
recoded, which rest on random runs. These results are on the placed
netlist, not the final one, and must be repeated after routing.
