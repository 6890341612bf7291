// ============================================================================
// pxc_tb_runs_map.sv : workload, random, r1_chain and lookup_active runs
// ============================================================================

`timescale 1ns/1ps

module pxc_tb_runs_map;

  import pxc_tb_pkg::*;
  import pxc_tb_page_pkg::*;

  initial begin
    wait (pxc_tb.started);
    case (run_name)
      "workload":      begin pxc_tb.claim(400_000);   workload();      pxc_tb.finish_run(); end
      "random":        begin pxc_tb.claim(400_000);   random_edits();  pxc_tb.finish_run(); end
      "r1_chain":      begin pxc_tb.claim(300_000);   r1_chain();      pxc_tb.finish_run(); end
      "lookup_active": begin pxc_tb.claim(400_000);   lookup_active(); pxc_tb.finish_run(); end
      default: ;
    endcase
  end

  // ==========================================================================
  // Full map in service
  // ==========================================================================

  // Full map loaded raw while unlocked, committed before the lock, so the
  // first swap lands on multiframe 1
  task automatic full_map_in_service(input int shift);
    connection_page full = new();
    int             swap_mf;
    if (!build_full(full, shift)) fail("bench model could not build the full map");
    pxc_tb.load_standby(full);
    pxc_tb.commit_and_swap_after_lock(swap_mf);
    expect_equal("first swap multiframe", 32'(swap_mf), 32'd1);
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================

  task automatic workload();
    connection_page trial;
    result_t        first;
    result_t        second;
    result_t        r;
    result_t        best;
    int             pick [4];
    int             e1_lane;
    int             e1_slot;
    int             e2_lane;
    int             e2_slot;
    int             low;
    int             high;
    int             swap_mf;
    longint         boundary;
    real            throughput;
    int             lane_low;
    int             lane_high;
    connection_page original;

    full_map_in_service(0);

    // Two connections on different middles and slots whose crosswise
    // reconnection needs the longest chain among the pairs tried
    best.moves = -1;
    for (int attempt = 0; attempt < 96; attempt++) begin
      result_t a;
      result_t b;
      int      j1 = pxc_tb.random_below(LANES);
      int      t1 = pxc_tb.random_below(SLOTS);
      int      j2 = pxc_tb.random_below(LANES);
      int      t2 = pxc_tb.random_below(SLOTS);
      a = pxc_tb.standby_page.lookup(j1, t1);
      b = pxc_tb.standby_page.lookup(j2, t2);
      if (t1 == t2 || a.middle == b.middle || a.in_slot == b.in_slot) continue;
      trial = pxc_tb.standby_page.clone();
      trial.disconnect(j1, t1);
      trial.disconnect(j2, t2);
      r = trial.connect(a.in_lane, a.in_slot, j2, t2);
      if (r.valid && r.moves > best.moves) begin
        best = r;
        pick = '{j1, t1, j2, t2};
      end
    end
    if (best.moves <= 0) fail("bench found no edit that needs a rearrangement chain");
    e1_lane = pick[0];
    e1_slot = pick[1];
    e2_lane = pick[2];
    e2_slot = pick[3];
    note($sformatf("edit: egress (%0d, %0d) and (%0d, %0d) exchange sources, chain of %0d moves",
                   e1_lane, e1_slot, e2_lane, e2_slot, best.moves));

    // Edits on the standby page while the full map is switched
    original = pxc_tb.standby_page.clone();
    first = pxc_tb.standby_page.lookup(e1_lane, e1_slot);
    second = pxc_tb.standby_page.lookup(e2_lane, e2_slot);
    pxc_tb.disconnect(e1_lane, e1_slot);
    pxc_tb.disconnect(e2_lane, e2_slot);
    pxc_tb.connect(first.in_lane, first.in_slot, e2_lane, e2_slot, r);
    if (r.moves <= 0) fail("the workload edit made no rearrangement");
    pxc_tb.connect(second.in_lane, second.in_slot, e1_lane, e1_slot, r);
    pxc_tb.lookup(e2_lane, e2_slot, PAGE_STANDBY);
    pxc_tb.lookup(e1_lane, e1_slot, PAGE_ACTIVE);
    for (int t = 0; t < SLOTS; t++) begin
      if (pxc_tb.standby_page.words[t] !== original.words[t]) begin
        pxc_tb.compare_word(t, PAGE_STANDBY, pxc_tb.standby_page.words[t], "edited");
      end
    end

    // Swap, with the figures taken over 32 frames around it
    pxc_tb.commit(low, high);
    if (low != high) fail("bench: the workload COMMIT came too close to a decision point");
    boundary = pxc_tb.lanes.predict_cycle(high, 0, 0);
    pxc_tb.scoreboard.set_window(boundary + LATENCY - 16 * SLOTS, boundary + LATENCY + 16 * SLOTS);
    pxc_tb.scoreboard.time_lanes(pxc_tb.active_page, pxc_tb.standby_page, boundary, boundary - 16 * SLOTS,
                                 boundary + 15 * SLOTS);
    pxc_tb.wait_swap(low, high, swap_mf);
    pxc_tb.confirm_swap(swap_mf);
    pxc_tb.lanes.wait_until(boundary + LATENCY + 17 * SLOTS);

    throughput = real'(pxc_tb.scoreboard.window_words) * 64.0
                 / (real'(pxc_tb.scoreboard.window_end - pxc_tb.scoreboard.window_start) * pxc_tb.period_ns);
    $display("FIGURE throughput_gbps %0.1f", throughput);
    // The latency figures come from the words timed on each egress lane
    // from their own tags, so a lane that runs early or late moves them
    lane_low  = 1 << 30;
    lane_high = -1;
    for (int j = 0; j < LANES; j++) begin
      if (pxc_tb.scoreboard.lane_frames[j] == 0) continue;
      if (pxc_tb.scoreboard.lane_latency_min[j] < lane_low) lane_low = pxc_tb.scoreboard.lane_latency_min[j];
      if (pxc_tb.scoreboard.lane_latency_max[j] > lane_high) lane_high = pxc_tb.scoreboard.lane_latency_max[j];
    end
    $display("FIGURE frame_latency_max_cycles %0d", lane_high);
    $display("FIGURE frame_latency_spread_cycles %0d", lane_high < 0 ? -1 : lane_high - lane_low);
    for (int j = 0; j < LANES; j++) begin
      if (pxc_tb.scoreboard.lane_measures[j] == 0) fail($sformatf("no frame latency measured on lane %0d", j));
    end
    if (pxc_tb.scoreboard.latency_max != LATENCY || pxc_tb.scoreboard.latency_min != LATENCY) begin
      fail($sformatf("frame latency %0d to %0d cycles, specified %0d", pxc_tb.scoreboard.latency_min,
                     pxc_tb.scoreboard.latency_max, LATENCY));
    end
    if (pxc_tb.scoreboard.window_words != longint'(32 * SLOTS * LANES)) begin
      fail($sformatf("%0d of %0d egress words correct across the swap", pxc_tb.scoreboard.window_words,
                     32 * SLOTS * LANES));
    end
    report_lanes(32);
  endtask

  // Frame latency of every egress lane over the frames around the swap
  task automatic report_lanes(input int frames);
    for (int j = 0; j < LANES; j++) begin
      int low  = pxc_tb.scoreboard.lane_latency_min[j];
      int high = pxc_tb.scoreboard.lane_latency_max[j];
      int seen = pxc_tb.scoreboard.lane_frames[j];
      if (seen == 0) $display("lane %2d latency none, frames 0", j);
      else if (low == high) $display("lane %2d latency %0d cycles, frames %0d", j, low, seen);
      else $display("lane %2d latency %0d to %0d cycles, frames %0d", j, low, high, seen);

      if (seen == 0) begin
        fail($sformatf("egress lane %0d: no word timed", j));
      end else if (low != LATENCY || high != LATENCY) begin
        fail($sformatf("egress lane %0d: frame latency %0d to %0d cycles, specified %0d", j, low, high, LATENCY));
      end
      if (seen != frames) fail($sformatf("egress lane %0d: %0d of %0d frames timed", j, seen, frames));
      if (pxc_tb.scoreboard.lane_strays[j] != 0) begin
        fail($sformatf("egress lane %0d: %0d words from an ingress slot that the map does not route there", j,
                       pxc_tb.scoreboard.lane_strays[j]));
      end
      if (pxc_tb.scoreboard.lane_words[j] != longint'(frames * SLOTS)) begin
        fail($sformatf("egress lane %0d: %0d of %0d words timed", j, pxc_tb.scoreboard.lane_words[j],
                       frames * SLOTS));
      end
    end
  endtask

  // ==========================================================================
  // random
  // ==========================================================================

  // Commands on six slots that start nearly full, so that refusals are
  // common and reconnecting two egresses crosswise often needs a chain
  task automatic random_edits();
    int             pool [6] = '{0, 7, 19, 33, 46, 63};
    connection_page base = new();
    result_t        r;
    int             swap_mf;

    for (int k = 0; k < 6; k++) begin
      for (int j = 0; j < LANES; j++) begin
        if ((j + k) % 7 == 3) continue;
        r = base.connect(j, pool[(k + j) % 6], (j + 5 * k) % LANES, pool[k]);
      end
    end
    pxc_tb.load_standby(base);
    pxc_tb.lock_soon();

    for (int n = 1; n <= 120; n++) begin
      int choice   = pxc_tb.random_below(100);
      int in_lane  = pxc_tb.random_below(LANES);
      int in_slot  = pool[pxc_tb.random_below(6)];
      int out_lane = pxc_tb.random_below(LANES);
      int out_slot = pool[pxc_tb.random_below(6)];
      if (choice < 30) begin
        int      lane2 = pxc_tb.random_below(LANES);
        int      slot2 = pool[pxc_tb.random_below(6)];
        result_t a = pxc_tb.standby_page.lookup(out_lane, out_slot);
        result_t b = pxc_tb.standby_page.lookup(lane2, slot2);
        pxc_tb.disconnect(out_lane, out_slot);
        pxc_tb.disconnect(lane2, slot2);
        if (a.valid) pxc_tb.connect(a.in_lane, a.in_slot, lane2, slot2, r);
        if (b.valid) pxc_tb.connect(b.in_lane, b.in_slot, out_lane, out_slot, r);
      end else if (choice < 55) begin
        pxc_tb.connect(in_lane, in_slot, out_lane, out_slot, r);
      end else if (choice < 67) begin
        pxc_tb.disconnect(out_lane, out_slot);
      end else if (choice < 87) begin
        pxc_tb.lookup(out_lane, out_slot, PAGE_STANDBY);
      end else begin
        pxc_tb.lookup(out_lane, out_slot, PAGE_ACTIVE);
      end
      if (n % 40 == 0) begin
        foreach (pool[k]) pxc_tb.compare_word(pool[k], PAGE_STANDBY, pxc_tb.standby_page.words[pool[k]], "random");
        pxc_tb.commit_and_swap(swap_mf);
        foreach (pool[k]) pxc_tb.compare_word(pool[k], PAGE_ACTIVE, pxc_tb.active_page.words[pool[k]], "random");
      end
    end
  endtask

  // ==========================================================================
  // r1_chain
  // ==========================================================================

  task automatic r1_chain();
    connection_page page = new();
    result_t        r;
    int             swap_mf;

    // Chain whose search could find the connection it has just moved
    pxc_tb.lock_soon();
    build_r1(page);
    pxc_tb.load_standby(page);
    pxc_tb.connect(0, 1, 0, 0, r);
    expect_equal("middle of the short chain CONNECT", 32'(r.middle), 32'd0);
    expect_equal("moves of the short chain CONNECT", 32'(r.moves), 32'd2);
    for (int j = 0; j < LANES; j++) pxc_tb.lookup(j, 0, PAGE_STANDBY);
    pxc_tb.lookup(0, 3, PAGE_STANDBY);
    foreach (page.words[t]) begin
      if (pxc_tb.standby_page.words[t] !== RESET_WORD) pxc_tb.compare_word(t, PAGE_STANDBY, pxc_tb.standby_page.words[t], "short chain");
    end
    pxc_tb.commit_and_swap(swap_mf);

    // A long chain: each step's search must miss the word it has just moved
    build_chain(page, 12);
    pxc_tb.load_standby(page);
    pxc_tb.connect(0, 1, 0, 2, r);
    expect_equal("chain CONNECT moves", 32'(r.moves), 32'd25);
    pxc_tb.lookup(0, 2, PAGE_STANDBY);
    pxc_tb.lookup(1, 2, PAGE_STANDBY);
    for (int k = 0; k < 12; k++) begin
      pxc_tb.lookup(4, 5 + 2 * k, PAGE_STANDBY);
      pxc_tb.lookup(5, 5 + 2 * k, PAGE_STANDBY);
    end
    pxc_tb.compare_page(PAGE_STANDBY, pxc_tb.standby_page, "chain");
    pxc_tb.commit_and_swap(swap_mf);

    damaged_connect();
  endtask

  // A CONNECT on a damaged page must end within about 6,000 cycles. The
  // limit adds a tenth to that.
  localparam int DAMAGED_LIMIT = 6_600;

  // The chain on this page never ends by itself, so the engine cuts it after
  // 64 input steps and the moves saturate. The page is undefined afterwards
  // and is not read back.
  task automatic damaged_connect();
    connection_page page = new();
    logic [31:0]    value;
    longint         start;
    result_t        expected;
    string          what = "CONNECT (0, 1) to (1, 2) on a damaged page";

    build_loop(page);
    pxc_tb.load_standby(page);
    pxc_tb.port.write(ADDR_ARGUMENT, pxc_tb.port.argument(0, 1, 1, 2));
    pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(OP_CONNECT));
    start = pxc_tb.port.request_cycle;

    pxc_tb.align_request(start + DAMAGED_LIMIT);
    pxc_tb.port.status(value);
    if (value[STATUS_BUSY]) begin
      fail($sformatf("%s still BUSY %0d cycles after the request", what, pxc_tb.port.request_cycle - start));
      pxc_tb.port.wait_idle();
    end

    // The middle of the new connection is left open
    expected = '{CONNECT_OK, 1'b1, 0, 1, 0, 127};
    pxc_tb.port.read(ADDR_RESULT, value);
    expect_equal({"RESULT of ", what}, value & 32'hFF00_03FF, result_word(expected));
    pxc_tb.set_result(result_word(expected), 32'hFF00_03FF);
    pxc_tb.port.expect_errors(32'h0, what);
  endtask

  // ==========================================================================
  // lookup_active
  // ==========================================================================

  task automatic lookup_active();
    logic [31:0]    value;
    connection_page edited;
    full_map_in_service(5);

    // Egress lanes 0 to 5 go idle on the standby page, so that a read
    // served from the wrong page shows
    edited = pxc_tb.standby_page.clone();
    for (int t = 0; t < SLOTS; t++) edited.write_segment(t, 5, 32'hFFFF_FFFF);
    pxc_tb.load_standby(edited);

    for (int n = 0; n < 40; n++) begin
      int lane = (n % 2 == 0) ? pxc_tb.random_below(6) : pxc_tb.random_below(LANES);
      pxc_tb.lookup(lane, pxc_tb.random_below(SLOTS), PAGE_ACTIVE);
    end
    for (int n = 0; n < 4; n++) begin
      int word = pxc_tb.random_below(SLOTS);
      pxc_tb.compare_word(word, PAGE_ACTIVE, pxc_tb.active_page.words[word], "active");
    end
    for (int n = 0; n < 32; n++) begin
      int word = pxc_tb.random_below(SLOTS);
      int k = pxc_tb.random_below(8);
      pxc_tb.port.select(word, PAGE_ACTIVE);
      pxc_tb.port.read(ADDR_WORD_DATA + 12'(k), value);
      expect_equal($sformatf("active word %0d segment %0d", word, k), value, pxc_tb.active_page.segment(word, k));
    end
    pxc_tb.lookup(3, 17, PAGE_STANDBY);
    pxc_tb.lookup(12, 17, PAGE_STANDBY);
    pxc_tb.port.expect_errors(32'h0, "lookup_active");

    idle_under_full_map();
  endtask

  // ==========================================================================
  // Idle frames under a full map
  // ==========================================================================

  // Strobes move late for good, one frame ahead: a frame relock
  task automatic relock_late(input int shift);
    longint next = pxc_tb.lanes.predict_cycle(pxc_tb.lanes.multiframe, pxc_tb.lanes.period + 2, 0);
    int     relocks = pxc_tb.lanes.relocks;
    pxc_tb.lanes.wait_until(next - SLOTS + 4);
    pxc_tb.lanes.frame_phase = pxc_tb.lanes.floor_mod(pxc_tb.lanes.frame_phase + shift, SLOTS);
    pxc_tb.lanes.wait_until(next + shift + 3 * SLOTS);
    if (pxc_tb.lanes.relocks != relocks + 1) fail("bench: the late strobes did not relock the model");
  endtask

  // Every egress lane reads every middle somewhere in this map, so a word
  // let through in an idle frame shows on any lane. The frames with the
  // relock pending and the first frame at the relock must be all zero.
  task automatic idle_under_full_map();
    connection_page rotated = new();
    longint         idle_before;
    int             swap_mf;

    build_rotated(rotated, 9);
    pxc_tb.load_standby(rotated);
    pxc_tb.commit_and_swap(swap_mf);

    idle_before = pxc_tb.scoreboard.idle_cycles;
    relock_late(20);
    pxc_tb.port.expect_errors(32'h1 << ERR_RELOCKED, "frame relock under a full map");
    if (pxc_tb.scoreboard.idle_cycles - idle_before < 2 * SLOTS) begin
      fail($sformatf("bench: only %0d idle egress cycles around the relock",
                     pxc_tb.scoreboard.idle_cycles - idle_before));
    end
  endtask

endmodule
