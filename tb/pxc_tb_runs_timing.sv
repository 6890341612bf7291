// ============================================================================
// pxc_tb_runs_timing.sv : strobes and missing strobe runs
// ============================================================================

`timescale 1ns/1ps

module pxc_tb_runs_timing;

  import pxc_tb_pkg::*;
  import pxc_tb_page_pkg::*;

  initial begin
    wait (pxc_tb.started);
    case (run_name)
      "strobes":         begin pxc_tb.claim(760_000); strobes(); relock_decision(); pxc_tb.finish_run(); end
      "missing_strobes": begin pxc_tb.claim(200_000); missing_strobes();            pxc_tb.finish_run(); end
      "missing_clear":   begin pxc_tb.claim(120_000); missing_clear();              pxc_tb.finish_run(); end
      default: ;
    endcase
  end

  // LOCKED, BUSY and RELOCKING
  localparam logic [31:0] LOCK_BITS = 32'h0000_0013;

  // Start of the next frame, at least a frame ahead
  function automatic longint next_start();
    return pxc_tb.lanes.predict_cycle(pxc_tb.lanes.multiframe, pxc_tb.lanes.period + 2, 0);
  endfunction

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    pxc_tb.port.status(value);
    expect_equal({"STATUS ", what}, value & mask, expected & mask);
  endtask

  // MULTIFRAME bits 15:0 against the model, read away from any boundary
  task automatic check_multiframe(input string what);
    logic [31:0] value;
    int          earlier = pxc_tb.lanes.multiframe;
    pxc_tb.port.read(ADDR_MULTIFRAME, value);
    if (int'(value[15:0]) != earlier && int'(value[15:0]) != pxc_tb.lanes.multiframe) begin
      fail($sformatf("MULTIFRAME count %0d %s, model %0d", value[15:0], what, pxc_tb.lanes.multiframe));
    end
  endtask

  // A STATUS poll raised at cycle start and acknowledged before limit must
  // still see PENDING, with ACTIVE already changed
  task automatic pending_poll(input longint start, input longint limit, input string what);
    logic [31:0] value;
    pxc_tb.align_request(start);
    pxc_tb.port.status(value);
    if (pxc_tb.port.ack_cycle >= limit) fail({"bench: STATUS poll came too late after ", what});
    if (!value[STATUS_PENDING]) fail({"PENDING low too soon after ", what});
    expect_equal({"STATUS.ACTIVE soon after ", what}, 32'(value[STATUS_ACTIVE]), 32'(!pxc_tb.active_bit));
  endtask

  task automatic strobes();
    logic [31:0]    value;
    connection_page map = new();
    connection_page edited;
    int             in_slots [3]  = '{3, 30, 44};
    int             out_slots [3] = '{8, 31, 60};
    int             low;
    int             high;
    int             swap_mf;
    int             polls;
    longint         e;
    longint         first_candidate;
    longint         last_candidate;
    longint         boundary;
    longint         relock_word;

    // Traffic with no strobe after reset, then frame strobes alone
    pxc_tb.lanes.wait_cycles(300);
    check_status(32'h0, LOCK_BITS, "before any strobe");
    pxc_tb.port.check(ADDR_MULTIFRAME, 32'h0, "MULTIFRAME while unlocked");
    pxc_tb.lanes.frame_phase = now_cycle % SLOTS;
    pxc_tb.lanes.lock_cycle = -1;
    pxc_tb.lanes.strobes_on = 1'b1;
    pxc_tb.lanes.wait_cycles(300);
    check_status(32'h0, LOCK_BITS, "with in_fs alone");

    // Map committed before the lock
    if (!build_block(map, in_slots, out_slots, 3)) fail("bench model could not build the map");
    pxc_tb.load_standby(map);
    pxc_tb.commit(low, high);
    pxc_tb.lock_soon();
    check_status(32'h1, LOCK_BITS, "after the lock");
    check_multiframe("after the lock");

    // Early, late and missing frame strobes change nothing
    e = next_start();
    pxc_tb.lanes.force_strobes(e - 10, 1'b1, 1'b0);
    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
    e = next_start();
    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
    pxc_tb.lanes.force_strobes(e + 10, 1'b1, 1'b0);
    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
    e = next_start();
    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
    if (pxc_tb.lanes.relocks != 0) fail("bench: model relocked on a single strobe");
    pxc_tb.port.expect_errors(32'h0, "single early, late and missing strobes");

    // A new candidate every 50 cycles keeps a relock pending
    first_candidate = next_start() + 7;
    last_candidate = first_candidate + 50 * 30;
    for (longint x = first_candidate; x <= last_candidate; x += 50) pxc_tb.lanes.force_strobes(x, 1'b1, 1'b0);
    for (e = first_candidate - 7; e <= last_candidate; e += SLOTS) pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
    pxc_tb.lanes.wait_until(first_candidate + 1);
    polls = 0;
    while (now_cycle < last_candidate - 200) begin
      pxc_tb.port.status(value);
      if (pxc_tb.port.ack_cycle < last_candidate) begin
        polls++;
        expect_equal("STATUS while a relock is pending", value & LOCK_BITS, 32'h11);
      end
    end
    if (polls == 0) fail("no STATUS poll fell inside the pending relock");
    pxc_tb.lanes.wait_until(last_candidate + 3 * SLOTS);
    check_status(32'h1, LOCK_BITS, "after the candidates");
    pxc_tb.port.expect_errors(32'h0, "candidates that never repeated");

    // Strobes move 20 cycles late for good: a relock
    e = next_start();
    pxc_tb.lanes.wait_until(e - SLOTS + 4);
    pxc_tb.lanes.frame_phase = pxc_tb.lanes.floor_mod(pxc_tb.lanes.frame_phase + 20, SLOTS);
    pxc_tb.lanes.wait_until(e + 20 + 3 * SLOTS);
    if (pxc_tb.lanes.relocks != 1) fail("bench: model did not relock");
    pxc_tb.port.expect_errors(32'h1 << ERR_RELOCKED, "frame relock");
    check_status(32'h1, LOCK_BITS, "after the relock");
    check_multiframe("after the relock");

    // Swap of the map at multiframe 1, with PENDING and ACTIVE seen inside
    // the overlap period
    pending_poll(pxc_tb.lanes.decision_cycle(high) + SLOTS, pxc_tb.lanes.decision_cycle(high) + 2 * SLOTS,
                 "the swap");
    pxc_tb.wait_swap(low, high, swap_mf);
    pxc_tb.confirm_swap(swap_mf);

    // in_mfs missing at multiframe 2: the count goes on
    pxc_tb.lanes.force_strobes(pxc_tb.lanes.predict_cycle(2, 0, 0), 1'b1, 1'b0);
    pxc_tb.lanes.wait_until(pxc_tb.lanes.predict_cycle(2, 1, 0));
    check_multiframe("after a missing in_mfs");
    expect_equal("model multiframe", 32'(pxc_tb.lanes.multiframe), 32'd2);

    // in_mfs moved to period 100: the multiframe relocks one multiframe later
    pxc_tb.lanes.force_strobes(pxc_tb.lanes.predict_cycle(2, 100, 0), 1'b1, 1'b1);
    pxc_tb.lanes.force_strobes(pxc_tb.lanes.predict_cycle(3, 0, 0), 1'b1, 1'b0);
    pxc_tb.lanes.force_strobes(pxc_tb.lanes.predict_cycle(3, 100, 0), 1'b1, 1'b1);
    pxc_tb.lanes.wait_until(pxc_tb.lanes.predict_cycle(3, 50, 0));
    check_multiframe("while a multiframe candidate waits");
    pxc_tb.lanes.wait_until(pxc_tb.lanes.predict_cycle(3, 100, 0) + 2 * SLOTS);
    if (pxc_tb.lanes.mf_relocks != 1) fail("bench: model did not relock the multiframe");
    expect_equal("model multiframe after the multiframe relock", 32'(pxc_tb.lanes.multiframe), 32'd4);
    check_multiframe("after the multiframe relock");
    pxc_tb.port.expect_errors(32'h1 << ERR_RELOCKED, "multiframe relock");

    // Every word of the next page differs in its reserved bits, so a copy
    // left incomplete shows in a raw read
    edited = pxc_tb.standby_page.clone();
    for (int t = 0; t < SLOTS; t++) edited.words[t][255:240] = 16'hA500 + 16'(t);
    edited.disconnect(0, out_slots[1]);
    pxc_tb.load_standby(edited);
    pxc_tb.commit(low, high);
    if (low != high) fail("bench: the COMMIT came too close to a decision point");

    // Relock at slot 30 of the copy period, from a candidate at slot 30 of
    // period 0. The copy writes follow the read-ahead of the data path, so
    // a relock late in the period could come after the last of them. Word 0
    // of the relock word's own period was read ahead before the relock, so
    // the restarted copy takes the period after it. The bound allows a
    // read-ahead of up to twice LEAD.
    boundary = pxc_tb.lanes.predict_cycle(high, 0, 0);
    relock_word = boundary + SLOTS + 30;
    pxc_tb.lanes.wait_until(boundary + 4);
    pxc_tb.lanes.frame_phase = pxc_tb.lanes.floor_mod(boundary + 30, SLOTS);
    pending_poll(relock_word + SLOTS - 4, relock_word + 2 * SLOTS - 2 * LEAD, "a relock during the copy");
    do pxc_tb.port.status(value); while (value[STATUS_PENDING] && now_cycle < relock_word + 20 * SLOTS);
    if (value[STATUS_PENDING]) fail("PENDING never fell after a relock during the copy");
    if (pxc_tb.port.ack_cycle < relock_word + 2 * SLOTS - 2 * LEAD) begin
      fail($sformatf("PENDING fell by %0d cycles after the relock word, before an unbroken copy could follow it",
                     pxc_tb.port.ack_cycle - relock_word));
    end
    if (pxc_tb.lanes.relocks != 2) fail("bench: model did not relock during the copy");
    pxc_tb.active_bit = !pxc_tb.active_bit;
    pxc_tb.port.status(value);
    expect_equal("STATUS.ACTIVE after the swap", 32'(value[STATUS_ACTIVE]), 32'(pxc_tb.active_bit));
    pxc_tb.port.read(ADDR_MULTIFRAME, value);
    expect_equal("MULTIFRAME swap field", 32'(value[31:16]), 32'(high));
    pxc_tb.last_swap = high;
    pxc_tb.active_page.copy_from(pxc_tb.standby_page);
    pxc_tb.port.expect_errors(32'h1 << ERR_RELOCKED, "relock during the copy");
    pxc_tb.confirm_swap(high);
    pxc_tb.compare_page(PAGE_STANDBY, edited, "copy restarted by a relock", 1'b1);

    // A multiframe candidate at period 50 that never repeats, with the
    // regular in_mfs missing too: it is dropped and nothing moves
    begin
      int mf = pxc_tb.lanes.multiframe + 1;
      pxc_tb.lanes.force_strobes(pxc_tb.lanes.predict_cycle(mf, 50, 0), 1'b1, 1'b1);
      pxc_tb.lanes.force_strobes(pxc_tb.lanes.predict_cycle(mf + 1, 0, 0), 1'b1, 1'b0);
      pxc_tb.lanes.wait_until(pxc_tb.lanes.predict_cycle(mf + 1, 60, 0));
      if (pxc_tb.lanes.mf_relocks != 1) fail("bench: model relocked on a multiframe candidate that never repeated");
      check_multiframe("after a dropped multiframe candidate");
      pxc_tb.port.expect_errors(32'h0, "dropped multiframe candidate");

      // Multiframe candidates at periods 70 and 120, the second replacing
      // the first
      pxc_tb.lanes.force_strobes(pxc_tb.lanes.predict_cycle(mf + 1, 70, 0), 1'b1, 1'b1);
      pxc_tb.lanes.force_strobes(pxc_tb.lanes.predict_cycle(mf + 1, 120, 0), 1'b1, 1'b1);

      // Strobes move 20 cycles late at period 160: a frame relock with the
      // multiframe candidate pending
      e = pxc_tb.lanes.predict_cycle(mf + 1, 160, 0);
      pxc_tb.lanes.wait_until(e - SLOTS + 4);
      pxc_tb.lanes.frame_phase = pxc_tb.lanes.floor_mod(pxc_tb.lanes.frame_phase + 20, SLOTS);
      pxc_tb.lanes.wait_until(e + 20 + 3 * SLOTS);
      if (pxc_tb.lanes.relocks != 3) fail("bench: model did not relock with a multiframe candidate pending");
      if (!pxc_tb.lanes.mf_candidate) fail("bench: model dropped the multiframe candidate at a frame relock");
      check_multiframe("after a frame relock with a multiframe candidate pending");
      pxc_tb.port.expect_errors(32'h1 << ERR_RELOCKED, "frame relock with a multiframe candidate pending");

      // A frame relock whose word becomes period 0 of the next multiframe
      e = pxc_tb.lanes.predict_cycle(mf + 1, PERIODS - 2, 30);
      pxc_tb.lanes.wait_until(e - 50);
      pxc_tb.lanes.frame_phase = pxc_tb.lanes.floor_mod(e, SLOTS);
      pxc_tb.lanes.wait_until(e + 3 * SLOTS);
      if (pxc_tb.lanes.relocks != 4) fail("bench: model did not relock onto period 0");
      expect_equal("model multiframe after a relock onto period 0", 32'(pxc_tb.lanes.multiframe), 32'(mf + 2));
      check_multiframe("after a relock onto period 0");
      pxc_tb.port.expect_errors(32'h1 << ERR_RELOCKED, "relock onto period 0");

      // in_mfs 256 periods after the candidate at period 120, counting both
      // relock words: the multiframe realigns
      e = pxc_tb.lanes.predict_cycle(mf + 2, 120, 0);
      pxc_tb.lanes.force_strobes(e, 1'b1, 1'b1);
      pxc_tb.lanes.wait_until(e + 2 * SLOTS);
      if (pxc_tb.lanes.mf_relocks != 2) fail("bench: model did not realign on the replacing multiframe candidate");
      expect_equal("model multiframe after a realignment across relocks", 32'(pxc_tb.lanes.multiframe), 32'(mf + 3));
      check_multiframe("after a replacing candidate repeated across two frame relocks");
      pxc_tb.port.expect_errors(32'h1 << ERR_RELOCKED, "replacing multiframe candidate repeated across frame relocks");

      // A candidate at period 20 that the regular in_mfs drops. in_mfs 256
      // periods after it is a new candidate, and nothing moves.
      pxc_tb.lanes.force_strobes(pxc_tb.lanes.predict_cycle(mf + 3, 20, 0), 1'b1, 1'b1);
      e = pxc_tb.lanes.predict_cycle(mf + 4, 20, 0);
      pxc_tb.lanes.force_strobes(e, 1'b1, 1'b1);
      pxc_tb.lanes.wait_until(e + 4 * SLOTS);
      if (pxc_tb.lanes.mf_relocks != 2 || !pxc_tb.lanes.mf_candidate) begin
        fail("bench: model did not take in_mfs after a dropped candidate as a new candidate");
      end
      check_multiframe("after in_mfs 256 periods after a dropped candidate");
      pxc_tb.port.expect_errors(32'h0, "in_mfs 256 periods after a dropped multiframe candidate");
    end
  endtask

  // ==========================================================================
  // missing_strobes
  // ==========================================================================

  localparam logic [31:0] FS_FLAG  = 32'h1 << ERR_FS_MISSING;
  localparam logic [31:0] MFS_FLAG = 32'h1 << ERR_MFS_MISSING;
  localparam logic [31:0] RELOCK   = 32'h1 << ERR_RELOCKED;

  // Strobes move by shift cycles for good, from the next frame on
  task automatic move_strobes(input int shift);
    longint e = next_start();
    pxc_tb.lanes.wait_until(e - SLOTS + 4);
    pxc_tb.lanes.frame_phase = pxc_tb.lanes.floor_mod(pxc_tb.lanes.frame_phase + shift, SLOTS);
    pxc_tb.lanes.wait_until(e + SLOTS + 3 * SLOTS);
  endtask

  task automatic expect_relocks(input int count, input string what);
    if (pxc_tb.lanes.relocks != count) begin
      fail($sformatf("bench: model made %0d frame relocks %s, not %0d", pxc_tb.lanes.relocks, what, count));
    end
  endtask

  task automatic missing_strobes();
    logic [31:0] value;
    longint      e;
    longint      start;
    int          mf;

    // Revision 1
    pxc_tb.port.read(ADDR_ID, value);
    expect_equal("ID", value, 32'h5058_0110);
    expect_equal("ID revision", 32'(value[15:8]), 32'(REVISION));

    // Unlocked: no strobes, in_fs alone, in_mfs alone
    pxc_tb.lanes.wait_cycles(3 * SLOTS);
    start = now_cycle + 20;
    for (int k = 0; k < 6; k++) pxc_tb.lanes.force_strobes(start + 37 * k, 1'b1, 1'b0);
    pxc_tb.lanes.force_strobes(start + 250, 1'b0, 1'b1);
    pxc_tb.lanes.force_strobes(start + 314, 1'b0, 1'b1);
    pxc_tb.lanes.wait_until(start + 6 * SLOTS);
    pxc_tb.lanes.frame_phase = now_cycle % SLOTS;
    pxc_tb.lanes.lock_cycle = -1;
    pxc_tb.lanes.strobes_on = 1'b1;
    pxc_tb.lanes.wait_cycles(5 * SLOTS);
    check_status(32'h0, LOCK_BITS, "with the strobes missing while unlocked");
    pxc_tb.port.expect_all_errors(32'h0, "strobes missing while unlocked");

    // Lock, with the first expected frame strobe after it missing
    pxc_tb.lock_soon();
    e = pxc_tb.lanes.lock_cycle + SLOTS;
    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
    pxc_tb.lanes.wait_until(e + 2 * SLOTS);
    pxc_tb.port.expect_all_errors(FS_FLAG, "first frame strobe after the lock missing");
    pxc_tb.port.expect_all_errors(32'h0, "regular strobes after the lock");

    // Frame strobe dropped once
    e = next_start();
    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
    pxc_tb.port.expect_all_errors(FS_FLAG, "frame strobe dropped once");
    check_status(32'h1, LOCK_BITS, "after a dropped frame strobe");

    // Frame strobe 10 cycles late once: flagged at its old place, and the
    // candidate is dropped by the next regular strobe
    e = next_start();
    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
    pxc_tb.lanes.force_strobes(e + 10, 1'b1, 1'b0);
    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
    pxc_tb.port.expect_all_errors(FS_FLAG, "frame strobe late once");

    // Frame strobe 10 cycles early once, with the old place kept
    e = next_start();
    pxc_tb.lanes.force_strobes(e - 10, 1'b1, 1'b0);
    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
    pxc_tb.port.expect_all_errors(32'h0, "extra frame strobe with the old place kept");

    // Relock pending through a missing candidate repeat and a missing old place
    e = next_start();
    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
    pxc_tb.lanes.force_strobes(e + 10, 1'b1, 1'b0);
    pxc_tb.lanes.force_strobes(e + SLOTS, 1'b0, 1'b0);
    pxc_tb.lanes.force_strobes(e + SLOTS + 10, 1'b0, 1'b0);
    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
    pxc_tb.port.expect_all_errors(FS_FLAG, "frame strobe candidate with no repeat");
    expect_relocks(0, "before the strobes move");

    // Strobes late by 20 and then early by 10 for good: relocks
    move_strobes(20);
    expect_relocks(1, "after strobes 20 cycles late");
    pxc_tb.port.expect_all_errors(FS_FLAG | RELOCK, "strobes 20 cycles late");
    move_strobes(-10);
    expect_relocks(2, "after strobes 10 cycles early");
    pxc_tb.port.expect_all_errors(FS_FLAG | RELOCK, "strobes 10 cycles early");
    pxc_tb.lanes.wait_cycles(4 * SLOTS);
    pxc_tb.port.expect_all_errors(32'h0, "regular strobes at the new place");
    check_status(32'h1, LOCK_BITS, "after two relocks");

    // No strobe for four periods: still locked
    e = next_start();
    pxc_tb.lanes.strobes_on = 1'b0;
    pxc_tb.lanes.wait_until(e + 4 * SLOTS - 4);
    pxc_tb.lanes.strobes_on = 1'b1;
    pxc_tb.lanes.wait_until(e + 6 * SLOTS);
    check_status(32'h1, LOCK_BITS, "after four periods with no strobe");
    pxc_tb.port.expect_all_errors(FS_FLAG, "four periods with no strobe");
    check_multiframe("after four periods with no strobe");

    // Multiframe strobe dropped once
    mf = pxc_tb.lanes.multiframe + 1;
    e = pxc_tb.lanes.predict_cycle(mf, 0, 0);
    pxc_tb.lanes.force_strobes(e, 1'b1, 1'b0);
    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
    pxc_tb.port.expect_all_errors(MFS_FLAG, "multiframe strobe dropped once");
    check_multiframe("after a dropped multiframe strobe");

    // in_mfs without in_fs at period 0, then both missing there
    e = pxc_tb.lanes.predict_cycle(mf + 1, 0, 0);
    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b1);
    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
    pxc_tb.port.expect_all_errors(FS_FLAG, "in_mfs without in_fs at period 0");
    e = pxc_tb.lanes.predict_cycle(mf + 2, 0, 0);
    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
    pxc_tb.port.expect_all_errors(FS_FLAG | MFS_FLAG, "both strobes missing at period 0");
    expect_equal("model multiframe after missing strobes", 32'(pxc_tb.lanes.multiframe), 32'(mf + 2));

    // Multiframe candidate at period 200: the old period 0 stays the
    // expected place until the count realigns
    pxc_tb.lanes.force_strobes(pxc_tb.lanes.predict_cycle(mf + 2, 200, 0), 1'b1, 1'b1);
    e = pxc_tb.lanes.predict_cycle(mf + 3, 0, 0);
    pxc_tb.lanes.force_strobes(e, 1'b1, 1'b0);
    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
    pxc_tb.port.expect_all_errors(MFS_FLAG, "multiframe strobe moved to period 200");
    e = pxc_tb.lanes.predict_cycle(mf + 3, 200, 0);
    pxc_tb.lanes.force_strobes(e, 1'b1, 1'b1);
    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
    if (pxc_tb.lanes.mf_relocks != 1) fail("bench: model did not realign the multiframe");
    pxc_tb.port.expect_all_errors(RELOCK, "multiframe realigned at period 200");

    // The old period 0 passes with no strobe, and the new one has it
    pxc_tb.lanes.wait_until(pxc_tb.lanes.predict_cycle(mf + 4, 60, 0));
    pxc_tb.port.expect_all_errors(32'h0, "old period 0 after the realignment");
    pxc_tb.lanes.wait_until(pxc_tb.lanes.predict_cycle(mf + 5, 2, 0));
    pxc_tb.port.expect_all_errors(32'h0, "period 0 of the realigned count");
    check_multiframe("after the multiframe realignment");

    // Relock onto period 0: the relock word has no in_mfs
    e = pxc_tb.lanes.predict_cycle(mf + 5, PERIODS - 2, 30);
    pxc_tb.lanes.wait_until(e - 50);
    pxc_tb.lanes.frame_phase = pxc_tb.lanes.floor_mod(e, SLOTS);
    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
    expect_relocks(3, "onto period 0");
    expect_equal("model multiframe after a relock onto period 0", 32'(pxc_tb.lanes.multiframe), 32'(mf + 6));
    pxc_tb.port.expect_all_errors(FS_FLAG | MFS_FLAG | RELOCK, "relock onto period 0");
    check_multiframe("after a relock onto period 0");

    // Flags cleared by a core reset, and none while unlocked after it
    e = next_start();
    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
    pxc_tb.lanes.wait_until(e + 2 * SLOTS);
    pxc_tb.core_reset(20);
    pxc_tb.lanes.wait_cycles(6 * SLOTS);
    check_status(32'h0, LOCK_BITS, "after a core reset");
    pxc_tb.port.expect_all_errors(32'h0, "strobes missing after a core reset");
  endtask

  // ==========================================================================
  // missing_clear
  // ==========================================================================

  // Offset of the register requests on the core cycle count
  int request_phase = 0;

  // Slot 0 of the first frame from two ahead whose word cycle plus offset
  // is on the request grid, away from period 0 and the period before it
  function automatic longint grid_frame(int offset, output bit found);
    int p = pxc_tb.lanes.period + 2;
    longint e;
    found = 1'b0;
    for (int tries = 0; tries < 12; tries++) begin
      e = pxc_tb.lanes.predict_cycle(pxc_tb.lanes.multiframe, p, 0);
      if (pxc_tb.lanes.floor_mod(e + offset - request_phase, 10) == 0 && p % PERIODS > 1) begin
        found = 1'b1;
        return e;
      end
      p++;
    end
    return e;
  endfunction

  // Raises a request of ERROR exactly at cycle
  task automatic error_access_at(input longint cycle, input bit write, input logic [31:0] data,
                                 output logic [31:0] value);
    pxc_tb.align_request(cycle);
    if (write) pxc_tb.port.write(ADDR_ERROR, data);
    else pxc_tb.port.read(ADDR_ERROR, value);
    if (pxc_tb.port.request_cycle != cycle) begin
      fail($sformatf("bench: ERROR access requested at cycle %0d, not %0d", pxc_tb.port.request_cycle, cycle));
    end
  endtask

  // An ERROR read requested offset cycles after a word with in_fs missing
  task automatic read_trial(input int offset, output bit seen);
    logic [31:0] value;
    bit          found;
    longint      e = grid_frame(offset, found);
    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
    error_access_at(e + offset, 1'b0, 32'h0, value);
    seen = value[ERR_FS_MISSING];
    pxc_tb.lanes.wait_until(e + 2 * SLOTS);
    pxc_tb.port.expect_all_errors(FS_FLAG, $sformatf("read %0d cycles from a missing in_fs", offset));
  endtask

  // A clear of FS_MISSING requested offset cycles after a word with in_fs
  // missing, with the flag already set by the frame before
  task automatic clear_trial(input int offset, output bit kept);
    logic [31:0] value;
    bit          found;
    longint      e = grid_frame(offset, found);
    pxc_tb.lanes.force_strobes(e - SLOTS, 1'b0, 1'b0);
    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
    error_access_at(e + offset, 1'b1, FS_FLAG, value);
    pxc_tb.lanes.wait_until(e + 2 * SLOTS);
    pxc_tb.port.take_errors(value);
    kept = value[ERR_FS_MISSING];
    expect_equal($sformatf("ERROR after a clear %0d cycles from a missing in_fs", offset), value & ~FS_FLAG, 32'h0);
  endtask

  // Offsets swept on each side of the word
  localparam int SWEEP_FIRST = -12;
  localparam int SWEEP_LAST  = 8;

  task automatic missing_clear();
    logic [31:0] value;
    longint      e;
    int          mf;
    bit          found;
    bit          seen [SWEEP_FIRST:SWEEP_LAST];
    bit          kept [SWEEP_FIRST:SWEEP_LAST];
    int          first_seen = SWEEP_LAST + 1;
    int          last_kept  = SWEEP_FIRST - 1;

    pxc_tb.lock_soon();
    request_phase = int'(pxc_tb.port.request_cycle % 10);

    // Both flags from one word, cleared one at a time
    mf = pxc_tb.lanes.multiframe + 1;
    e = pxc_tb.lanes.predict_cycle(mf, 0, 0);
    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
    pxc_tb.lanes.wait_until(e + 2 * SLOTS);
    pxc_tb.port.read(ADDR_ERROR, value);
    expect_equal("ERROR with both strobes missing", value, FS_FLAG | MFS_FLAG);
    pxc_tb.port.write(ADDR_ERROR, ~STROBE_FLAGS);
    pxc_tb.port.read(ADDR_ERROR, value);
    expect_equal("ERROR after writing ones to the other bits", value, FS_FLAG | MFS_FLAG);
    pxc_tb.port.write(ADDR_ERROR, FS_FLAG);
    pxc_tb.port.read(ADDR_ERROR, value);
    expect_equal("ERROR after clearing FS_MISSING", value, MFS_FLAG);
    pxc_tb.port.write(ADDR_ERROR, MFS_FLAG);
    pxc_tb.port.read(ADDR_ERROR, value);
    expect_equal("ERROR after clearing MFS_MISSING", value, 32'h0);

    // Reads and clears on every offset of one parity, then on the other
    // after a relock by one cycle
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
        void'(grid_frame(offset, found));
        if (!found) continue;
        read_trial(offset, seen[offset]);
        clear_trial(offset, kept[offset]);
      end
      if (pass == 0) begin
        move_strobes(1);
        pxc_tb.port.expect_all_errors(FS_FLAG | RELOCK, "strobes one cycle late");
      end
    end

    // Reads see the flag from some offset on, and clears lose to the event
    // up to some offset, each changing once
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      if (seen[offset] && first_seen > SWEEP_LAST) first_seen = offset;
      if (!seen[offset] && first_seen <= SWEEP_LAST) fail($sformatf("ERROR read %0d cycles after a missing in_fs missed it, after earlier reads saw it", offset));
      if (kept[offset]) begin
        if (last_kept != offset - 1) fail($sformatf("FS_MISSING kept by a clear %0d cycles after its word, and lost by an earlier one", offset));
        last_kept = offset;
      end
    end
    note($sformatf("ERROR reads see FS_MISSING when requested from %0d cycles after the word", first_seen));
    note($sformatf("clears keep FS_MISSING when requested up to %0d cycles after the word", last_kept));
    if (first_seen > FLAG_LATENCY + 1) fail($sformatf("ERROR reads first see FS_MISSING %0d cycles after the word", first_seen));
    if (first_seen < SWEEP_FIRST + 1 || last_kept < SWEEP_FIRST || last_kept >= SWEEP_LAST) begin
      fail("bench: the sweep did not reach both outcomes of the reads and clears");
    end

    // The core takes a read and a write the same number of cycles after the
    // request. A read sees the flag one cycle after it is set, and a clear
    // that meets the event leaves it set, so the last clear that keeps the
    // flag is requested exactly one cycle before the first read that sees it.
    if (last_kept != first_seen - 1) begin
      fail($sformatf("clears keep FS_MISSING up to offset %0d and reads see it from offset %0d, not one offset apart",
                     last_kept, first_seen));
    end
  endtask

  // ==========================================================================
  // relock_decision
  // ==========================================================================

  // Running slot of period 255 whose word is at the pins in the decision cycle
  localparam int DECISION_PIN_SLOT = SLOTS - LEAD;

  // Maps A and B differ only in the middles read by egress lanes 0 and 1 at
  // output slot 40, so every switched frame tells them apart
  connection_page map_a = new();
  connection_page map_b = new();

  function automatic void build_pair();
    int         in_slots [4]  = '{4, 19, 33, 58};
    int         out_slots [4] = '{6, 21, 40, 61};
    page_word_t word;
    if (!build_block(map_a, in_slots, out_slots, 2)) fail("bench model could not build map A");
    map_b.copy_from(map_a);
    word = map_b.words[40];
    word = with_out_sel(word, 0, out_sel_of(map_a.words[40], 1));
    word = with_out_sel(word, 1, out_sel_of(map_a.words[40], 0));
    map_b.words[40] = word;
  endfunction

  task automatic load_other_map();
    if (pxc_tb.active_page.differing_words(map_a) == 0) pxc_tb.load_standby(map_b);
    else pxc_tb.load_standby(map_a);
  endtask

  function automatic logic [31:0] locked_status(bit pending, bit active);
    return (32'h1 << STATUS_LOCKED) | (32'(pending) << STATUS_PENDING) | (32'(active) << STATUS_ACTIVE);
  endfunction

  // COMMIT with AT names the next multiframe X, and in period 254 of X - 1
  // the strobes move late cycles late for good. The word at running slot
  // late of period 255 then relocks as slot 0 of period 0 of X, and one
  // ahead of the decision cycle moves the swap to X + 1.
  task automatic relock_trial(input int late);
    logic [31:0] value;
    int          target  = pxc_tb.lanes.multiframe + 1;
    int          earlier = pxc_tb.last_swap;
    bit          skipped = (late < DECISION_PIN_SLOT);
    int          swap_at = skipped ? target + 1 : target;
    int          relocks = pxc_tb.lanes.relocks;
    int          swap_mf;
    longint      candidate_word;
    longint      relock_word;
    longint      decision;
    string       what = $sformatf("a relock at slot %0d of period 255", late);

    // Other page, COMMIT AT X
    load_other_map();
    if (pxc_tb.lanes.period >= PERIODS / 2) fail("bench: the COMMIT came late in its multiframe");
    pxc_tb.scoreboard.expect_swap(pxc_tb.standby_page, swap_at, swap_at);
    pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(OP_COMMIT, 1'b1, target));
    pxc_tb.port.expect_errors(32'h0, $sformatf("COMMIT AT multiframe %0d", target));
    check_status(locked_status(1'b1, pxc_tb.active_bit), 32'h1F, "after a COMMIT with AT");

    // Candidate and relock word
    // The relock word carries in_mfs as well, because it becomes period 0.
    candidate_word = pxc_tb.lanes.predict_cycle(target - 1, PERIODS - 2, late);
    relock_word = candidate_word + SLOTS;
    pxc_tb.lanes.wait_until(candidate_word - SLOTS + 4);
    pxc_tb.lanes.frame_phase = pxc_tb.lanes.floor_mod(candidate_word, SLOTS);
    pxc_tb.lanes.force_strobes(relock_word, 1'b1, 1'b1);
    pxc_tb.lanes.wait_until(relock_word + 2 * SLOTS);
    if (pxc_tb.lanes.relocks != relocks + 1 || pxc_tb.lanes.last_relock_cycle != relock_word) begin
      fail($sformatf("bench: model did not relock at cycle %0d", relock_word));
    end
    expect_equal("model multiframe after the relock", 32'(pxc_tb.lanes.multiframe), 32'(target));

    // MULTIFRAME and ERROR in X
    pxc_tb.port.read(ADDR_MULTIFRAME, value);
    expect_equal({"MULTIFRAME after ", what}, value, {16'(skipped ? earlier : target), 16'(target)});
    pxc_tb.port.expect_all_errors(FS_FLAG | RELOCK, what);

    // Last reads before the next decision
    if (skipped) begin
      check_status(locked_status(1'b1, pxc_tb.active_bit), 32'h1F, {"after ", what});
      decision = pxc_tb.lanes.decision_cycle(target + 1);
      pxc_tb.align_request(decision - 6 * SLOTS);
      pxc_tb.port.status(value);
      expect_equal({"STATUS before the next decision point after ", what}, value & 32'h1F,
                   locked_status(1'b1, pxc_tb.active_bit));
      pxc_tb.port.read(ADDR_MULTIFRAME, value);
      expect_equal({"MULTIFRAME before the next decision point after ", what}, value,
                   {16'(earlier), 16'(target)});
      if (pxc_tb.port.ack_cycle >= decision) fail("bench: the reads ahead of the decision point came too late");
    end

    // Swap in MULTIFRAME and the data
    pxc_tb.wait_swap(swap_at, swap_at, swap_mf);
    pxc_tb.confirm_swap(swap_mf);
    note($sformatf("COMMIT AT multiframe %0d with %s: swap in multiframe %0d", target, what, swap_mf));

    // Next trial from X + 1
    pxc_tb.lanes.wait_until(pxc_tb.lanes.predict_cycle(target + 1, 1, 0));
  endtask

  // Follows strobes() in the same run
  task automatic relock_decision();
    int swap_mf;

    // Locked, no swap pending, ERROR clear
    check_status(locked_status(1'b0, pxc_tb.active_bit), 32'h1F, "ahead of the relock trials");
    if (pxc_tb.scoreboard.swap_pending) fail("bench: a swap still expected ahead of the relock trials");
    pxc_tb.port.expect_all_errors(32'h0, "ahead of the relock trials");

    // Map A active
    // strobes() ends with a multiframe candidate pending. The swap crosses
    // the next period 0, whose in_mfs drops it, so no relock word below can
    // realign the multiframe.
    build_pair();
    pxc_tb.load_standby(map_a);
    pxc_tb.commit_and_swap(swap_mf);
    if (pxc_tb.lanes.mf_candidate) fail("bench: multiframe candidate still pending ahead of the relock trials");

    // Slot 55 goes last, because a wrong swap there fails every frame of X
    // and soon reaches the failure limit.
    relock_trial(DECISION_PIN_SLOT - 2);
    relock_trial(DECISION_PIN_SLOT);
    relock_trial(DECISION_PIN_SLOT - 1);

    // The rest of the last multiframe under the new page
    pxc_tb.lanes.wait_until(pxc_tb.lanes.predict_cycle(pxc_tb.lanes.multiframe + 1, 0, 0));
  endtask

endmodule
