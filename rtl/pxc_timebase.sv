// ============================================================================
// pxc_timebase.sv : slot, period and multiframe counter with lock
// ============================================================================

module pxc_timebase
  import pxc_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  // ING strobes
  input  logic                       ing_fs,
  input  logic                       ing_mfs,

  // Page initialization state
  input  logic                       init_done,

  // Numbering of the word one station after ING
  output logic [SLOT_BITS-1:0]       slot,
  output logic [MULTIFRAME_BITS-1:0] multiframe,
  output logic [MULTIFRAME_BITS-1:0] multiframe_next,
  output logic                       read_page,
  output logic [TS_ADDRESS_BITS-1:0] ts_write_address,

  // Status and events
  output logic                       locked,
  output logic                       relocking,
  output logic                       relocked,
  output logic                       frame_relocked,
  output logic                       fs_missing,
  output logic                       mfs_missing,

  // Swap timing
  output logic                       decision_point,
  output logic                       decision_near,

  // Egress frame, aligned with xo_select
  output logic                       egress_on,
  output logic                       egress_fs,
  output logic                       egress_mfs
);

  localparam logic [SLOT_BITS-1:0]   LAST_SLOT     = SLOT_BITS'(SLOTS - 1);
  localparam logic [PERIOD_BITS-1:0] LAST_PERIOD   = PERIOD_BITS'(PERIODS - 1);
  localparam int                     DECISION_SLOT = SLOTS - LEAD - 2;

  logic [PERIOD_BITS-1:0]     period;
  logic                       write_page;
  logic                       candidate;
  logic [SLOT_BITS-1:0]       candidate_count;
  logic                       period_candidate;
  logic [PERIOD_BITS-1:0]     candidate_period;
  logic                       frame_ok;
  logic                       frame_first_period;
  logic                       finished_ok;
  logic                       finished_first_period;
  logic [3:0]                 init_delay;
  logic                       egress_on_early;
  logic                       egress_fs_early;
  logic                       egress_mfs_early;

  // --------------------------------------------------------------------------
  // Strobe classification
  // --------------------------------------------------------------------------

  logic slot_wrap;
  logic period_wrap;
  logic frame_due;
  logic lock_now;
  logic relock_now;
  logic new_candidate;
  logic candidate_next;

  assign slot_wrap   = (slot == LAST_SLOT);
  assign period_wrap = slot_wrap && (period == LAST_PERIOD);
  assign frame_due   = candidate && (candidate_count == '0);

  assign lock_now      = !locked && ing_fs && ing_mfs;
  assign relock_now    = locked && frame_due && ing_fs;
  assign new_candidate = locked && ing_fs && !slot_wrap && !frame_due;

  always_comb begin
    if (new_candidate) begin
      candidate_next = 1'b1;
    end else if (!locked || relock_now || frame_due || (ing_fs && slot_wrap)) begin
      candidate_next = 1'b0;
    end else begin
      candidate_next = candidate;
    end
  end

  // --------------------------------------------------------------------------
  // Next numbering
  // --------------------------------------------------------------------------

  logic [SLOT_BITS-1:0]       slot_next;
  logic [PERIOD_BITS-1:0]     period_increment;
  logic [PERIOD_BITS-1:0]     counted_period;
  logic [MULTIFRAME_BITS-1:0] counted_multiframe;
  logic                       frame_start;

  assign frame_start      = lock_now || relock_now || slot_wrap;
  assign period_increment = period + 1'b1;

  always_comb begin
    if (lock_now) begin
      slot_next          = '0;
      counted_period     = '0;
      counted_multiframe = '0;
    end else if (relock_now) begin
      slot_next          = '0;
      counted_period     = period_increment;
      counted_multiframe = (period == LAST_PERIOD) ? multiframe_next : multiframe;
    end else begin
      slot_next          = slot + 1'b1;
      counted_period     = slot_wrap ? period_increment : period;
      counted_multiframe = (locked && period_wrap) ? multiframe_next : multiframe;
    end
  end

  // Expected strobe places of the running count
  // The lock word is not judged, and a pending candidate leaves the
  // expected places where the count puts them until the relock.
  logic frame_place;
  logic multiframe_place;

  assign frame_place      = locked && (slot_wrap || relock_now);
  assign multiframe_place = frame_place && (period == LAST_PERIOD);

  // Multiframe strobe at a slot 0
  // Every slot 0 except a lock word counts the period up by one, so the
  // candidate compare needs only the incremented period.
  logic multiframe_strobe;
  logic period_due;
  logic realign_now;

  assign multiframe_strobe = locked && frame_start && ing_fs && ing_mfs;
  assign period_due        = period_candidate && (relock_now || slot_wrap) && (period_increment == candidate_period);
  assign realign_now       = multiframe_strobe && period_due;

  logic [PERIOD_BITS-1:0]     period_next;
  logic [MULTIFRAME_BITS-1:0] multiframe_counted_next;

  assign period_next             = realign_now ? '0 : counted_period;
  assign multiframe_counted_next = realign_now ? multiframe_next : counted_multiframe;

  // --------------------------------------------------------------------------
  // Counter and lock state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      slot             <= '0;
      period           <= '0;
      multiframe       <= '0;
      multiframe_next  <= MULTIFRAME_BITS'(1);
      write_page       <= 1'b0;
      read_page        <= 1'b1;
      locked           <= 1'b0;
      candidate        <= 1'b0;
      candidate_count  <= '0;
      period_candidate <= 1'b0;
      candidate_period <= '0;
      relocked         <= 1'b0;
      frame_relocked   <= 1'b0;
      fs_missing       <= 1'b0;
      mfs_missing      <= 1'b0;
    end else begin
      slot            <= slot_next;
      period          <= period_next;
      multiframe      <= multiframe_counted_next;
      multiframe_next <= multiframe + 1'b1;
      relocked        <= relock_now || realign_now;
      frame_relocked  <= relock_now;
      fs_missing      <= frame_place && !ing_fs;
      mfs_missing     <= multiframe_place && !ing_mfs;

      if (frame_start) begin
        write_page <= !write_page;
        read_page  <= write_page;
      end

      if (lock_now) begin
        locked <= 1'b1;
      end

      // A candidate is judged at the 64th word after it
      candidate <= candidate_next;
      if (new_candidate) begin
        candidate_count <= LAST_SLOT;
      end else begin
        candidate_count <= candidate_count - 1'b1;
      end

      if (!locked) begin
        period_candidate <= 1'b0;
      end else if (multiframe_strobe) begin
        period_candidate <= (counted_period != '0) && !period_due;
        candidate_period <= counted_period;
      end else if (period_due) begin
        period_candidate <= 1'b0;
      end
    end
  end

  assign relocking        = candidate;
  assign ts_write_address = {write_page, slot};

  // --------------------------------------------------------------------------
  // Swap timing
  // --------------------------------------------------------------------------

  // The counter numbers the word that was at the pins two cycles earlier, so
  // slot 54 of period 255 here is LEAD cycles before slot 0 of period 0
  // reaches the pins. Both decodes act for the word in ING, which a relock
  // numbers slot 0 of the next period: a relock word at running slot 55 or
  // earlier (slot 54 or less here) skips the decision point, and one at
  // running slot 56 or later comes after it.
  logic relock_before_decision;

  assign relock_before_decision = relock_now && (slot <= SLOT_BITS'(DECISION_SLOT));

  assign decision_point = locked && !relock_now && (period == LAST_PERIOD) &&
                          (slot == SLOT_BITS'(DECISION_SLOT));

  // One cycle earlier than the decision point, because a COMMIT checked
  // against this flag reaches the swap logic one cycle after the check. It
  // stays high in the cycle of a relock word that comes after the decision
  // point, whose decision has been made.
  assign decision_near = locked && !relock_before_decision && (period == LAST_PERIOD) &&
                         (slot >= SLOT_BITS'(DECISION_SLOT - 1));

  // --------------------------------------------------------------------------
  // Switched frames
  // --------------------------------------------------------------------------

  // The first stream read of a frame's slot 0 follows init_done by four
  // cycles at this point of the count.
  always_ff @(posedge clk) begin
    if (reset) begin
      init_delay <= '0;
    end else begin
      init_delay <= {init_delay[2:0], init_done};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_ok              <= 1'b0;
      frame_first_period    <= 1'b0;
      finished_ok           <= 1'b0;
      finished_first_period <= 1'b0;
    end else if (frame_start) begin
      finished_ok           <= frame_ok;
      finished_first_period <= frame_first_period;
      frame_ok              <= locked && !relock_now && !candidate_next && init_delay[3];
      frame_first_period    <= (period_next == '0);
    end else begin
      frame_ok <= frame_ok && !candidate_next;
    end
  end

  // --------------------------------------------------------------------------
  // Egress strobes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_on_early  <= 1'b0;
      egress_fs_early  <= 1'b0;
      egress_mfs_early <= 1'b0;
      egress_on        <= 1'b0;
      egress_fs        <= 1'b0;
      egress_mfs       <= 1'b0;
    end else begin
      egress_on_early  <= finished_ok;
      egress_fs_early  <= finished_ok && (slot == '0);
      egress_mfs_early <= finished_ok && finished_first_period && (slot == '0);
      egress_on        <= egress_on_early;
      egress_fs        <= egress_fs_early;
      egress_mfs       <= egress_mfs_early;
    end
  end

endmodule
