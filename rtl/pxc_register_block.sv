// ============================================================================
// pxc_register_block.sv : core side of the register port
// ============================================================================

module pxc_register_block
  import pxc_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // Management side, held stable while request is high
  input  logic                       request,
  input  logic                       held_write,
  input  logic [11:0]                held_address,
  input  logic [31:0]                held_write_data,
  output logic                       core_ack,
  output logic [31:0]                read_data,

  // Timebase
  input  logic                       locked,
  input  logic                       relocking,
  input  logic                       relocked,
  input  logic                       fs_missing,
  input  logic                       mfs_missing,
  input  logic [MULTIFRAME_BITS-1:0] multiframe,
  input  logic                       decision_near,

  // Connection hub
  input  logic                       init_done,
  input  logic                       pending,
  input  logic                       active_page,
  input  logic                       swap_decided,
  input  logic [MULTIFRAME_BITS-1:0] swap_multiframe,
  output logic                       commit_start,
  output logic                       commit_at,
  output logic [MULTIFRAME_BITS-1:0] commit_multiframe,
  output logic                       raw_start,
  output logic                       raw_write,
  output logic                       raw_active,
  output logic [CM_ADDRESS_BITS-1:0] raw_address,
  output logic [2:0]                 raw_segment,
  output logic [31:0]                raw_write_data,
  input  logic                       raw_done,
  input  logic [31:0]                raw_read_data,

  // Engine
  output logic                       cmd_start,
  output logic [2:0]                 cmd_opcode,
  output logic [LANE_BITS-1:0]       cmd_in_lane,
  output logic [SLOT_BITS-1:0]       cmd_in_slot,
  output logic [LANE_BITS-1:0]       cmd_out_lane,
  output logic [SLOT_BITS-1:0]       cmd_out_slot,
  output logic                       cmd_page,
  input  logic                       engine_busy,
  input  logic                       engine_done,
  input  logic                       result_valid,
  input  logic [LANE_BITS-1:0]       result_in_lane,
  input  logic [SLOT_BITS-1:0]       result_in_slot,
  input  logic [MIDDLE_BITS-1:0]     result_middle,
  input  logic [MOVES_BITS-1:0]      result_moves,
  input  logic                       error_input_used,
  input  logic                       error_output_used
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    WAIT_RAW,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request_sync;
  logic   dropped;
  logic   gate_enable;
  logic   gated_clk;

  pxc_sync2 #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // Reset is part of the enable so that the gated registers see their
  // synchronous reset.
  assign gate_enable = reset || request_sync || (state != IDLE) || engine_done;

  pxc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Held fields and decode
  // --------------------------------------------------------------------------

  logic                       field_write;
  logic [11:0]                field_address;
  logic [31:0]                field_data;
  logic                       select_id;
  logic                       select_status;
  logic                       select_error;
  logic                       select_multiframe;
  logic                       select_argument;
  logic                       select_command;
  logic                       select_result;
  logic                       select_word_select;
  logic                       select_word_data;
  logic [MULTIFRAME_BITS-1:0] commit_distance;
  logic                       commit_late;

  // The fields are copied once the synchronized request is seen, when they
  // have been stable for at least two core cycles.
  always_ff @(posedge gated_clk) begin
    if ((state == IDLE) && request_sync) begin
      field_write   <= held_write;
      field_address <= held_address;
      field_data    <= held_write_data;
    end

    if (state == DECODE) begin
      select_id          <= (field_address == ADDRESS_ID);
      select_status      <= (field_address == ADDRESS_STATUS);
      select_error       <= (field_address == ADDRESS_ERROR);
      select_multiframe  <= (field_address == ADDRESS_MULTIFRAME);
      select_argument    <= (field_address == ADDRESS_ARGUMENT);
      select_command     <= (field_address == ADDRESS_COMMAND);
      select_result      <= (field_address == ADDRESS_RESULT);
      select_word_select <= (field_address == ADDRESS_WORD_SELECT);
      select_word_data   <= (field_address[11:3] == ADDRESS_WORD_DATA0[11:3]);
      commit_distance    <= field_data[COMMAND_MULTIFRAME +: MULTIFRAME_BITS] - multiframe;
      commit_late        <= decision_near;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [LANE_BITS-1:0]   argument_in_lane;
  logic [SLOT_BITS-1:0]   argument_in_slot;
  logic [LANE_BITS-1:0]   argument_out_lane;
  logic [SLOT_BITS-1:0]   argument_out_slot;
  logic                   argument_page;
  logic [SLOT_BITS-1:0]   select_word;
  logic                   select_page;
  logic                   result_valid_reg;
  logic [LANE_BITS-1:0]   result_in_lane_reg;
  logic [SLOT_BITS-1:0]   result_in_slot_reg;
  logic [MIDDLE_BITS-1:0] result_middle_reg;
  logic [MOVES_BITS-1:0]  result_moves_reg;
  logic [10:0]            error_flags;
  logic                   command_running;
  logic                   lookup_active;
  logic                   redo;
  logic                   restart;

  // --------------------------------------------------------------------------
  // Access checks
  // --------------------------------------------------------------------------

  logic [2:0] opcode;
  logic       executing;
  logic       busy_view;
  logic       pending_view;
  logic       command_write;
  logic       opcode_known;
  logic       active_lookup;
  logic       command_closed;
  logic       command_refused;
  logic       commit_past;
  logic       commit_accept;
  logic       engine_accept;
  logic       write_active;
  logic       raw_refused;
  logic       raw_go;

  assign opcode        = field_data[COMMAND_OPCODE +: 3];
  assign executing     = (state == EXECUTE);
  assign busy_view     = command_running || engine_busy;
  assign pending_view  = pending || commit_start;
  assign command_write = executing && select_command && field_write;
  assign opcode_known  = (opcode == OPCODE_CONNECT) || (opcode == OPCODE_DISCONNECT) ||
                         (opcode == OPCODE_COMMIT) || (opcode == OPCODE_LOOKUP);
  assign active_lookup = (opcode == OPCODE_LOOKUP) && !argument_page;

  assign command_closed  = busy_view || (pending_view && !active_lookup);
  assign command_refused = command_write && opcode_known && command_closed;

  // AT multiframe must lie ahead, and its decision point must still come
  assign commit_past = field_data[COMMAND_AT] &&
                       ((commit_distance == '0) || commit_distance[MULTIFRAME_BITS-1] ||
                        ((commit_distance == MULTIFRAME_BITS'(1)) && commit_late));

  assign commit_accept = command_write && (opcode == OPCODE_COMMIT) && !command_closed && !commit_past;
  assign engine_accept = command_write && opcode_known && (opcode != OPCODE_COMMIT) && !command_closed;

  assign write_active = executing && select_word_data && field_write && !select_page;
  assign raw_refused  = executing && select_word_data && select_page && (busy_view || pending_view);
  assign raw_go       = executing && select_word_data && !write_active && !raw_refused;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (select_id) begin
      register_value = ID_VALUE;
    end
    if (select_status) begin
      register_value[STATUS_LOCKED]    = locked;
      register_value[STATUS_BUSY]      = busy_view;
      register_value[STATUS_PENDING]   = pending_view;
      register_value[STATUS_ACTIVE]    = active_page;
      register_value[STATUS_RELOCKING] = relocking;
    end
    if (select_error) begin
      register_value[ERROR_WRITE_ACTIVE:ERROR_REFUSED] = error_flags[5:0];
      register_value[ERROR_RELOCKED]                   = error_flags[8];
      register_value[ERROR_FS_MISSING]                 = error_flags[9];
      register_value[ERROR_MFS_MISSING]                = error_flags[10];
    end
    if (select_multiframe) begin
      register_value[MULTIFRAME_CURRENT +: MULTIFRAME_BITS] = multiframe;
      register_value[MULTIFRAME_SWAP +: MULTIFRAME_BITS]    = swap_multiframe;
    end
    if (select_argument) begin
      register_value[ARGUMENT_IN_LANE +: LANE_BITS]  = argument_in_lane;
      register_value[ARGUMENT_IN_SLOT +: SLOT_BITS]  = argument_in_slot;
      register_value[ARGUMENT_OUT_LANE +: LANE_BITS] = argument_out_lane;
      register_value[ARGUMENT_OUT_SLOT +: SLOT_BITS] = argument_out_slot;
      register_value[ARGUMENT_PAGE]                  = argument_page;
    end
    if (select_result) begin
      register_value[RESULT_IN_LANE +: LANE_BITS]  = result_in_lane_reg;
      register_value[RESULT_IN_SLOT +: SLOT_BITS]  = result_in_slot_reg;
      register_value[RESULT_MIDDLE +: MIDDLE_BITS] = result_middle_reg;
      register_value[RESULT_MOVES +: MOVES_BITS]   = result_moves_reg;
      register_value[RESULT_VALID]                 = result_valid_reg;
    end
    if (select_word_select) begin
      register_value[WORD_SELECT_WORD +: SLOT_BITS] = select_word;
      register_value[WORD_SELECT_PAGE]              = select_page;
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  logic complete;
  logic withdrawn;

  assign complete  = (executing && !raw_go) || ((state == WAIT_RAW) && raw_done);
  assign withdrawn = dropped || !request_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      state    <= IDLE;
      core_ack <= 1'b0;
      dropped  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          dropped <= 1'b0;
          if (request_sync && init_done) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          dropped <= withdrawn;
          state   <= EXECUTE;
        end
        EXECUTE, WAIT_RAW: begin
          dropped <= withdrawn;
          if (raw_go) begin
            state <= WAIT_RAW;
          end else if (complete) begin
            // A request withdrawn by a management reset is finished
            // without acknowledge, and a new one starts from IDLE.
            if (withdrawn) begin
              state <= IDLE;
            end else begin
              state    <= ACKNOWLEDGE;
              core_ack <= 1'b1;
            end
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            state    <= IDLE;
            core_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The holding register has no reset, so that a core reset never changes
  // data that the management side may be sampling.
  always_ff @(posedge gated_clk) begin
    if (complete) begin
      if (field_write) begin
        read_data <= '0;
      end else if (state == WAIT_RAW) begin
        read_data <= raw_read_data;
      end else begin
        read_data <= register_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      argument_in_lane  <= '0;
      argument_in_slot  <= '0;
      argument_out_lane <= '0;
      argument_out_slot <= '0;
      argument_page     <= 1'b0;
      select_word       <= '0;
      select_page       <= 1'b0;
    end else if (executing && field_write) begin
      if (select_argument) begin
        argument_in_lane  <= field_data[ARGUMENT_IN_LANE +: LANE_BITS];
        argument_in_slot  <= field_data[ARGUMENT_IN_SLOT +: SLOT_BITS];
        argument_out_lane <= field_data[ARGUMENT_OUT_LANE +: LANE_BITS];
        argument_out_slot <= field_data[ARGUMENT_OUT_SLOT +: SLOT_BITS];
        argument_page     <= field_data[ARGUMENT_PAGE];
      end
      if (select_word_select) begin
        select_word <= field_data[WORD_SELECT_WORD +: SLOT_BITS];
        select_page <= field_data[WORD_SELECT_PAGE];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error flags
  // --------------------------------------------------------------------------

  logic [10:0] error_set;
  logic [10:0] error_clear;

  always_comb begin
    error_set                     = '0;
    error_set[ERROR_REFUSED]      = command_refused || raw_refused;
    error_set[ERROR_INPUT_USED]   = error_input_used;
    error_set[ERROR_OUTPUT_USED]  = error_output_used;
    error_set[ERROR_PAST]         = command_write && (opcode == OPCODE_COMMIT) && !command_closed && commit_past;
    error_set[ERROR_BAD_COMMAND]  = command_write && !opcode_known;
    error_set[ERROR_WRITE_ACTIVE] = write_active;
    error_set[ERROR_RELOCKED]     = relocked;
    error_set[ERROR_FS_MISSING]   = fs_missing;
    error_set[ERROR_MFS_MISSING]  = mfs_missing;
  end

  assign error_clear = (executing && select_error && field_write) ? field_data[10:0] : '0;

  // Set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  // --------------------------------------------------------------------------
  // Engine commands
  // --------------------------------------------------------------------------

  logic swap_seen;
  logic command_finished;

  // A swap decision during a LOOKUP of the active page would mix two pages,
  // so that LOOKUP is run again once the engine is idle.
  assign swap_seen        = redo || swap_decided;
  assign command_finished = engine_done && command_running && !(lookup_active && swap_seen);

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_start       <= 1'b0;
      command_running <= 1'b0;
      lookup_active   <= 1'b0;
      redo            <= 1'b0;
      restart         <= 1'b0;
    end else begin
      cmd_start <= 1'b0;

      if (engine_accept) begin
        cmd_start       <= 1'b1;
        command_running <= 1'b1;
        lookup_active   <= active_lookup;
        redo            <= 1'b0;
      end else if (restart && !engine_busy) begin
        cmd_start <= 1'b1;
        restart   <= 1'b0;
      end else if (engine_done && command_running) begin
        if (lookup_active && swap_seen) begin
          restart <= 1'b1;
          redo    <= 1'b0;
        end else begin
          command_running <= 1'b0;
        end
      end else if (swap_decided && command_running) begin
        redo <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (engine_accept) begin
      cmd_opcode   <= opcode;
      cmd_in_lane  <= argument_in_lane;
      cmd_in_slot  <= argument_in_slot;
      cmd_out_lane <= argument_out_lane;
      cmd_out_slot <= argument_out_slot;
      cmd_page     <= argument_page;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      result_valid_reg   <= 1'b0;
      result_in_lane_reg <= '0;
      result_in_slot_reg <= '0;
      result_middle_reg  <= '0;
      result_moves_reg   <= '0;
    end else if (command_finished) begin
      result_valid_reg   <= result_valid;
      result_in_lane_reg <= result_in_lane;
      result_in_slot_reg <= result_in_slot;
      result_middle_reg  <= result_middle;
      result_moves_reg   <= result_moves;
    end
  end

  // --------------------------------------------------------------------------
  // Commit and raw access
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_start <= 1'b0;
      raw_start    <= 1'b0;
    end else begin
      commit_start <= commit_accept;
      raw_start    <= raw_go;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (commit_accept) begin
      commit_at         <= field_data[COMMAND_AT];
      commit_multiframe <= field_data[COMMAND_MULTIFRAME +: MULTIFRAME_BITS];
    end
  end

  assign raw_write      = field_write;
  assign raw_active     = !select_page;
  assign raw_address    = select_word;
  assign raw_segment    = field_address[2:0];
  assign raw_write_data = field_data;

endmodule
