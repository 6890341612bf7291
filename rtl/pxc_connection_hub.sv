// ============================================================================
// pxc_connection_hub.sv : connection pages, field stations and swap
// ============================================================================

module pxc_connection_hub
  import pxc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,

  // Timebase
  input  logic [SLOT_BITS-1:0]                    slot,
  input  logic                                    read_page,
  input  logic                                    decision_point,
  input  logic                                    frame_relocked,
  input  logic [MULTIFRAME_BITS-1:0]              multiframe_next,
  output logic                                    init_done,

  // Field stations
  output logic [MIDDLES-1:0][LANE_BITS-1:0]       xi_select,
  output logic [MIDDLES-1:0][TS_ADDRESS_BITS-1:0] ts_read_address,
  output logic [LANES-1:0][MIDDLE_BITS-1:0]       xo_select,

  // Swap
  input  logic                                    commit_start,
  input  logic                                    commit_at,
  input  logic [MULTIFRAME_BITS-1:0]              commit_multiframe,
  output logic                                    pending,
  output logic                                    active_page,
  output logic                                    swap_decided,
  output logic [MULTIFRAME_BITS-1:0]              swap_multiframe,

  // Raw access
  input  logic                                    raw_start,
  input  logic                                    raw_write,
  input  logic                                    raw_active,
  input  logic [CM_ADDRESS_BITS-1:0]              raw_address,
  input  logic [2:0]                              raw_segment,
  input  logic [31:0]                             raw_write_data,
  output logic                                    raw_done,
  output logic [31:0]                             raw_read_data,

  // Engine port
  input  logic                                    mem_request,
  input  logic                                    mem_write,
  input  logic                                    mem_active,
  input  logic [CM_ADDRESS_BITS-1:0]              mem_address,
  input  cm_word_t                                mem_write_data,
  output logic                                    mem_ready,
  output logic                                    mem_response,
  output cm_word_t                                mem_read_data
);

  // The word read at the pins is the word of slot + 5, so that in_sel
  // reaches xi_select one edge after its slot enters ING.
  localparam int                   AHEAD      = 5;
  localparam logic [SLOT_BITS-1:0] READ_AHEAD = SLOT_BITS'(AHEAD);
  localparam logic [SLOT_BITS-1:0] WRAP_SLOT  = SLOT_BITS'(SLOTS - AHEAD);
  localparam logic [SLOT_BITS-1:0] LAST_WORD  = SLOT_BITS'(SLOTS - 1);

  cm_word_t station [2];

  // --------------------------------------------------------------------------
  // Initialization of both pages
  // --------------------------------------------------------------------------

  logic [CM_ADDRESS_BITS-1:0] init_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_word <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_word <= init_word + 1'b1;
      if (init_word == LAST_WORD) begin
        init_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Swap decision
  // --------------------------------------------------------------------------

  logic                       commit_wait;
  logic                       swap_busy;
  logic                       switch_in;
  logic                       switch_out;
  logic                       copy_wait;
  logic                       copy_run;
  logic                       copy_finished;
  logic                       in_page;
  logic                       out_page;
  logic [MULTIFRAME_BITS-1:0] distance;
  logic                       decide;

  // A commit whose decision point was skipped by a relock is overdue and
  // swaps at the next decision point.
  assign distance = multiframe_next - commit_multiframe;
  assign decide   = decision_point && (commit_wait || commit_start) && (!commit_at || !distance[MULTIFRAME_BITS-1]);

  // --------------------------------------------------------------------------
  // Read stream of the active page
  // --------------------------------------------------------------------------

  logic [CM_ADDRESS_BITS-1:0] stream_word;
  logic                       word_zero;
  logic                       in_page_now;
  logic                       out_page_now;
  logic                       copy_start;
  logic                       copy_now;
  logic                       copy_last;
  logic [1:0]                 stream_read;

  assign stream_word  = slot + READ_AHEAD;
  assign word_zero    = init_done && (slot == WRAP_SLOT);
  assign in_page_now  = (word_zero && switch_in) ? active_page : in_page;
  assign out_page_now = (word_zero && switch_out) ? in_page : out_page;
  assign copy_start   = word_zero && (switch_out || copy_wait);
  assign copy_now     = (copy_run || copy_start) && !frame_relocked;
  assign copy_last    = copy_now && (stream_word == LAST_WORD);

  always_comb begin
    for (int page = 0; page < 2; page++) begin
      stream_read[page] = init_done && ((in_page_now == page[0]) || (out_page_now == page[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_wait     <= 1'b0;
      swap_busy       <= 1'b0;
      switch_in       <= 1'b0;
      switch_out      <= 1'b0;
      copy_wait       <= 1'b0;
      copy_run        <= 1'b0;
      active_page     <= 1'b0;
      in_page         <= 1'b0;
      out_page        <= 1'b0;
      swap_decided    <= 1'b0;
      swap_multiframe <= '0;
    end else begin
      swap_decided <= decide;
      in_page      <= in_page_now;
      out_page     <= out_page_now;

      // Decision
      if (decide) begin
        commit_wait     <= 1'b0;
        swap_busy       <= 1'b1;
        switch_in       <= 1'b1;
        active_page     <= !active_page;
        swap_multiframe <= multiframe_next;
      end else if (commit_start) begin
        commit_wait <= 1'b1;
      end

      // Input side first, output side one period later
      if (word_zero && switch_in) begin
        switch_in  <= 1'b0;
        switch_out <= 1'b1;
      end else if (word_zero && switch_out) begin
        switch_out <= 1'b0;
      end

      // Copy into the new standby, restarted by a relock
      if (copy_now) begin
        copy_wait <= 1'b0;
        copy_run  <= !copy_last;
      end else if (frame_relocked && (copy_run || copy_start)) begin
        copy_run  <= 1'b0;
        copy_wait <= 1'b1;
      end

      if (copy_finished) begin
        swap_busy <= 1'b0;
      end
    end
  end

  assign pending = commit_wait || swap_busy;

  // --------------------------------------------------------------------------
  // Read tags
  // --------------------------------------------------------------------------

  logic [CM_ADDRESS_BITS-1:0] tag1_word;
  logic [1:0]                 tag1_read;
  logic                       tag1_in_page;
  logic                       tag1_out_page;
  logic                       tag1_copy;
  logic                       tag1_last;
  logic [CM_ADDRESS_BITS-1:0] tag2_word;
  logic [1:0]                 tag2_read;
  logic                       tag2_in_page;
  logic                       tag2_out_page;
  logic                       tag2_copy;
  logic                       tag2_last;
  logic [CM_ADDRESS_BITS-1:0] tag3_word;
  logic                       tag3_in_page;
  logic                       tag3_out_page;
  logic                       tag3_copy;
  logic                       tag3_last;

  always_ff @(posedge clk) begin
    tag1_word     <= stream_word;
    tag1_in_page  <= in_page_now;
    tag1_out_page <= out_page_now;
    tag2_word     <= tag1_word;
    tag2_in_page  <= tag1_in_page;
    tag2_out_page <= tag1_out_page;
    tag3_word     <= tag2_word;
    tag3_in_page  <= tag2_in_page;
    tag3_out_page <= tag2_out_page;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag1_read     <= '0;
      tag1_copy     <= 1'b0;
      tag1_last     <= 1'b0;
      tag2_read     <= '0;
      tag2_copy     <= 1'b0;
      tag2_last     <= 1'b0;
      tag3_copy     <= 1'b0;
      tag3_last     <= 1'b0;
      copy_finished <= 1'b0;
    end else begin
      tag1_read     <= stream_read;
      tag1_copy     <= copy_now;
      tag1_last     <= copy_last;
      tag2_read     <= tag1_read;
      tag2_copy     <= tag1_copy;
      tag2_last     <= tag1_last;
      tag3_copy     <= tag2_copy;
      tag3_last     <= tag2_last;
      copy_finished <= tag3_copy && tag3_last;
    end
  end

  // --------------------------------------------------------------------------
  // Standby arbiter
  // --------------------------------------------------------------------------

  logic                       standby_page;
  logic                       engine_capture;
  logic [CM_ADDRESS_BITS-1:0] engine_word;
  logic                       engine_page;
  logic                       raw_pending;
  logic                       raw_capture;
  logic                       raw_busy;
  logic                       raw_write_op;
  logic [CM_ADDRESS_BITS-1:0] raw_word;
  logic [2:0]                 raw_segment_op;
  logic [31:0]                raw_write_data_op;
  logic                       raw_hit;
  logic                       raw_page;
  logic [1:0]                 standby_engine;
  logic [2:0]                 standby_raw;

  logic                       engine_standby;
  logic                       engine_take_capture;
  logic                       raw_issue;
  logic                       raw_merge;
  logic                       standby_op;
  logic                       standby_write;
  logic [CM_ADDRESS_BITS-1:0] standby_address;
  logic                       engine_match;
  logic                       raw_match;

  assign standby_page = !active_page;
  assign mem_ready    = init_done && !engine_capture && !raw_busy;

  assign engine_standby      = mem_request && mem_ready && !mem_active;
  assign engine_take_capture = mem_request && mem_ready && mem_active;
  assign raw_issue           = raw_pending && !engine_standby;
  assign raw_merge           = standby_raw[2] && raw_write_op;

  assign standby_op      = engine_standby || raw_issue || raw_merge;
  assign standby_write   = (engine_standby && mem_write) || raw_merge;
  assign standby_address = engine_standby ? mem_address : raw_word;

  // Active words are captured from the read stream
  assign engine_match = engine_capture && tag2_read[active_page] && (tag2_word == engine_word);
  assign raw_match    = raw_capture && tag2_read[active_page] && (tag2_word == raw_word);

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_capture <= 1'b0;
      raw_pending    <= 1'b0;
      raw_capture    <= 1'b0;
      raw_busy       <= 1'b0;
      raw_hit        <= 1'b0;
      raw_done       <= 1'b0;
      standby_engine <= '0;
      standby_raw    <= '0;
      mem_response   <= 1'b0;
    end else begin
      standby_engine <= {standby_engine[0], engine_standby && !mem_write};
      standby_raw    <= {standby_raw[1:0], raw_issue};
      mem_response   <= standby_engine[1] || engine_match;
      raw_hit        <= raw_match;
      raw_done       <= standby_raw[2] || raw_hit;

      if (engine_take_capture) begin
        engine_capture <= 1'b1;
      end else if (engine_match) begin
        engine_capture <= 1'b0;
      end

      if (raw_start && raw_active) begin
        raw_capture <= 1'b1;
      end else if (raw_match) begin
        raw_capture <= 1'b0;
      end

      if (raw_start && !raw_active) begin
        raw_pending <= 1'b1;
      end else if (raw_issue) begin
        raw_pending <= 1'b0;
      end

      if (raw_issue) begin
        raw_busy <= 1'b1;
      end else if (standby_raw[2]) begin
        raw_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_take_capture) begin
      engine_word <= mem_address;
    end
    engine_page <= engine_match ? active_page : standby_page;

    if (raw_start) begin
      raw_write_op      <= raw_write;
      raw_word          <= raw_address;
      raw_segment_op    <= raw_segment;
      raw_write_data_op <= raw_write_data;
    end
    raw_page <= raw_match ? active_page : standby_page;

    if (standby_raw[2] || raw_hit) begin
      raw_read_data <= station[raw_page][raw_segment_op*32 +: 32];
    end
  end

  assign mem_read_data = station[engine_page];

  // --------------------------------------------------------------------------
  // Connection macros
  // --------------------------------------------------------------------------

  logic [1:0]                 copy_write;
  logic [1:0]                 standby_hit;
  logic [1:0]                 macro_enable;
  logic [1:0]                 macro_write;
  logic [CM_ADDRESS_BITS-1:0] macro_address [2];
  logic                       source_page;
  cm_word_t                   source_word;
  cm_word_t                   write_word;

  // A copy write leaves the new page's station three edges after the
  // stream read of its word, when the old page is no longer read.
  always_comb begin
    for (int page = 0; page < 2; page++) begin
      copy_write[page]  = tag3_copy && (tag3_in_page != page[0]);
      standby_hit[page] = standby_op && (standby_page == page[0]);

      macro_enable[page] = !init_done || copy_write[page] || stream_read[page] || standby_hit[page];
      macro_write[page]  = !init_done || copy_write[page] || (standby_hit[page] && standby_write);

      if (!init_done) begin
        macro_address[page] = init_word;
      end else if (copy_write[page]) begin
        macro_address[page] = tag3_word;
      end else if (stream_read[page]) begin
        macro_address[page] = stream_word;
      end else begin
        macro_address[page] = standby_address;
      end
    end
  end

  // Shared write word
  // A segment write is a read-modify-write of the whole word.
  assign source_page = tag3_copy ? tag3_in_page : standby_page;

  // Constant part-selects only: Yosys read a variable one on the left-hand
  // side as a write of segment 0 alone.
  always_comb begin
    source_word = station[source_page];
    for (int segment = 0; segment < 8; segment++) begin
      if (raw_merge && (raw_segment_op == segment[2:0])) begin
        source_word[segment*32 +: 32] = raw_write_data_op;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!init_done) begin
      write_word <= EMPTY_WORD;
    end else if (tag3_copy || raw_merge) begin
      write_word <= source_word;
    end else if (engine_standby && mem_write) begin
      write_word <= mem_write_data;
    end
  end

  pxc_cm_memory u_cm_a (
    .clk          (clk),
    .chip_enable  (macro_enable[0]),
    .write_enable (macro_write[0]),
    .address      (macro_address[0]),
    .write_data   (write_word),
    .read_data    (station[0])
  );

  pxc_cm_memory u_cm_b (
    .clk          (clk),
    .chip_enable  (macro_enable[1]),
    .write_enable (macro_write[1]),
    .address      (macro_address[1]),
    .write_data   (write_word),
    .read_data    (station[1])
  );

  // --------------------------------------------------------------------------
  // Field stations
  // --------------------------------------------------------------------------

  cm_word_t                            in_word;
  cm_word_t                            out_word;
  logic [MIDDLES-1:0][SLOT_BITS-1:0]   read_field;
  logic [MIDDLES-1:0][SLOT_BITS-1:0]   read_station;
  logic [LANES-1:0][MIDDLE_BITS-1:0]   out_field [3];

  assign in_word  = station[tag3_in_page];
  assign out_word = station[tag3_out_page];

  // in_sel one station, rd_addr two, out_sel four
  always_ff @(posedge clk) begin
    for (int middle = 0; middle < MIDDLES; middle++) begin
      xi_select[middle]    <= get_in_sel(in_word, middle);
      read_field[middle]   <= get_rd_addr(out_word, middle);
      read_station[middle] <= read_field[middle];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      out_field[0][lane] <= get_out_sel(out_word, lane);
    end
    out_field[1] <= out_field[0];
    out_field[2] <= out_field[1];
    xo_select    <= out_field[2];
  end

  always_comb begin
    for (int middle = 0; middle < MIDDLES; middle++) begin
      ts_read_address[middle] = {read_page, read_station[middle]};
    end
  end

endmodule
