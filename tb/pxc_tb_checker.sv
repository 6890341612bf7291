// ============================================================================
// pxc_tb_checker.sv : egress scoreboard, swap tracking and figures
// ============================================================================

`timescale 1ns/1ps

module pxc_tb_checker (
  pxc_tb_lanes lanes
);

  import pxc_tb_pkg::*;
  import pxc_tb_page_pkg::*;

  // ==========================================================================
  // Maps
  // ==========================================================================

  // Ingress (lane, slot) of each egress (lane, slot), -1 when idle
  int old_lane [LANES][SLOTS];
  int old_slot [LANES][SLOTS];
  int new_lane [LANES][SLOTS];
  int new_slot [LANES][SLOTS];

  bit swap_pending   = 1'b0;
  bit swap_optional  = 1'b0;
  int swap_low       = 0;
  int swap_high      = 0;
  int swap_seen_low  = -1;
  int swap_seen_high = -1;
  int swaps_seen     = 0;
  bit checking       = 1'b0;

  function automatic void fill(connection_page page, bit next);
    for (int j = 0; j < LANES; j++) begin
      for (int t = 0; t < SLOTS; t++) begin
        int in_lane;
        int in_slot;
        page.source(j, t, in_lane, in_slot);
        if (next) begin
          new_lane[j][t] = in_lane;
          new_slot[j][t] = in_slot;
        end else begin
          old_lane[j][t] = in_lane;
          old_slot[j][t] = in_slot;
        end
      end
    end
  endfunction

  function automatic void set_map(connection_page page);
    fill(page, 1'b0);
  endfunction

  // The next page goes active at the decision point of a multiframe
  // between low and high. An optional swap may also not happen at all.
  function automatic void expect_swap(connection_page page, int low, int high, bit optional = 1'b0);
    if (swap_pending) fail("bench: a swap is expected while another is pending");
    fill(page, 1'b1);
    swap_pending = 1'b1;
    swap_optional = optional;
    swap_low = low;
    swap_high = high;
    swap_seen_low = -1;
    swap_seen_high = -1;
  endfunction

  function automatic void cancel_swap();
    swap_pending = 1'b0;
  endfunction

  function automatic void apply_swap(int seen_high);
    old_lane = new_lane;
    old_slot = new_slot;
    swap_pending = 1'b0;
    swap_seen_low = swap_low;
    swap_seen_high = seen_high;
    swaps_seen++;
  endfunction

  // ==========================================================================
  // Figures
  // ==========================================================================

  longint window_start   = -1;
  longint window_end     = -1;
  longint window_words   = 0;
  int     latency_min    = 1 << 30;
  int     latency_max    = -1;
  int     lane_measures [LANES];
  longint frames_checked = 0;
  longint idle_cycles    = 0;

  function automatic void set_window(longint start, longint stop);
    window_start = start;
    window_end   = stop;
    window_words = 0;
    latency_min  = 1 << 30;
    latency_max  = -1;
    foreach (lane_measures[j]) lane_measures[j] = 0;
  endfunction

  // ==========================================================================
  // Lane latency
  // ==========================================================================

  // Each egress word is timed from its own tag, independently of the frame
  // alignment above. Its output slot comes from the map that switches its
  // ingress frame, so a lane that runs a cycle early or late shows.
  int     slot_before [LANES][LANES][SLOTS];
  int     slot_after  [LANES][LANES][SLOTS];
  longint lane_boundary = 0;
  longint lane_first    = -1;
  longint lane_last     = -1;
  int     lane_latency_min [LANES];
  int     lane_latency_max [LANES];
  int     lane_frames      [LANES];
  longint lane_words       [LANES];
  longint lane_strays      [LANES];
  longint lane_frame_seen  [LANES];

  function automatic void fill_slots(connection_page page, bit next);
    for (int j = 0; j < LANES; j++) begin
      for (int i = 0; i < LANES; i++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (next) slot_after[j][i][s] = -1;
          else slot_before[j][i][s] = -1;
        end
      end
      for (int t = 0; t < SLOTS; t++) begin
        int in_lane;
        int in_slot;
        page.source(j, t, in_lane, in_slot);
        if (in_lane < 0) continue;
        if (next) slot_after[j][in_lane][in_slot] = t;
        else slot_before[j][in_lane][in_slot] = t;
      end
    end
  endfunction

  // Ingress frames from first to last are timed. Frames from boundary on
  // are switched by the new map.
  function automatic void time_lanes(connection_page old_map, connection_page new_map, longint boundary,
                                     longint first, longint last);
    fill_slots(old_map, 1'b0);
    fill_slots(new_map, 1'b1);
    lane_boundary = boundary;
    lane_first    = first;
    lane_last     = last;
    for (int j = 0; j < LANES; j++) begin
      lane_latency_min[j] = 1 << 30;
      lane_latency_max[j] = -1;
      lane_frames[j]      = 0;
      lane_words[j]       = 0;
      lane_strays[j]      = 0;
      lane_frame_seen[j]  = -1;
    end
  endfunction

  // A word of ingress slot s of the frame that starts at cycle f, seen on
  // egress lane j in output slot t at cycle e, has the frame latency
  // e - t - f (it left the ingress pins at f + s).
  function automatic void time_word(longint e, int j, logic [63:0] word);
    longint frame_start;
    int     in_lane;
    int     in_slot;
    int     out_slot;
    int     latency;
    if (word === 64'h0 || $isunknown(word)) return;
    frame_start = tag_frame_start(word);
    if (frame_start < lane_first || frame_start > lane_last) return;
    in_lane = tag_lane(word);
    in_slot = tag_offset(word);
    out_slot = (frame_start >= lane_boundary) ? slot_after[j][in_lane][in_slot] : slot_before[j][in_lane][in_slot];
    if (out_slot < 0) begin
      lane_strays[j]++;
      return;
    end
    latency = int'(e - out_slot - frame_start);
    if (latency < lane_latency_min[j]) lane_latency_min[j] = latency;
    if (latency > lane_latency_max[j]) lane_latency_max[j] = latency;
    if (frame_start != lane_frame_seen[j]) begin
      lane_frames[j]++;
      lane_frame_seen[j] = frame_start;
    end
    lane_words[j]++;
  endfunction

  always @(posedge lanes.clk) begin
    if (checking && lane_first >= 0) begin
      for (int j = 0; j < LANES; j++) time_word(now_cycle, j, lanes.out_data[64*j +: 64]);
    end
  end

  // ==========================================================================
  // Frame in progress
  // ==========================================================================

  bit            frame_on    = 1'b0;
  egress_frame_t frame;
  bit            use_new     = 1'b0;
  bit            ok_old;
  bit            ok_new;
  bit            ok_idle;
  int            count_old;
  int            count_new;
  string         miss_old;
  string         miss_new;
  logic [63:0]   slot0_word [LANES];

  function automatic logic [63:0] expected_word(int in_lane, int in_slot, longint start);
    if (in_lane < 0) return 64'h0;
    return lanes.history[(start + in_slot) % 256][64*in_lane +: 64];
  endfunction

  function automatic string describe(logic [63:0] word);
    if (word === 64'h0) return "zero";
    return $sformatf("0x%016h (ingress lane %0d, cycle %0d)", word, tag_lane(word),
                     tag_frame_start(word) + tag_offset(word));
  endfunction

  function automatic void begin_frame(egress_frame_t f);
    frame    = f;
    frame_on = 1'b1;
    ok_old   = 1'b1;
    ok_new   = 1'b1;
    ok_idle  = 1'b1;
    count_old = 0;
    count_new = 0;
    miss_old = "";
    miss_new = "";
    use_new  = 1'b0;
    if (swap_pending) begin
      if (f.multiframe > swap_high && swap_optional) cancel_swap();
      else if (f.multiframe > swap_high) apply_swap(swap_high);
      else if (f.multiframe >= swap_low) use_new = 1'b1;
    end
  endfunction

  function automatic void end_frame();
    bit can_old  = ok_old;
    bit can_new  = use_new && ok_new;
    bit can_idle = frame.either && ok_idle;
    int count    = 0;
    frame_on = 1'b0;
    frames_checked++;

    if (use_new && can_new && !can_old) begin
      if (frame.multiframe < swap_low) fail($sformatf("swap seen in multiframe %0d, before %0d", frame.multiframe, swap_low));
      apply_swap(frame.multiframe);
      count = count_new;
    end else if (use_new && can_old && !can_new) begin
      swap_low = frame.multiframe + 1;
      if (swap_low > swap_high && swap_optional) begin
        cancel_swap();
      end else if (swap_low > swap_high) begin
        fail($sformatf("no swap by multiframe %0d (frame at cycle %0d still on the old map)", swap_high, frame.start));
        cancel_swap();
      end
      count = count_old;
    end else if (can_old) begin
      count = count_old;
    end else if (!can_idle) begin
      string against_new = "";
      if (use_new) against_new = {"; against the new map: ", miss_new};
      fail($sformatf("egress frame of ingress frame %0d (multiframe %0d period %0d): %s%s",
                     frame.start, frame.multiframe, frame.period, miss_old, against_new));
      return;
    end

    // Figures over whole frames inside the window
    if (!can_old && !can_new) return;
    if (frame.start + LATENCY < window_start || frame.start + LATENCY + SLOTS > window_end) return;
    window_words += count;
    for (int j = 0; j < LANES; j++) begin
      int latency;
      if (slot0_word[j] === 64'h0) continue;
      latency = int'(frame.start + LATENCY - tag_frame_start(slot0_word[j]));
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      lane_measures[j]++;
    end
  endfunction

  // ==========================================================================
  // Egress sampling
  // ==========================================================================

  // At a rising clk edge the outputs still hold the word of cycle now_cycle
  always @(posedge lanes.clk) begin
    longint e;
    e = now_cycle;
    if (checking) begin
      if (e >= lanes.reset_fall_cycle && e < lanes.reset_fall_cycle + RESET_SETTLE) begin
        if (frame_on) end_frame();
      end else begin
        check_cycle(e);
      end
    end
  end

  function automatic void check_cycle(longint e);
    if (!frame_on && lanes.frames.size() > 0) begin
      if (lanes.frames[0].start + LATENCY < e) begin
        fail($sformatf("bench: frame %0d passed unchecked", lanes.frames[0].start));
        void'(lanes.frames.pop_front());
      end else if (lanes.frames[0].start + LATENCY == e) begin
        begin_frame(lanes.frames.pop_front());
      end
    end

    if (!frame_on) begin
      idle_cycles++;
      if (lanes.out_data !== '0 || lanes.out_fs !== 1'b0 || lanes.out_mfs !== 1'b0) begin
        for (int j = 0; j < LANES; j++) begin
          if (lanes.out_data[64*j +: 64] !== 64'h0) begin
            fail($sformatf("egress lane %0d not idle: %s", j, describe(lanes.out_data[64*j +: 64])));
            break;
          end
        end
        if (lanes.out_fs !== 1'b0 || lanes.out_mfs !== 1'b0) begin
          fail($sformatf("out_fs %b out_mfs %b in an idle frame", lanes.out_fs, lanes.out_mfs));
        end
      end
      return;
    end

    check_word(int'(e - frame.start - LATENCY));
    if (e == frame.start + LATENCY + SLOTS - 1) end_frame();
  endfunction

  function automatic void check_word(int t);
    bit expected_fs  = (t == 0);
    bit expected_mfs = (t == 0) && (frame.period == 0);
    for (int j = 0; j < LANES; j++) begin
      logic [63:0] seen = lanes.out_data[64*j +: 64];
      logic [63:0] old_word = expected_word(old_lane[j][t], old_slot[j][t], frame.start);
      if (t == 0) slot0_word[j] = seen;
      if (seen !== 64'h0) ok_idle = 1'b0;
      if (seen === old_word) begin
        if (old_word !== 64'h0) count_old++;
      end else if (ok_old) begin
        ok_old = 1'b0;
        miss_old = $sformatf("lane %0d slot %0d carried %s, expected %s", j, t, describe(seen), describe(old_word));
      end
      if (use_new) begin
        logic [63:0] new_word = expected_word(new_lane[j][t], new_slot[j][t], frame.start);
        if (seen === new_word) begin
          if (new_word !== 64'h0) count_new++;
        end else if (ok_new) begin
          ok_new = 1'b0;
          miss_new = $sformatf("lane %0d slot %0d carried %s, expected %s", j, t, describe(seen), describe(new_word));
        end
      end
    end

    if (lanes.out_fs !== 1'b0 || lanes.out_mfs !== 1'b0) ok_idle = 1'b0;
    if (lanes.out_fs !== expected_fs || lanes.out_mfs !== expected_mfs) begin
      string miss = $sformatf("slot %0d out_fs %b out_mfs %b, expected %b %b", t, lanes.out_fs, lanes.out_mfs,
                              expected_fs, expected_mfs);
      if (ok_old) miss_old = miss;
      if (ok_new) miss_new = miss;
      ok_old = 1'b0;
      ok_new = 1'b0;
    end
  endfunction

  initial begin
    for (int j = 0; j < LANES; j++) begin
      for (int t = 0; t < SLOTS; t++) begin
        old_lane[j][t] = -1;
        old_slot[j][t] = -1;
        new_lane[j][t] = -1;
        new_slot[j][t] = -1;
      end
      lane_measures[j] = 0;
      slot0_word[j] = '0;
    end
  end

endmodule
