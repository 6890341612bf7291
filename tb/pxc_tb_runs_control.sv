// ============================================================================
// pxc_tb_runs_control.sv : commit_window and after_swap runs
// ============================================================================

`timescale 1ns/1ps

module pxc_tb_runs_control;

  import pxc_tb_pkg::*;
  import pxc_tb_page_pkg::*;

  initial begin
    wait (pxc_tb.started);
    case (run_name)
      "commit_window": begin pxc_tb.claim(1_900_000); commit_window(); pxc_tb.finish_run(); end
      "after_swap":    begin pxc_tb.claim(300_000);   after_swap();    pxc_tb.finish_run(); end
      default: ;
    endcase
  end

  // Block maps A and B differ only in the middles read by egress lanes 0
  // and 1 at output slot 5, so a swap between them shows in every frame
  connection_page map_a = new();
  connection_page map_b = new();

  function automatic void build_pair();
    int in_slots [4]  = '{2, 11, 23, 37};
    int out_slots [4] = '{5, 14, 29, 50};
    page_word_t word;
    if (!build_block(map_a, in_slots, out_slots, 0)) fail("bench model could not build map A");
    map_b.copy_from(map_a);
    word = map_b.words[5];
    word = with_out_sel(word, 0, out_sel_of(map_a.words[5], 1));
    word = with_out_sel(word, 1, out_sel_of(map_a.words[5], 0));
    map_b.words[5] = word;
  endfunction

  task automatic load_other_map();
    if (pxc_tb.active_page.differing_words(map_a) == 0) pxc_tb.load_standby(map_b);
    else pxc_tb.load_standby(map_a);
  endtask

  // An access whose outcome must be a refusal
  task automatic expect_refused(input string what);
    pxc_tb.port.expect_errors(32'h1 << ERR_REFUSED, what);
  endtask

  // ==========================================================================
  // commit_window
  // ==========================================================================

  int trial_offset [$];
  bit trial_late [$];

  // Moves the timebase shift cycles earlier by a frame relock
  task automatic relock_earlier(input int shift);
    longint next_start = pxc_tb.lanes.predict_cycle(pxc_tb.lanes.multiframe, pxc_tb.lanes.period + 1, 0);
    int     relocks = pxc_tb.lanes.relocks;
    pxc_tb.lanes.wait_until(next_start - 64 + 4);
    pxc_tb.lanes.frame_phase = pxc_tb.lanes.floor_mod(pxc_tb.lanes.frame_phase - shift, SLOTS);
    pxc_tb.lanes.wait_until(next_start + 2 * SLOTS);
    if (pxc_tb.lanes.relocks != relocks + 1) fail("bench: the phase shift did not relock the model");
    pxc_tb.port.expect_errors(32'h1 << ERR_RELOCKED, "frame relock");
  endtask

  // COMMIT requested offset cycles from the decision point of multiframe k.
  // With at set it names k, and either swaps there or fails with PAST.
  task automatic commit_trial(input int offset, input bit at, output bit late);
    int          k;
    int          grid;
    int          shift;
    int          low;
    int          high;
    int          swap_mf;
    longint      decision;
    longint      request;
    longint      acknowledge;
    logic [31:0] value;
    bit          ok;
    string       outcome;

    load_other_map();
    k = pxc_tb.lanes.multiframe + 1;
    if (pxc_tb.lanes.decision_cycle(k) - now_cycle < 3000) k++;
    @(negedge pxc_tb.mgmt_clk);
    grid = int'(now_cycle % 10);
    shift = int'(pxc_tb.lanes.floor_mod(pxc_tb.lanes.decision_cycle(k) + offset - grid, 10));
    if (shift != 0) relock_earlier(shift);
    decision = pxc_tb.lanes.decision_cycle(k);

    pxc_tb.align_request(decision + offset);
    pxc_tb.port.raise(1'b1, ADDR_COMMAND, pxc_tb.port.command_word(OP_COMMIT, at, k));
    if (pxc_tb.port.request_cycle != decision + offset) begin
      fail($sformatf("bench: COMMIT raised %0d cycles from the decision, not %0d",
                     pxc_tb.port.request_cycle - decision, offset));
    end
    low = pxc_tb.lanes.swap_multiframe_now();
    if (at) pxc_tb.scoreboard.expect_swap(pxc_tb.standby_page, k, k, 1'b1);
    else pxc_tb.scoreboard.expect_swap(pxc_tb.standby_page, low, low + 1);
    pxc_tb.port.wait_ack(value, ok);
    high = pxc_tb.lanes.swap_multiframe_now();
    if (!at && pxc_tb.scoreboard.swap_pending && pxc_tb.scoreboard.swap_high > high) pxc_tb.scoreboard.swap_high = high;
    pxc_tb.port.reg_req = 1'b0;
    pxc_tb.port.wait_ack_low();
    request = pxc_tb.port.request_cycle;
    acknowledge = pxc_tb.port.ack_cycle;

    if (!at) begin
      pxc_tb.wait_swap(low, high, swap_mf);
      pxc_tb.confirm_swap(swap_mf);
      late = (swap_mf != k);
      pxc_tb.port.expect_errors(32'h0, "COMMIT");
    end else begin
      pxc_tb.port.take_errors(value);
      late = value[ERR_PAST];
      if (value != 32'h0 && value != (32'h1 << ERR_PAST)) fail($sformatf("ERROR 0x%08h after COMMIT AT", value));
      if (late && acknowledge < decision) fail("COMMIT AT acknowledged before its decision point failed with PAST");
      if (!late && request >= decision) fail("COMMIT AT requested after its decision point did not fail");
      if (!late) begin
        pxc_tb.wait_swap(k, k, swap_mf);
        pxc_tb.confirm_swap(swap_mf);
      end else begin
        pxc_tb.port.status(value);
        if (value[STATUS_PENDING]) fail("PENDING high after a COMMIT that failed with PAST");
        pxc_tb.lanes.wait_until(decision + 3 * SLOTS + LATENCY);
        pxc_tb.port.read(ADDR_MULTIFRAME, value);
        expect_equal("MULTIFRAME swap field after PAST", 32'(value[31:16]), 32'(pxc_tb.last_swap));
        if (pxc_tb.scoreboard.swap_pending) pxc_tb.scoreboard.cancel_swap();
      end
    end
    if (!late) outcome = "swap at its decision point";
    else if (at) outcome = "PAST";
    else outcome = "swap one multiframe later";
    note($sformatf("COMMIT with AT %0d requested %0d cycles from the decision point: %s", at, offset, outcome));
  endtask

  task automatic offset_trial(input int offset, output bit late);
    foreach (trial_offset[n]) begin
      if (trial_offset[n] == offset) begin
        late = trial_late[n];
        return;
      end
    end
    commit_trial(offset, 1'b0, late);
    trial_offset.push_back(offset);
    trial_late.push_back(late);
  endtask

  task automatic commit_window();
    logic [31:0] value;
    int          swap_mf;
    int          early_offset;
    int          late_offset;
    int          threshold;
    bit          late;
    int          past_offsets [3] = '{0, -1, 32768};

    build_pair();
    pxc_tb.load_standby(map_a);
    pxc_tb.commit_and_swap_after_lock(swap_mf);

    // The handshake time bounds the acceptance: a request one acknowledge
    // ahead of the decision must swap there, and one at it cannot
    pxc_tb.port.write(ADDR_ARGUMENT, 32'h0);
    early_offset = -int'(pxc_tb.port.ack_cycle - pxc_tb.port.request_cycle) - 2;
    late_offset = 0;
    while (late_offset - early_offset > 1) begin
      int middle = (early_offset + late_offset) / 2;
      offset_trial(middle, late);
      if (late) late_offset = middle;
      else early_offset = middle;
    end
    threshold = late_offset;
    note($sformatf("COMMIT requests from %0d cycles before the decision point go to the next multiframe", -threshold));

    // Arrival in each of the last eight cycles before the decision, and after
    for (int offset = threshold - 8; offset <= threshold + 1; offset++) begin
      offset_trial(offset, late);
      if (late != (offset >= threshold)) fail($sformatf("COMMIT at offset %0d swapped out of order", offset));
    end

    // AT naming the decision just reached or just missed
    commit_trial(threshold - 1, 1'b1, late);
    if (late) fail("COMMIT AT arriving one cycle before the decision failed with PAST");
    commit_trial(threshold, 1'b1, late);
    if (!late) fail("COMMIT AT arriving at the decision point swapped");

    // AT for a future multiframe, with a LOOKUP of the active page running
    // across its decision point. The lookup is made again after the swap,
    // so RESULT holds the previous result while BUSY is high and then gives
    // the page that is active when BUSY falls, never a mix.
    begin
      int          target;
      logic [31:0] old_answer;
      logic [31:0] new_answer;
      logic [31:0] status;
      logic [31:0] open_read;
      bit          swapped_while_busy = 1'b0;
      load_other_map();
      target = pxc_tb.lanes.multiframe + 2;
      pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(OP_COMMIT, 1'b1, target));
      pxc_tb.scoreboard.expect_swap(pxc_tb.standby_page, target, target);
      pxc_tb.port.expect_errors(32'h0, "COMMIT AT a future multiframe");
      old_answer = result_word(pxc_tb.active_page.lookup(0, 5));
      new_answer = result_word(pxc_tb.standby_page.lookup(0, 5));
      if (old_answer == new_answer || pxc_tb.is_result(old_answer, pxc_tb.result_value, pxc_tb.result_known)) begin
        fail("bench: the LOOKUP across a swap cannot tell the previous result and both pages apart");
      end
      pxc_tb.port.write(ADDR_ARGUMENT, pxc_tb.port.argument(0, 0, 0, 5, PAGE_ACTIVE));

      // Requested 50 cycles ahead of the decision point, so that the swap
      // falls inside the first lookup and the polls meet the second
      pxc_tb.align_request(pxc_tb.lanes.decision_cycle(target) - 50);
      pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(OP_LOOKUP));

      // RESULT and STATUS in turn until BUSY falls
      for (int poll = 0; poll < 20; poll++) begin
        pxc_tb.port.read(ADDR_RESULT, open_read);
        pxc_tb.port.status(status);
        if (!status[STATUS_BUSY]) break;
        pxc_tb.result_polls++;
        if (!pxc_tb.is_result(open_read, pxc_tb.result_value, pxc_tb.result_known)) begin
          fail($sformatf("RESULT read 0x%08h while a LOOKUP across a swap was BUSY, previous result 0x%08h",
                         open_read, pxc_tb.result_value));
        end
        if (status[STATUS_ACTIVE] != pxc_tb.active_bit) swapped_while_busy = 1'b1;
      end
      if (status[STATUS_BUSY]) fail("STATUS.BUSY never fell after a LOOKUP across a swap");
      if (!swapped_while_busy) fail("bench: no poll found the LOOKUP across a swap still BUSY after the swap");

      pxc_tb.port.read(ADDR_RESULT, value);
      if (value != old_answer && value != new_answer) begin
        fail($sformatf("LOOKUP across a swap gave 0x%08h, from neither page (0x%08h or 0x%08h)",
                       value, old_answer, new_answer));
      end else if (swapped_while_busy && value != new_answer) begin
        fail("LOOKUP across a swap was still BUSY after the swap, but answered from the old page");
      end else if (status[STATUS_ACTIVE] == pxc_tb.active_bit && value != old_answer) begin
        fail("LOOKUP across a swap ended before the swap, but answered from the new page");
      end
      if (!pxc_tb.is_result(open_read, pxc_tb.result_value, pxc_tb.result_known) && open_read != value) begin
        fail($sformatf("RESULT read 0x%08h as the LOOKUP across a swap ended, not 0x%08h before or 0x%08h after",
                       open_read, pxc_tb.result_value, value));
      end
      note($sformatf("LOOKUP of the active page across a swap answered from the %s page",
                     (value == new_answer) ? "new" : "old"));
      pxc_tb.set_result(value);
      pxc_tb.port.expect_errors(32'h0, "LOOKUP across a swap");
      pxc_tb.wait_swap(target, target, swap_mf);
      pxc_tb.confirm_swap(swap_mf);
    end

    // AT for the current multiframe, the one before, and half the count ahead
    load_other_map();
    foreach (past_offsets[k]) begin
      int target = (pxc_tb.lanes.multiframe + past_offsets[k]) & 16'hFFFF;
      pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(OP_COMMIT, 1'b1, target));
      pxc_tb.port.expect_errors(32'h1 << ERR_PAST, $sformatf("COMMIT AT multiframe %0d", target));
      pxc_tb.port.status(value);
      if (value[STATUS_PENDING]) fail("PENDING high after a COMMIT that failed with PAST");
    end
    pxc_tb.lanes.wait_until(pxc_tb.lanes.decision_cycle(pxc_tb.lanes.multiframe + 1) + 3 * SLOTS + LATENCY);
    pxc_tb.port.status(value);
    expect_equal("STATUS.ACTIVE after COMMITs that failed", 32'(value[STATUS_ACTIVE]), 32'(pxc_tb.active_bit));
    pxc_tb.port.read(ADDR_MULTIFRAME, value);
    expect_equal("MULTIFRAME swap field after COMMITs that failed", 32'(value[31:16]), 32'(pxc_tb.last_swap));

    relock_past(threshold);
    commit_far_ahead();
  endtask

  // ==========================================================================
  // COMMIT at a relock that comes after the decision point
  // ==========================================================================

  // Running slot of period 255 whose word is at the pins in the decision cycle
  localparam int DECISION_PIN_SLOT = SLOTS - LEAD;
  localparam int RELOCK_ISSUES     = 4;

  // COMMIT with AT naming the next multiframe X, while in period 254 of
  // X - 1 the strobes move late cycles late for good, so that the word at
  // running slot late of period 255 relocks as slot 0 of period 0 of X. A
  // request threshold cycles from a cycle is issued in that cycle (see
  // commit_window), so the request is placed for the COMMIT to be issued
  // issue cycles after the relock word reaches the pins, by a phase shift
  // of the timebase first where the mgmt_clk grid needs one. With late 56
  // or more the decision point of X has passed by then, so the COMMIT must
  // fail with PAST, leave PENDING low and change nothing else.
  task automatic relock_past_trial(input int late, input int issue, input int threshold, output bit placed);
    logic [31:0] value;
    logic [31:0] flags;
    int          target;
    int          grid;
    int          shift;
    int          relocks;
    longint      candidate_word;
    longint      relock_word;
    longint      decision;
    longint      request;
    bit          ok;
    string       what;

    load_other_map();
    target = pxc_tb.lanes.multiframe + 1;
    if (pxc_tb.lanes.period >= PERIODS / 2) fail("bench: a relock PAST trial started late in its multiframe");
    @(negedge pxc_tb.mgmt_clk);
    grid = int'(now_cycle % 10);
    relock_word = pxc_tb.lanes.predict_cycle(target - 1, PERIODS - 2, late) + SLOTS;
    shift = int'(pxc_tb.lanes.floor_mod(relock_word + issue + threshold - grid, 10));
    if (shift != 0) relock_earlier(shift);
    if (pxc_tb.lanes.multiframe != target - 1) fail("bench: the phase shift moved the multiframe count");

    candidate_word = pxc_tb.lanes.predict_cycle(target - 1, PERIODS - 2, late);
    relock_word    = candidate_word + SLOTS;
    decision       = pxc_tb.lanes.decision_cycle(target);
    request        = relock_word + issue + threshold;
    what = $sformatf("COMMIT AT multiframe %0d issued %0d cycles after a relock word at slot %0d of period 255",
                     target, issue, late);
    if (decision > relock_word) fail("bench: the relock word of a PAST trial comes before its decision point");

    // Candidate from period 254 on; the relock word carries in_mfs too,
    // because it becomes period 0
    relocks = pxc_tb.lanes.relocks;
    pxc_tb.lanes.wait_until(candidate_word - SLOTS + 4);
    pxc_tb.lanes.frame_phase = pxc_tb.lanes.floor_mod(candidate_word, SLOTS);
    pxc_tb.lanes.force_strobes(relock_word, 1'b1, 1'b1);

    pxc_tb.align_request(request);
    pxc_tb.port.raise(1'b1, ADDR_COMMAND, pxc_tb.port.command_word(OP_COMMIT, 1'b1, target));
    placed = (pxc_tb.port.request_cycle == request);
    if (!placed) begin
      fail($sformatf("bench: %s requested at cycle %0d, not %0d", what, pxc_tb.port.request_cycle, request));
    end
    pxc_tb.port.wait_ack(value, ok);
    pxc_tb.port.reg_req = 1'b0;
    pxc_tb.port.wait_ack_low();

    pxc_tb.lanes.wait_until(relock_word + 2 * SLOTS);
    if (pxc_tb.lanes.relocks != relocks + 1 || pxc_tb.lanes.last_relock_cycle != relock_word) begin
      fail($sformatf("bench: model did not relock at cycle %0d", relock_word));
    end
    expect_equal("model multiframe after the relock", 32'(pxc_tb.lanes.multiframe), 32'(target));

    // PAST, nothing pending, the count in X and the swap field unchanged
    pxc_tb.port.take_errors(flags);
    expect_equal({what, ": ERROR"}, flags & ~STROBE_FLAGS, (32'h1 << ERR_PAST) | (32'h1 << ERR_RELOCKED));
    pxc_tb.port.status(value);
    expect_equal({"STATUS after ", what}, value & 32'h1F,
                 (32'h1 << STATUS_LOCKED) | (32'(pxc_tb.active_bit) << STATUS_ACTIVE));
    pxc_tb.port.read(ADDR_MULTIFRAME, value);
    expect_equal({"MULTIFRAME after ", what}, value, {16'(pxc_tb.last_swap), 16'(target)});
    note($sformatf("%s: %s", what, flags[ERR_PAST] ? "PAST" : "accepted"));
  endtask

  // Every relock word after the decision point, slot 56 to 63 of period
  // 255, with the COMMIT issued in the cycle at which the relock word
  // reaches the pins and in each of the next RELOCK_ISSUES - 1 cycles. The
  // decision point of the next multiframe that follows a PAST trial is met
  // by the next trial's relock word, so any swap after a trial's COMMIT
  // would show in the data against the active page.
  task automatic relock_past(input int threshold);
    logic [31:0] value;
    int          placed_trials = 0;
    bit          placed;
    for (int late = DECISION_PIN_SLOT; late < SLOTS; late++) begin
      for (int issue = 0; issue < RELOCK_ISSUES; issue++) begin
        relock_past_trial(late, issue, threshold, placed);
        if (placed) placed_trials++;
      end
    end
    note($sformatf("COMMIT AT issued at a relock after the decision point: %0d of %0d trials placed",
                   placed_trials, (SLOTS - DECISION_PIN_SLOT) * RELOCK_ISSUES));
    if (placed_trials != (SLOTS - DECISION_PIN_SLOT) * RELOCK_ISSUES) fail("bench: relock PAST trials not placed");

    // The rest of this multiframe and the next decision point under the
    // same page
    pxc_tb.lanes.wait_until(pxc_tb.lanes.decision_cycle(pxc_tb.lanes.multiframe + 1) + 3 * SLOTS + LATENCY);
    pxc_tb.port.status(value);
    expect_equal("STATUS after the relock PAST trials", value & 32'h1F,
                 (32'h1 << STATUS_LOCKED) | (32'(pxc_tb.active_bit) << STATUS_ACTIVE));
  endtask

  // ==========================================================================
  // COMMIT with AT far ahead
  // ==========================================================================

  // Core reset, one connection on the standby page so that a swap shows in
  // the data, and a lock. The count is then in multiframe 0.
  task automatic fresh_lock(input int variant);
    logic [31:0] value;
    result_t     r;
    pxc_tb.core_reset(20);
    pxc_tb.active_bit = 1'b0;
    pxc_tb.last_swap = 0;
    pxc_tb.connect(variant % LANES, 10, 3, 20, r);
    pxc_tb.lock_soon();
    pxc_tb.port.status(value);
    expect_equal("STATUS after a core reset and a lock", value & 32'h1F, 32'h1);
  endtask

  // Just after the decision point of multiframe mf the COMMIT must still
  // be waiting, with the old page active
  task automatic expect_still_pending(input int mf, input int target);
    logic [31:0] value;
    string       what = $sformatf("after decision point %0d with a COMMIT AT multiframe %0d", mf, target);
    pxc_tb.lanes.wait_until(pxc_tb.lanes.decision_cycle(mf) + 3 * SLOTS + LATENCY);
    pxc_tb.port.status(value);
    expect_equal({"STATUS ", what}, value & 32'h1F, 32'h5);
    pxc_tb.port.read(ADDR_MULTIFRAME, value);
    expect_equal({"MULTIFRAME ", what}, value, 32'(mf));
  endtask

  // The target is the next multiframe plus one power of two, so that it
  // would fall due at once if that bit were lost
  task automatic commit_far_ahead();
    logic [31:0] value;
    int          swap_mf;

    // Multiframe 3 covers bits 0 and 1, and then swaps
    fresh_lock(0);
    pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(OP_COMMIT, 1'b1, 3));
    pxc_tb.scoreboard.expect_swap(pxc_tb.standby_page, 3, 3);
    pxc_tb.port.expect_errors(32'h0, "COMMIT AT multiframe 3");
    expect_still_pending(1, 3);
    expect_still_pending(2, 3);
    pxc_tb.wait_swap(3, 3, swap_mf);
    pxc_tb.confirm_swap(swap_mf);

    // Bits 2 to 14, each dropped by the core reset of the next trial
    for (int k = 2; k < 15; k++) begin
      int target = 1 + (1 << k);
      fresh_lock(k);
      pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(OP_COMMIT, 1'b1, target));
      pxc_tb.port.expect_errors(32'h0, $sformatf("COMMIT AT multiframe %0d", target));
      expect_still_pending(1, target);
    end
    pxc_tb.core_reset(20);
    pxc_tb.port.status(value);
    expect_equal("STATUS after a core reset drops a COMMIT", value & 32'h1F, 32'h0);
    pxc_tb.port.check(ADDR_MULTIFRAME, 32'h0, "MULTIFRAME after a core reset drops a COMMIT");
  endtask

  // ==========================================================================
  // after_swap
  // ==========================================================================

  task automatic after_swap();
    logic [31:0]    value;
    int             low;
    int             high;
    int             swap_mf;
    longint         decision;
    result_t        r;
    connection_page committed;
    logic [31:0]    result_before;

    build_pair();
    pxc_tb.load_standby(map_a);
    pxc_tb.commit_and_swap_after_lock(swap_mf);
    pxc_tb.load_standby(map_b);
    committed = pxc_tb.standby_page.clone();
    pxc_tb.commit(low, high);
    if (low != high) fail("bench: the COMMIT came too close to a decision point");
    decision = pxc_tb.lanes.decision_cycle(high);

    // PENDING cannot fall before the copy has written word 63, which is
    // read at least LEAD cycles ahead of slot 63 of the second period, so
    // accesses acknowledged within two periods of the decision are refused
    pxc_tb.lookup(2, 14, PAGE_ACTIVE);
    pxc_tb.port.write(ADDR_ARGUMENT, pxc_tb.port.argument(4, 60, 9, 61));
    pxc_tb.port.select(63, PAGE_STANDBY);
    pxc_tb.port.read(ADDR_RESULT, result_before);
    pxc_tb.align_request(decision - 200);
    pxc_tb.port.write(ADDR_WORD_DATA + 12'd1, 32'h0000_0077);
    expect_refused("standby write before the decision point");

    // Right after the decision, while both pages are in use: a write that
    // would make lanes 0 to 6 read middle 0 at slot 63, and a CONNECT
    pxc_tb.align_request(decision + 1);
    pxc_tb.port.write(ADDR_WORD_DATA + 12'd5, 32'h0000_0000);
    pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(OP_CONNECT));
    if (pxc_tb.port.ack_cycle > decision + 2 * SLOTS) fail("bench: the accesses came after the pending window");
    expect_refused("standby write and CONNECT right after the decision point");
    pxc_tb.port.check(ADDR_RESULT, result_before, "RESULT after a refused CONNECT");

    // First poll that sees the swap done, then at once a raw write and a
    // CONNECT, which must now be served
    do pxc_tb.port.status(value); while (value[STATUS_PENDING] && now_cycle < decision + 4 * SLOTS * PERIODS);
    begin
      logic [31:0] reserved = {16'hABCD, pxc_tb.standby_page.segment(63, 7) & 32'h0000_FFFF};
      pxc_tb.standby_page.write_segment(63, 7, reserved);
      pxc_tb.port.write(ADDR_WORD_DATA + 12'd7, reserved);
    end
    pxc_tb.connect(4, 60, 9, 61, r);
    pxc_tb.port.expect_errors(32'h0, "raw write after the swap");

    pxc_tb.active_bit = !pxc_tb.active_bit;
    pxc_tb.port.status(value);
    expect_equal("STATUS.ACTIVE after the swap", 32'(value[STATUS_ACTIVE]), 32'(pxc_tb.active_bit));
    pxc_tb.port.read(ADDR_MULTIFRAME, value);
    expect_equal("MULTIFRAME swap field", 32'(value[31:16]), 32'(high));
    pxc_tb.last_swap = high;
    pxc_tb.active_page.copy_from(committed);
    pxc_tb.confirm_swap(high);
    pxc_tb.compare_page(PAGE_ACTIVE, committed, "first swap");
    pxc_tb.compare_page(PAGE_STANDBY, pxc_tb.standby_page, "edited after the swap");

    // The second COMMIT must carry the edits and lose nothing
    pxc_tb.commit_and_swap(swap_mf);
    pxc_tb.compare_page(PAGE_ACTIVE, pxc_tb.active_page, "second swap");
    pxc_tb.compare_page(PAGE_STANDBY, pxc_tb.active_page, "copy of the second swap");
  endtask

endmodule
