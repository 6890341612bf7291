// ============================================================================
// pxc_tb_runs_timing.sv : strobes run
// ============================================================================

`timescale 1ns/1ps

module pxc_tb_runs_timing;

  import pxc_tb_pkg::*;
  import pxc_tb_page_pkg::*;

  initial begin
    wait (pxc_tb.started);
    if (run_name == "strobes") begin
      pxc_tb.claim(600_000);
      strobes();
      pxc_tb.finish_run();
    end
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

endmodule
