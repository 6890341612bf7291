.. ============================================================================
.. 0005_mutant_survivors.rst : better tests for surviving mutants
.. ============================================================================

======================================
Run 0005: Mutant Survivors
======================================

Run 0003 left nine survivors of the default draw (26 of 30 and 15 of 20
caught). Each was traced to the behaviour at the pins that it changes, and
the bench got a check for that behaviour from the Pendant-XC Interface
Specification:

* the reset bypass in scan mode (section 6.2): with ``scan_mode`` high the first
  switchable frame after ``rst_n`` rises starts 69 cycles after it instead of
  71, and a request raised at the release of ``mgmt_rst_n`` is acknowledged 20
  ns sooner (run ``core_reset``),
* idle frames while a relock is pending, under a map that reads every middle
  on every lane (section 1.3, run ``lookup_active``),
* a CONNECT on a damaged page (section 5.2): ``BUSY`` falls within 6,600 cycles
  and moves reads 127 (run ``r1_chain``),
* ``COMMIT`` with ``AT`` naming 1 + 2^k for k = 2 to 14, which must not swap at
  multiframe 1 (run ``commit_window``).

The results of ``signoff run --only lock,design,bench,mutants,coverage`` on
commit aaf3e37 are listed in the table below, against run 0003.

===============================  =============  =============
Figure                           Run 0003       Run 0005
===============================  =============  =============
Mutants caught, all modules      26 of 30       30 of 30
Mutants caught, control logic    15 of 20       16 of 20
Line coverage                    99.0%          99.0%
Branch coverage                  98.1%          98.4%
RTL simulation, ten runs         4.5 s          6.7 s
===============================  =============  =============

Four control mutants survive:

.. code-block:: text

   survivor 98 (control): rtl/pxc_cm_memory.sv:25: u_connection_hub.u_cm_a.enable_pin stuck at 1
   survivor 104 (control): rtl/pxc_cm_memory.sv:42: ... write_pin stuck at 0 in '!write_pin'
   survivor 105 (control): rtl/pxc_cm_memory.sv:41: u_connection_hub.u_cm_b.read_valid stuck at 1
   survivor 108 (control): rtl/pxc_engine.sv:641: 'state == STATE_LOAD' stuck at 1

The first three make a connection macro read, or its output station load, in
cycles that nothing samples. Every consumer of a station takes it one edge
after the load that follows its own read, and the macro keeps ``rd_out``
through writes and while ``ce_in`` is low, so the station reloads the same
value. The fourth reloads the engine's field registers on every edge, but
each is used only in the cycle after the load, before the word changes. A
source copy of that mutant passed all ten runs and 48 seeds of the random
run. No test at the pins can catch these four. They stay listed in
``signoff/pending``, and the sign-off command's proof reports them as not
equivalent because it compares the macros' input pins.
