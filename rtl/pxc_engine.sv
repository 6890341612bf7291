// ============================================================================
// pxc_engine.sv : rearrangement engine for the standby page
// ============================================================================

module pxc_engine
  import pxc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Command
  input  logic                   cmd_start,
  input  logic [2:0]             cmd_opcode,
  input  logic [LANE_BITS-1:0]   cmd_in_lane,
  input  logic [SLOT_BITS-1:0]   cmd_in_slot,
  input  logic [LANE_BITS-1:0]   cmd_out_lane,
  input  logic [SLOT_BITS-1:0]   cmd_out_slot,
  input  logic                   cmd_page,
  output logic                   busy,
  output logic                   done,

  // Result
  output logic                   result_valid,
  output logic [LANE_BITS-1:0]   result_in_lane,
  output logic [SLOT_BITS-1:0]   result_in_slot,
  output logic [MIDDLE_BITS-1:0] result_middle,
  output logic [MOVES_BITS-1:0]  result_moves,
  output logic                   error_input_used,
  output logic                   error_output_used,

  // Connection memory port
  output logic                   mem_request,
  output logic                   mem_write,
  output logic                   mem_active,
  output logic [SLOT_BITS-1:0]   mem_address,
  output cm_word_t               mem_write_data,
  input  logic                   mem_ready,
  input  logic                   mem_response,
  input  cm_word_t               mem_read_data
);

  // --------------------------------------------------------------------------
  // States and phases
  // --------------------------------------------------------------------------

  // The state says what the engine does in this cycle, and the phase says
  // which word of the command it is working on.
  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_FETCH,
    STATE_LOAD,
    STATE_DECIDE,
    STATE_EDIT,
    STATE_STORE,
    STATE_SCAN,
    STATE_CHOOSE,
    STATE_ENCODE,
    STATE_DONE
  } state_t;

  typedef enum logic [3:0] {
    PHASE_OUTPUT,
    PHASE_LOOKUP_SLOT,
    PHASE_LOOKUP_INPUT,
    PHASE_SEARCH_INPUT,
    PHASE_CHAIN,
    PHASE_SEARCH_CHAIN,
    PHASE_EXCHANGE_OUT,
    PHASE_EXCHANGE_IN,
    PHASE_CONNECT_IN,
    PHASE_CONNECT_OUT
  } phase_t;

  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);

  state_t state;
  state_t state_next;
  phase_t phase;
  phase_t phase_next;

  // --------------------------------------------------------------------------
  // Gated clock
  // --------------------------------------------------------------------------

  logic engine_clk;

  pxc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | cmd_start | reset),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // --------------------------------------------------------------------------
  // Registers on the gated clock
  // --------------------------------------------------------------------------

  // Command
  logic                   command_connect;
  logic                   command_disconnect;
  logic [LANE_BITS-1:0]   in_lane;
  logic [SLOT_BITS-1:0]   in_slot;
  logic [LANE_BITS-1:0]   out_lane;
  logic [SLOT_BITS-1:0]   out_slot;

  // Word and its fields
  cm_word_t               word;
  logic [SLOT_BITS-1:0]   word_index;
  logic [MIDDLES-1:0]     named;
  logic [MIDDLES-1:0]     hit;
  logic [SLOT_BITS-1:0]   hit_index;
  logic [MIDDLE_BITS-1:0] out_field;
  logic [SLOT_BITS-1:0]   slot_field;
  logic [SLOT_BITS-1:0]   slot_other;
  logic [LANE_BITS-1:0]   lane_field;
  logic [LANE_BITS-1:0]   lane_other;

  // Search
  logic [SLOT_BITS-1:0]   key;
  logic [MIDDLES-1:0]     free_out;
  logic [MIDDLES-1:0]     busy_in;
  logic [MIDDLES-1:0]     lane_match;
  logic                   direct;
  logic                   found;
  logic [SLOT_BITS-1:0]   found_word;

  // Middles and chain
  // The new connection goes on middle, and a chain trades middle with other.
  logic [MIDDLE_BITS-1:0] middle;
  logic [MIDDLES-1:0]     middle_mask;
  logic [MIDDLE_BITS-1:0] other;
  logic [MIDDLES-1:0]     other_mask;
  logic [SLOT_BITS-1:0]   chain_word;
  logic [SLOT_BITS-1:0]   chain_steps;
  logic [MOVES_BITS-1:0]  moves;

  // --------------------------------------------------------------------------
  // Field views of the held word
  // --------------------------------------------------------------------------

  logic [IN_SEL_BITS-1:0]  word_in_sel  [MIDDLES];
  logic [RD_ADDR_BITS-1:0] word_rd_addr [MIDDLES];
  logic [OUT_SEL_BITS-1:0] word_out_sel [LANES];
  logic [LANES-1:0]        lane_mask;

  always_comb begin
    for (int m = 0; m < MIDDLES; m++) begin
      word_in_sel[m]  = get_in_sel(word, m);
      word_rd_addr[m] = get_rd_addr(word, m);
    end
    for (int j = 0; j < LANES; j++) begin
      word_out_sel[j] = get_out_sel(word, j);
      lane_mask[j]    = out_lane == LANE_BITS'(j);
    end
  end

  // --------------------------------------------------------------------------
  // Per-middle compare of the held word
  // --------------------------------------------------------------------------

  // A middle is named when an out_sel of the word reads it, and hit when it
  // is also read at input slot key. Idle codes name no middle.
  logic [MIDDLES-1:0] named_now;
  logic [MIDDLES-1:0] hit_now;

  always_comb begin
    for (int m = 0; m < MIDDLES; m++) begin
      named_now[m] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        named_now[m] = named_now[m] | (word_out_sel[j] == MIDDLE_BITS'(m));
      end
      hit_now[m] = named_now[m] & (word_rd_addr[m] == key);
    end
  end

  // --------------------------------------------------------------------------
  // Field selection by middle
  // --------------------------------------------------------------------------

  logic [RD_ADDR_BITS-1:0] slot_of_middle;
  logic [RD_ADDR_BITS-1:0] slot_of_other;
  logic [IN_SEL_BITS-1:0]  lane_of_middle;
  logic [IN_SEL_BITS-1:0]  lane_of_other;
  logic [OUT_SEL_BITS-1:0] out_sel_of_lane;

  always_comb begin
    slot_of_middle  = '0;
    slot_of_other   = '0;
    lane_of_middle  = '0;
    lane_of_other   = '0;
    out_sel_of_lane = '0;
    for (int m = 0; m < MIDDLES; m++) begin
      slot_of_middle = slot_of_middle | (word_rd_addr[m] & {RD_ADDR_BITS{middle_mask[m]}});
      slot_of_other  = slot_of_other  | (word_rd_addr[m] & {RD_ADDR_BITS{other_mask[m]}});
      lane_of_middle = lane_of_middle | (word_in_sel[m]  & {IN_SEL_BITS{middle_mask[m]}});
      lane_of_other  = lane_of_other  | (word_in_sel[m]  & {IN_SEL_BITS{other_mask[m]}});
    end
    for (int j = 0; j < LANES; j++) begin
      out_sel_of_lane = out_sel_of_lane | (word_out_sel[j] & {OUT_SEL_BITS{lane_mask[j]}});
    end
  end

  // --------------------------------------------------------------------------
  // Lowest free middle
  // --------------------------------------------------------------------------

  // An empty set, which only a page written by raw accesses can give,
  // yields middle 0 so that the mask and the index always agree.
  function automatic logic [MIDDLES-1:0] lowest_mask(input logic [MIDDLES-1:0] set);
    logic [MIDDLES-1:0] below;
    logic [MIDDLES-1:0] mask;
    below[0] = 1'b0;
    for (int m = 1; m < MIDDLES; m++) begin
      below[m] = below[m-1] | set[m-1];
    end
    mask    = set & ~below;
    mask[0] = set[0] | ~(below[MIDDLES-1] | set[MIDDLES-1]);
    return mask;
  endfunction

  function automatic logic [MIDDLE_BITS-1:0] encode(input logic [MIDDLES-1:0] mask);
    logic [MIDDLE_BITS-1:0] index;
    index = '0;
    for (int m = 0; m < MIDDLES; m++) begin
      index = index | (MIDDLE_BITS'(m) & {MIDDLE_BITS{mask[m]}});
    end
    return index;
  endfunction

  function automatic logic [MIDDLES-1:0] decode(input logic [MIDDLE_BITS-1:0] index);
    logic [MIDDLES-1:0] mask;
    for (int m = 0; m < MIDDLES; m++) begin
      mask[m] = index == MIDDLE_BITS'(m);
    end
    return mask;
  endfunction

  logic [MIDDLES-1:0] free_in;
  logic [MIDDLES-1:0] middle_choice;
  logic [MIDDLES-1:0] other_choice;

  assign free_in       = ~busy_in;
  assign middle_choice = lowest_mask(free_in & (direct ? free_out : '1));
  assign other_choice  = lowest_mask(free_out);

  // --------------------------------------------------------------------------
  // Word edit
  // --------------------------------------------------------------------------

  logic     edit_clear;
  logic     edit_connect_in;
  logic     edit_connect_out;
  logic     edit_exchange_in;
  logic     edit_exchange_out;
  cm_word_t edited;

  assign edit_clear        = phase == PHASE_OUTPUT;
  assign edit_connect_in   = phase == PHASE_CONNECT_IN;
  assign edit_connect_out  = phase == PHASE_CONNECT_OUT;
  assign edit_exchange_in  = phase == PHASE_EXCHANGE_IN;
  assign edit_exchange_out = (phase == PHASE_CHAIN) | (phase == PHASE_EXCHANGE_OUT);

  // An exchange swaps middle and other wherever they appear, so a word
  // that carries connections on both moves each one to the other middle.
  always_comb begin
    edited = word;
    for (int m = 0; m < MIDDLES; m++) begin
      if (edit_connect_in && middle_mask[m]) begin
        edited = set_in_sel(edited, m, in_lane);
      end
      if (edit_exchange_in && middle_mask[m]) begin
        edited = set_in_sel(edited, m, lane_other);
      end
      if (edit_exchange_in && other_mask[m]) begin
        edited = set_in_sel(edited, m, lane_field);
      end
      if (edit_connect_out && middle_mask[m]) begin
        edited = set_rd_addr(edited, m, in_slot);
      end
      if (edit_exchange_out && middle_mask[m]) begin
        edited = set_rd_addr(edited, m, slot_other);
      end
      if (edit_exchange_out && other_mask[m]) begin
        edited = set_rd_addr(edited, m, slot_field);
      end
    end
    for (int j = 0; j < LANES; j++) begin
      if (edit_exchange_out && word_out_sel[j] == middle) begin
        edited = set_out_sel(edited, j, other);
      end
      if (edit_exchange_out && word_out_sel[j] == other) begin
        edited = set_out_sel(edited, j, middle);
      end
      if (edit_connect_out && lane_mask[j]) begin
        edited = set_out_sel(edited, j, middle);
      end
      if (edit_clear && lane_mask[j]) begin
        edited = set_out_sel(edited, j, IDLE_CODE);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  logic                 take;
  logic                 output_named;
  logic                 middle_named;
  logic                 input_used;
  logic                 scan_last;
  logic                 chain_more;
  logic                 hit_other;
  logic                 word_fresh;
  logic                 hit_valid;

  logic                 launch;
  logic [SLOT_BITS-1:0] launch_address;
  logic                 store;
  logic                 scan_begin;
  logic                 finish;
  logic                 fail_input;
  logic                 fail_output;
  logic                 connected;
  logic                 looked_up;
  logic                 count_move;
  logic                 chain_step;

  assign take         = mem_request & mem_ready;
  assign output_named = out_field < MIDDLE_BITS'(MIDDLES);
  assign middle_named = |(named & middle_mask);
  assign input_used   = |(busy_in & lane_match);
  assign scan_last    = hit_valid & (hit_index == LAST_SLOT);
  assign hit_other    = |(hit & other_mask);

  // The chain is cut after 64 input steps. A consistent page never needs
  // more, but a page written by raw accesses can make it loop for ever.
  assign chain_more   = found & (chain_steps != LAST_SLOT);

  always_comb begin
    state_next     = state;
    phase_next     = phase;
    launch         = 1'b0;
    launch_address = in_slot;
    store          = 1'b0;
    scan_begin     = 1'b0;
    finish         = 1'b0;
    fail_input     = 1'b0;
    fail_output    = 1'b0;
    connected      = 1'b0;
    looked_up      = 1'b0;
    count_move     = 1'b0;
    chain_step     = 1'b0;

    case (state)
      STATE_IDLE: begin
        if (cmd_start) begin
          launch         = 1'b1;
          launch_address = cmd_out_slot;
          phase_next     = PHASE_OUTPUT;
        end
      end

      STATE_FETCH: begin
        if (mem_response) begin
          state_next = STATE_LOAD;
        end
      end

      // Read-modify-write phases go straight to the edit
      STATE_LOAD: begin
        case (phase)
          PHASE_EXCHANGE_OUT,
          PHASE_EXCHANGE_IN,
          PHASE_CONNECT_IN,
          PHASE_CONNECT_OUT: state_next = STATE_EDIT;
          default:           state_next = STATE_DECIDE;
        endcase
      end

      STATE_DECIDE: begin
        case (phase)
          PHASE_OUTPUT: begin
            if (command_connect) begin
              if (output_named) begin
                finish      = 1'b1;
                fail_output = 1'b1;
              end else begin
                scan_begin = 1'b1;
                phase_next = PHASE_SEARCH_INPUT;
              end
            end else if (command_disconnect) begin
              if (output_named) begin
                state_next = STATE_EDIT;
              end else begin
                finish = 1'b1;
              end
            end else begin
              if (output_named) begin
                state_next = STATE_LOAD;
                phase_next = PHASE_LOOKUP_SLOT;
              end else begin
                finish = 1'b1;
              end
            end
          end

          PHASE_LOOKUP_SLOT: begin
            launch         = 1'b1;
            launch_address = slot_field;
            phase_next     = PHASE_LOOKUP_INPUT;
          end

          PHASE_LOOKUP_INPUT: begin
            finish    = 1'b1;
            looked_up = 1'b1;
          end

          // A word that no longer reads middle ends the chain with its own
          // exchange, done from the copy just read.
          PHASE_CHAIN: begin
            if (middle_named) begin
              scan_begin = 1'b1;
              phase_next = PHASE_SEARCH_CHAIN;
            end else begin
              state_next = STATE_EDIT;
            end
          end

          default: begin
            finish = 1'b1;
          end
        endcase
      end

      STATE_EDIT: begin
        store      = 1'b1;
        state_next = STATE_STORE;
      end

      STATE_STORE: begin
        if (take) begin
          case (phase)
            PHASE_OUTPUT: begin
              finish = 1'b1;
            end

            PHASE_CHAIN: begin
              count_move     = 1'b1;
              launch         = 1'b1;
              launch_address = in_slot;
              phase_next     = PHASE_CONNECT_IN;
            end

            PHASE_EXCHANGE_OUT: begin
              count_move     = 1'b1;
              launch         = 1'b1;
              launch_address = key;
              phase_next     = PHASE_EXCHANGE_IN;
            end

            PHASE_EXCHANGE_IN: begin
              count_move = 1'b1;
              chain_step = 1'b1;
              launch     = 1'b1;
              if (chain_more) begin
                launch_address = found_word;
                phase_next     = PHASE_CHAIN;
              end else begin
                launch_address = in_slot;
                phase_next     = PHASE_CONNECT_IN;
              end
            end

            PHASE_CONNECT_IN: begin
              launch         = 1'b1;
              launch_address = out_slot;
              phase_next     = PHASE_CONNECT_OUT;
            end

            PHASE_CONNECT_OUT: begin
              finish    = 1'b1;
              connected = 1'b1;
            end

            default: begin
              finish = 1'b1;
            end
          endcase
        end
      end

      STATE_SCAN: begin
        if (scan_last) begin
          if (phase == PHASE_SEARCH_INPUT) begin
            state_next = STATE_CHOOSE;
          end else begin
            launch         = 1'b1;
            launch_address = chain_word;
            phase_next     = PHASE_EXCHANGE_OUT;
          end
        end
      end

      STATE_CHOOSE: begin
        if (input_used) begin
          finish     = 1'b1;
          fail_input = 1'b1;
        end else begin
          state_next = STATE_ENCODE;
        end
      end

      STATE_ENCODE: begin
        launch = 1'b1;
        if (direct) begin
          launch_address = in_slot;
          phase_next     = PHASE_CONNECT_IN;
        end else begin
          launch_address = out_slot;
          phase_next     = PHASE_CHAIN;
        end
      end

      STATE_DONE: begin
        state_next = STATE_IDLE;
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase

    if (launch) begin
      state_next = STATE_FETCH;
    end
    if (scan_begin) begin
      state_next = STATE_SCAN;
    end
    if (finish) begin
      state_next = STATE_DONE;
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      state             <= STATE_IDLE;
      phase             <= PHASE_OUTPUT;
      busy              <= 1'b0;
      done              <= 1'b0;
      error_input_used  <= 1'b0;
      error_output_used <= 1'b0;
      mem_request       <= 1'b0;
      mem_write         <= 1'b0;
      mem_active        <= 1'b0;
      mem_address       <= '0;
      word_fresh        <= 1'b0;
      hit_valid         <= 1'b0;
    end else begin
      state             <= state_next;
      phase             <= phase_next;
      done              <= finish;
      error_input_used  <= fail_input;
      error_output_used <= fail_output;
      word_fresh        <= (state == STATE_SCAN) & mem_response;
      hit_valid         <= word_fresh;

      // Busy runs through the cycle of done
      if (state == STATE_IDLE && cmd_start) begin
        busy <= 1'b1;
      end else if (state == STATE_DONE) begin
        busy <= 1'b0;
      end

      // Only a LOOKUP of the active page reads by capture, and it never writes
      if (state == STATE_IDLE && cmd_start) begin
        mem_active <= (cmd_opcode == OPCODE_LOOKUP) & ~cmd_page;
      end

      // Memory requests
      if (launch) begin
        mem_request <= 1'b1;
        mem_write   <= 1'b0;
        mem_address <= launch_address;
      end else if (store) begin
        mem_request <= 1'b1;
        mem_write   <= 1'b1;
      end else if (scan_begin) begin
        mem_request <= 1'b1;
        mem_write   <= 1'b0;
        mem_address <= '0;
      end else if (take) begin
        mem_request <= (state == STATE_SCAN) & (mem_address != LAST_SLOT);
        mem_write   <= 1'b0;
        mem_address <= mem_address + SLOT_BITS'(state == STATE_SCAN);
      end
    end
  end

  assign mem_write_data = word;

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  // Command arguments
  always_ff @(posedge engine_clk) begin
    if (state == STATE_IDLE && cmd_start) begin
      command_connect    <= cmd_opcode == OPCODE_CONNECT;
      command_disconnect <= cmd_opcode == OPCODE_DISCONNECT;
      in_lane            <= cmd_in_lane;
      in_slot            <= cmd_in_slot;
      out_lane           <= cmd_out_lane;
      out_slot           <= cmd_out_slot;
    end
  end

  // Held word
  always_ff @(posedge engine_clk) begin
    if (mem_response && (state == STATE_FETCH || state == STATE_SCAN)) begin
      word <= mem_read_data;
    end else if (state == STATE_EDIT) begin
      word <= edited;
    end
  end

  // Compare stage
  always_ff @(posedge engine_clk) begin
    named     <= named_now;
    hit       <= hit_now;
    hit_index <= word_index;
  end

  // Fields of a fetched word
  always_ff @(posedge engine_clk) begin
    if (state == STATE_LOAD) begin
      out_field  <= out_sel_of_lane;
      slot_field <= slot_of_middle;
      slot_other <= slot_of_other;
      lane_field <= lane_of_middle;
      lane_other <= lane_of_other;
    end
  end

  // Search key
  always_ff @(posedge engine_clk) begin
    if (scan_begin) begin
      key <= (phase == PHASE_OUTPUT) ? in_slot : slot_field;
    end else if (state == STATE_DECIDE && phase == PHASE_LOOKUP_SLOT) begin
      key <= slot_field;
    end
  end

  // Search accumulation
  always_ff @(posedge engine_clk) begin
    if (scan_begin) begin
      word_index <= '1;
      busy_in    <= '0;
      found      <= 1'b0;
    end else if (state == STATE_SCAN) begin
      if (mem_response) begin
        word_index <= word_index + 1'b1;
      end
      if (hit_valid && phase == PHASE_SEARCH_INPUT) begin
        busy_in <= busy_in | hit;
      end
      if (hit_valid && phase == PHASE_SEARCH_CHAIN && !found && hit_other) begin
        found      <= 1'b1;
        found_word <= hit_index;
      end
    end
  end

  // The lanes written at input slot s are taken from word s as it passes
  always_ff @(posedge engine_clk) begin
    if (word_fresh && phase == PHASE_SEARCH_INPUT && word_index == in_slot) begin
      for (int m = 0; m < MIDDLES; m++) begin
        lane_match[m] <= word_in_sel[m] == in_lane;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (scan_begin && phase == PHASE_OUTPUT) begin
      free_out <= ~named;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (state == STATE_CHOOSE) begin
      direct <= |(free_in & free_out);
    end
  end

  // Middles
  always_ff @(posedge engine_clk) begin
    if (state == STATE_DECIDE && phase == PHASE_OUTPUT) begin
      middle      <= out_field;
      middle_mask <= decode(out_field);
    end else if (state == STATE_ENCODE) begin
      middle      <= encode(middle_choice);
      middle_mask <= middle_choice;
      other       <= encode(other_choice);
      other_mask  <= other_choice;
    end
  end

  // Chain
  always_ff @(posedge engine_clk) begin
    if (launch && phase_next == PHASE_CHAIN) begin
      chain_word <= launch_address;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (state == STATE_IDLE) begin
      moves       <= '0;
      chain_steps <= '0;
    end else begin
      if (count_move && moves != '1) begin
        moves <= moves + 1'b1;
      end
      if (chain_step) begin
        chain_steps <= chain_steps + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      result_valid   <= 1'b0;
      result_in_lane <= '0;
      result_in_slot <= '0;
      result_middle  <= '0;
      result_moves   <= '0;
    end else if (finish) begin
      result_valid   <= connected | looked_up;
      result_in_lane <= connected ? in_lane : (looked_up ? lane_field : '0);
      result_in_slot <= connected ? in_slot : (looked_up ? key : '0);
      result_middle  <= (connected | looked_up) ? middle : '0;
      result_moves   <= connected ? moves : '0;
    end
  end

endmodule
