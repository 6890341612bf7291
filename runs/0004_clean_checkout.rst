.. ============================================================================
.. 0004_clean_checkout.rst : CI flow and placement from a clean clone
.. ============================================================================

==========================================
Run 0004: Placement from a Clean Checkout
==========================================

A fresh clone of commit 9ea5412 ran ``.ci/run`` with an empty ``HOME`` and no
``build`` link, then ``make place`` with 6 threads. It rebuilt every stage from
the committed files. The stage times are listed in the table below.

===============  ========  ======================================
Stage            Time s    Result
===============  ========  ======================================
synth            83        47,949 cells
floorplan        9         247.5 x 123.1 um core, 46.0%
pdn              46        grid connected, supply pins on M9
scan_replace     1         6,537 scan flip-flops
global_place     180       final overflow 0.194
scan_chains      2         16 chains, none across a domain
place            166       50,574 cells, 48.3%
===============  ========  ======================================

The CI part (model tests, the checks of the flow in three modes,
the floorplan check and its bad case, the sign-off subset with mutants and
the early run) passed in about 15 minutes. The early run gave:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 8 s
   PASS  exceptions   3 of 3 items passed, 67 s
   PASS  constrained  19 of 19 items passed, 68 s
   PASS  sdc          21 of 21 items passed, 69 s
   figures: timed_endpoints=31870 exceptions=11 excepted_endpoints=340

Placed timing at SS in ``func`` with ideal clocks is listed in the table
below, against run 0002.

============  ===========  ===========  =========================================
Group         Run 0002     Run 0004     Worst endpoint in run 0004
============  ===========  ===========  =========================================
clk           +224 ps      +172 ps      ``out_data[1009]``, EGR flip-flop to pin
mgmt_clk      +5,770 ps    +5,746 ps    ``reg_rdata[18]``
crossings     +746 ps      +762 ps      held write data into the core
============  ===========  ===========  =========================================

The worst core path is now an egress output: the EGR flip-flop drives its
pin buffer and the next scan input, with 265 ps of output slew, against the
500 ps output budget. Register-to-register paths have at least 214 ps of
slack. The picture ``placed_0004.png`` shows this placement.

Not checked: clock tree, hold, routing, and the port registers' clock
arrival, which the port budgets count from.

The flow's own static drop estimate (``make ir``, 132 s) on this placement,
at SS with 0.2 input activity and the macro currents of the plan (8.4 mA a
middle memory, 7.7 mA a connection macro), fed at the M9 supply pins:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 1.20e-02 V
   Percentage drop  : 1.71 %
   Net              : VSS
   Worstcase IR drop: 1.03e-02 V
   Percentage drop  : 1.47 %

This is an estimate without the workload's activity or routed parasitics,
not sign-off's ``ir`` check.
