.. ============================================================================
.. design_review.rst : review findings against the plan and their cover
.. ============================================================================

==============================
Pendant-XC Design Review
==============================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the hazards of the
switch itself. A second reading of the plan and the statement of work added
cases 16 to 19. The change of the clock plan that schedules the memories
ahead of the registers and puts delay cells at the input ports (Implementation
Plan, 10.1 and 10.2) had a reading of its own, by the same method, which
added cases 20 to 23. Release 1.1, which flags missing frame and multiframe
strobes and gives the revision in ``ID`` (Interface Specification, 2.3 and
3.3), was worked through by the same method against the timebase rules, and
added cases 24 to 31. Each of these findings was corrected in the
Pendant-XC Implementation Plan or the Pendant-XC Interface Specification
before the RTL was written, or is marked open. Case 32 is a fault of the
release 1.1 RTL against the Interface Specification, section 4.3, mended in
release 1.2, and case 33 a fault of that mend against the same section,
mended in release 1.3.

1. Findings
===========

The findings are listed in the table below. Bench runs are named by their
``+test`` argument, and flow runs by their record under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A chain step searches after its output word is written, finds the
       connection it has just moved and moves it back. With c1 (1, 2) to
       (1, 0) on middle 0 and c2 (1, 1) to (0, 3) on middle 1, CONNECT (0, 1)
       to (0, 0) loses c1.
     - serious
     - The search of each step is made before the exchange of its output
       word is written (Implementation Plan, 5.1).
     - model tests ``test_r1_case`` and the random fills in
       ``tests/test_engine.py``; bench runs ``r1_chain``, ``workload``
   * - 2
     - The active connection macro is read by the data path in every cycle,
       so a LOOKUP or register read of it misroutes a slot or never gets a
       cycle.
     - serious
     - Active words are captured from the data path's read stream. Only the
       standby macro is written.
     - bench run ``lookup_active``
   * - 3
     - The standby macro is busy for about 128 cycles after a swap. A
       command or raw access issued at the first poll corrupts the overlap or
       the copy.
     - serious
     - ``PENDING`` holds from COMMIT to the last copy write, and the standby
       is closed to commands and raw accesses until then.
     - bench run ``after_swap``
   * - 4
     - Idle middles keep a stale ``in_sel`` of 0, so a check of word s alone
       refuses every CONNECT from lane 0.
     - minor
     - The input check uses the busy set from the search.
     - bench run ``refused``; model tests
   * - 5
     - The pipeline table gave the wrong page for the read.
     - minor
     - Frame n is written into page n mod 2 and read from it during the
       next period.
     - bench runs ``workload``, ``random`` (every egress word checked)
   * - 6
     - ``reg_rdata`` could lag ``reg_ack`` by one management cycle.
     - minor
     - Both are loaded at one edge.
     - every bench run samples ``reg_rdata`` at the first edge with
       ``reg_ack`` high
   * - 7
     - The platform's regfile model is single-port with OR-ed writes, and
       the 64x256 macro has an empty stub.
     - minor
     - The project's own models to the Liberty pins, ``wmask_in`` tied high.
     - every bench run; gate simulation with those models
   * - 8
     - A core reset after the acknowledge, with ``reg_req`` still high,
       repeats the request and can tear ``reg_rdata``.
     - serious
     - The management side drops its request once it sees the acknowledge,
       holds ``reg_ack`` itself, and the core's read-data register has no
       reset.
     - bench run ``core_reset``
   * - 9
     - A core reset while a gated register block is stopped leaves it
       unreset, and ``reg_ack`` is unknown at power-up.
     - serious
     - Every gate enable includes the synchronized reset and any pending
       handshake.
     - bench run ``core_reset``; four-state simulation (``make four-state``)
   * - 10
     - A COMMIT just before the multiframe boundary writes slots with the
       old ``in_sel`` and reads them with the new ``rd_addr``.
     - serious
     - One swap decision per multiframe, 8 cycles ahead of the boundary, and
       everything else follows from it.
     - bench run ``commit_window``
   * - 11
     - Two timing references disagree when strobes are early, late or
       missing.
     - serious
     - One timebase with stated lock and relock counts, egress idle while
       unlocked or relocking.
     - bench run ``strobes``
   * - 12
     - The floorplan regions did not fit the core width.
     - serious
     - Region widths derived from the synthesized area and channel pin
       counts, every third M7 track reserved, aspect ratio free within 1.8 to
       2.2.
     - runs 0002 and 0004; the floorplan check in CI, and on the routed
       wires, patches and hand-off abstract in run 0010
   * - 13
     - Sign-off adds macro power to the views' own clock-pin energy.
     - serious
     - The stated figures stay as added power, and the grid is sized for
       about 8.4 mA per middle memory and 7.7 mA per connection macro.
     - flow estimate in run 0004 (1.71%); sign-off power and static drop on
       the routed layout in runs 0009 and 0010
   * - 14
     - The middle band is narrowest where both connection macros share a
       column.
     - minor
     - CM_A and CM_B stand in different columns.
     - global route with no overflow and its congestion map in runs 0007
       and 0010
   * - 15
     - RD to EGR and XI to TS are longer than first budgeted.
     - minor
     - Budgets corrected, both within 1 ns by estimate.
     - placed timing at SS in runs 0002 and 0004 (ideal clocks); routed
       timing and the Pendant-XC Bus Plan's distances and repeater counts in
       run 0010
   * - 16
     - Two slices that receive COMMIT one cycle either side of the decision
       swap 16,384 cycles apart, so the halves of a 128-bit word come from
       different maps.
     - serious
     - ``MULTIFRAME`` is readable, and COMMIT can name the multiframe of the
       swap, refused as ``PAST`` once its decision point has passed.
     - bench run ``commit_window``
   * - 17
     - After a management reset, a new access takes the acknowledge of an
       access that the core had already started, and is lost.
     - serious
     - The core copies the fields at acceptance, and completes an access
       whose request fell without an acknowledge.
     - bench run ``mgmt_reset``
   * - 18
     - Asynchronous reset assertion reaches synchronous-reset registers
       untimed, so a request can be forwarded with half-reset fields.
     - serious
     - Each synchronized reset passes two further plain flip-flops, which
       drive every functional reset and gate enable.
     - bench runs ``core_reset``, ``mgmt_reset``; timed as ordinary paths
   * - 19
     - A relock during the page copy leaves the standby page partly old.
     - serious
     - The copy restarts at the next word 0, and ``PENDING`` holds until 64
       words are copied in one unbroken period.
     - bench run ``strobes``
   * - 20
     - A lane input whose ingress register sits 30 ps after the mean at FF
       needs about 62 ps of hold delay, and even one at the mean needs 31 ps,
       where the delay cell at the port gives 28 ps.
     - serious
     - The plan states the need by window position, and hold repair adds a
       further delay cell where the port cell falls short.
     - hold by class at FF in run 0012; sign-off hold at SS and FF
   * - 21
     - The read paths' hold bound compared the memory clock-to-output with
       the offset alone, while sign-off also checks hold at SS, where the
       offset is larger, and the capture may sit on a gated branch.
     - minor
     - The plan gives the full inequality with the views' 218 ps, the
       uncertainty, hold time and branch spread, and bounds the offset.
     - memory clock offsets in run 0012; sign-off hold at SS and FF
   * - 22
     - A chain link between two gated runs can see the spread of both
       branches, up to twice that of one crossing.
     - minor
     - Such links are hold-repaired like any path; the plan says so.
     - scan-input hold cells counted by class in run 0012; ``scan-shift-final``
   * - 23
     - The plan counted 36 memory clock pins where 16 middle memories and
       two connection macros have 34.
     - minor
     - Corrected to 34.
     - Implementation Plan, 10.1
   * - 24
     - While unlocked the count rests at slot 0 of period 0, so a judge that
       ignores the lock flags every word before the lock. The lock word
       itself has no earlier place to be judged against.
     - serious
     - Neither flag is set while unlocked, and the lock word is not judged.
       The first word judged is the one after it.
     - bench run ``missing_strobes`` (strobes missing and irregular while
       unlocked and after a core reset, first frame strobe after the lock
       missing)
   * - 25
     - A frame strobe that moves leaves its old place empty while the relock
       is pending. Judged at the candidate's place instead, the move would
       pass unflagged, and a candidate that never repeats would leave no
       trace.
     - serious
     - The expected place stays at slot 0 of the running count until the
       relock, so a moved strobe sets ``FS_MISSING`` at its old place,
       unless that word also has a frame strobe, and ``RELOCKED`` at the
       relock.
     - bench runs ``missing_strobes`` (moved 20 late and 10 early for good,
       late once, early once with the old place kept), ``strobes``
   * - 26
     - The relock word is numbered slot 0 of the next period only as it
       arrives. When that period is period 0, the relock word is an expected
       place of the multiframe strobe that the old count never showed.
     - minor
     - The relock word carries the frame strobe and, at period 0, is judged
       for ``in_mfs``. From the relock word on, the places follow the new
       count.
     - bench runs ``missing_strobes`` (relock onto period 0 gives
       ``FS_MISSING``, ``MFS_MISSING`` and ``RELOCKED``), ``strobes``
   * - 27
     - A multiframe strobe that moves to another period leaves period 0 of
       the running count empty for 256 periods before the count realigns.
     - minor
     - The expected place stays at period 0 of the running count while a
       multiframe candidate is pending, and follows the realigned count
       from the realigned word on.
     - bench runs ``missing_strobes`` (candidate at period 200, old and new
       period 0 checked), ``strobes``
   * - 28
     - ``in_mfs`` is read only with ``in_fs``, so at slot 0 of period 0 with
       ``in_fs`` low it is unclear whether the multiframe strobe is missing.
     - minor
     - The two flags are judged independently. ``in_mfs`` without ``in_fs``
       sets ``FS_MISSING`` only, and both strobes low set both flags.
     - bench run ``missing_strobes``
   * - 29
     - A clear written while a missing strobe sets the same flag loses the
       event, and software never sees it.
     - serious
     - A new event wins over a clear in the same cycle, and the flag stays
       set.
     - bench run ``missing_clear`` (clear and read requested at every cycle
       offset from 12 before to 8 after the word)
   * - 30
     - Benches and drivers that move the strobes on purpose to relock read
       ``RELOCKED`` alone in revision 0.
     - minor
     - The timebase model of the testbench predicts both new flags, and
       every ``ERROR`` read is compared with it, including the relocks made
       on purpose.
     - bench runs ``strobes``, ``commit_window``, ``lookup_active``; every
       other run reads the new flags clear
   * - 31
     - Software cannot tell a revision 0 slice, where bits 9 and 10 of
       ``ERROR`` are reserved, from one that flags missing strobes.
     - minor
     - ``ID`` bits 15:8 give the revision, and revision 1 reads 0x5058_0110.
     - every bench run reads ``ID`` after reset; bench run
       ``missing_strobes``
   * - 32
     - A relock word at slot 55 of period 255 skips the decision point, but
       the decision is decoded from the count of the word one station after
       ING, which still reads slot 54 in the relock cycle, so the block
       swaps a multiframe early.
     - serious
     - The decision point is not decoded in a relock cycle, so it follows
       the new count.
     - bench run ``strobes`` (relock words at slots 54, 55 and 56 of period
       255, ``MULTIFRAME`` and the switched page checked in every frame of
       two multiframes); hand mutant ``decision_at_relock``, caught by that
       run (run 0020)
   * - 33
     - A ``COMMIT`` with ``AT`` naming the next multiframe, checked in the
       cycle of a relock word at slot 56 to 63 of period 255, comes after
       the decision point of that multiframe, but the lateness flag that
       the check reads is cleared in every relock cycle, so the ``COMMIT``
       is accepted instead of failing with ``PAST`` and swaps at the next
       decision point.
     - serious
     - In a relock cycle the lateness flag is cleared only for a relock
       word at slot 55 or earlier, which skips the decision point. For a
       later relock word it stays high, so the ``COMMIT`` fails with
       ``PAST``.
     - bench run ``commit_window`` (32 ``COMMIT`` trials with ``AT``, each
       issued in one of the four cycles from the one at which a relock
       word at slot 56 to 63 of period 255 reaches the pins, each required
       to fail with ``PAST``, with ``PENDING`` low and ``MULTIFRAME``
       unchanged); hand mutants ``late_every_relock`` and
       ``late_boundary_high``, caught by that run (run 0020)
