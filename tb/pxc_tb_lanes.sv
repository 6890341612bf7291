// ============================================================================
// pxc_tb_lanes.sv : ingress traffic, core reset and timebase model
// ============================================================================

`timescale 1ns/1ps

interface pxc_tb_lanes (input logic clk);

  import pxc_tb_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic [LANES*64-1:0] in_data = '0;
  logic                in_fs   = 1'b0;
  logic                in_mfs  = 1'b0;
  logic                rst_n   = 1'b0;
  logic [LANES*64-1:0] out_data;
  logic                out_fs;
  logic                out_mfs;

  // ==========================================================================
  // Generator settings
  // ==========================================================================

  bit       strobes_on   = 1'b0;
  bit       mfs_on       = 1'b1;
  bit       open_release = 1'b0;
  longint   frame_phase  = 0;
  longint   lock_cycle   = -1;
  bit [1:0] strobe_override [longint];

  logic [LANES*64-1:0] history [256];

  // ==========================================================================
  // Timebase model
  // ==========================================================================

  bit     locked            = 1'b0;
  int     slot              = 0;
  int     period            = 0;
  int     multiframe        = 0;
  bit     candidate         = 1'b0;
  longint candidate_cycle   = 0;
  bit     mf_candidate      = 1'b0;
  int     mf_candidate_age  = 0;
  bit     in_reset          = 1'b1;
  bit     lock_open         = 1'b0;
  longint reset_fall_cycle  = 0;
  longint reset_rise_cycle  = 0;
  int     irregular_words   = 0;
  int     relocks           = 0;
  int     mf_relocks        = 0;
  longint last_relock_cycle = -1;

  bit            frame_open    = 1'b0;
  egress_frame_t open_frame    = '{0, 0, 0, 1'b0};
  bit            open_idle     = 1'b0;
  int            open_length   = 0;
  egress_frame_t frames [$];

  function automatic longint floor_mod(longint value, longint modulus);
    longint r = value % modulus;
    return (r < 0) ? r + modulus : r;
  endfunction

  function automatic void close_frame();
    if (frame_open && !open_idle && open_length == SLOTS) frames.push_back(open_frame);
    frame_open = 1'b0;
  endfunction

  function automatic void open_new_frame(longint c, bit idle, bit either);
    close_frame();
    frame_open  = 1'b1;
    open_idle   = idle;
    open_length = 0;
    open_frame  = '{c, period, multiframe, either || lock_open || (c < reset_rise_cycle + INIT_GUARD)};
  endfunction

  function automatic void advance();
    slot++;
    if (slot == SLOTS) begin
      slot = 0;
      period++;
      if (period == PERIODS) begin
        period = 0;
        multiframe = (multiframe + 1) & 16'hFFFF;
      end
    end
  endfunction

  // Numbers the word at the pins in cycle c, as the timebase must
  function automatic void step(longint c, bit fs, bit mfs);
    bit relock = 1'b0;
    bit dropped_here = 1'b0;
    bit mf_relock = 1'b0;

    // Core reset
    if (!rst_n) begin
      if (!in_reset) begin
        reset_fall_cycle = c;
        frames.delete();
      end
      in_reset = 1'b1;
      lock_open = 1'b0;
      locked = 1'b0;
      candidate = 1'b0;
      mf_candidate = 1'b0;
      frame_open = 1'b0;
      slot = 0;
      period = 0;
      multiframe = 0;
      forget_missing();
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      reset_rise_cycle = c;
    end
    // A lock strobe this close to the release is only scheduled on purpose.
    // Whether it locks is left open, and so is every frame after it.
    if (c < reset_rise_cycle + RELEASE_GUARD && !locked) begin
      if (!(fs && mfs)) return;
      if (!open_release) begin
        fail("bench schedule: lock strobe while the core reset is being released");
        return;
      end
      lock_open = 1'b1;
    end

    // Lock
    if (!locked) begin
      if (!(fs && mfs)) return;
      locked = 1'b1;
      slot = 0;
      period = 0;
      multiframe = 0;
      open_new_frame(c, 1'b1, 1'b0);
      open_length++;
      return;
    end

    // Frame strobe
    advance();
    if (candidate && c == candidate_cycle + SLOTS) begin
      candidate = 1'b0;
      if (fs) begin
        relock = 1'b1;
        slot = 0;
        period++;
        if (period == PERIODS) begin
          period = 0;
          multiframe = (multiframe + 1) & 16'hFFFF;
        end
        if (mfs && period != 0) fail("bench schedule: in_mfs on a relock word away from period 0");
        relocks++;
        last_relock_cycle = c;
      end
    end else if (fs) begin
      if (slot == 0) begin
        if (candidate) dropped_here = 1'b1;
        candidate = 1'b0;
      end else begin
        if (mfs) fail("bench schedule: in_mfs on a frame strobe candidate");
        candidate = 1'b1;
        candidate_cycle = c;
      end
    end

    // Multiframe strobe, read at slot 0 only. The candidate ages with the
    // period count, so a relock word counts as one period.
    if (slot == 0) begin
      if (mf_candidate) mf_candidate_age++;
      if (fs && mfs && period != 0) begin
        if (mf_candidate && mf_candidate_age == PERIODS) begin
          period = 0;
          multiframe = (multiframe + 1) & 16'hFFFF;
          mf_candidate = 1'b0;
          mf_relock = 1'b1;
          mf_relocks++;
        end else begin
          mf_candidate = 1'b1;
          mf_candidate_age = 0;
        end
      end else if (fs && mfs) begin
        mf_candidate = 1'b0;
      end else if (mf_candidate && mf_candidate_age >= PERIODS) begin
        mf_candidate = 1'b0;
      end
    end

    // Missing strobes, judged at the places that the count gives after any
    // relock or realignment of this word
    if (slot == 0 && !fs) record_missing(0, c);
    if (slot == 0 && period == 0 && !mfs) record_missing(1, c);
    if (fs != (slot == 0) || mfs != (slot == 0 && period == 0)) irregular_words++;

    // Frames
    if (slot == 0) open_new_frame(c, relock, dropped_here || mf_relock);
    if (frame_open) begin
      open_length++;
      if (candidate) open_idle = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Generator
  // ==========================================================================

  always @(negedge clk) begin
    longint              c;
    longint              base;
    bit                  fs;
    bit                  mfs;
    logic [LANES*64-1:0] word;

    // The cycle count moves here, so that it is stable at every clk and
    // mgmt_clk edge at which the rest of the testbench looks at it
    now_cycle++;
    c = now_cycle;
    base = c - floor_mod(c - frame_phase, SLOTS);

    fs = strobes_on && (base == c);
    if (locked) begin
      mfs = fs && mfs_on && slot == SLOTS - 1 && period == PERIODS - 1;
    end else begin
      mfs = fs && c == lock_cycle;
    end
    if (strobe_override.exists(c)) begin
      {fs, mfs} = strobe_override[c];
      strobe_override.delete(c);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      word[64*lane +: 64] = ingress_tag(c, lane, base);
    end
    in_data = word;
    in_fs   = fs;
    in_mfs  = mfs;
    history[c % 256] = word;
    step(c, fs, mfs);
  end

  // ==========================================================================
  // Schedules
  // ==========================================================================

  // Regular strobes with the lock at cycle at
  function automatic void lock_at(longint at);
    frame_phase = floor_mod(at, SLOTS);
    lock_cycle  = at;
    strobes_on  = 1'b1;
  endfunction

  function automatic void force_strobes(longint at, bit fs, bit mfs);
    strobe_override[at] = {fs, mfs};
  endfunction

  // Cycle of the word numbered (mf, period, slot) if nothing moves
  function automatic longint predict_cycle(int mf, int at_period, int at_slot);
    return now_cycle + ((longint'(mf - multiframe) * PERIODS + (at_period - period)) * SLOTS
                        + (at_slot - slot));
  endfunction

  // Multiframe whose decision point a COMMIT accepted now would meet
  function automatic int swap_multiframe_now();
    longint remaining;
    if (!locked) return 1;
    remaining = longint'(PERIODS - 1 - period) * SLOTS + (SLOTS - slot);
    return (remaining >= LEAD + 1) ? multiframe + 1 : multiframe + 2;
  endfunction

  function automatic longint decision_cycle(int mf);
    return predict_cycle(mf, 0, 0) - LEAD;
  endfunction

  task automatic wait_cycles(longint cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_until(longint cycle);
    while (now_cycle < cycle) @(posedge clk);
  endtask

endinterface
