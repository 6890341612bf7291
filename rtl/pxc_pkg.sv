// ============================================================================
// pxc_pkg.sv : shared constants, register map and word fields
// ============================================================================

// The 17-middle variant is built with PXC_MIDDLES=17 defined on the command
// line, so that every module sees the same value.
`ifndef PXC_MIDDLES
`define PXC_MIDDLES 16
`endif

// Most modules use a few of these constants, so unused ones are not flagged.
// verilator lint_off UNUSEDPARAM
package pxc_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int LANES           = 16;
  localparam int WIDTH           = 64;
  localparam int SLOTS           = 64;
  localparam int PERIODS         = 256;
  localparam int MIDDLES         = `PXC_MIDDLES;
  localparam int LATENCY         = 69;
  localparam int LEAD            = 8;

  localparam int LANE_BITS       = 4;
  localparam int SLOT_BITS       = 6;
  localparam int PERIOD_BITS     = 8;
  localparam int MULTIFRAME_BITS = 16;
  localparam int MIDDLE_BITS     = 5;
  localparam int MOVES_BITS      = 7;
  localparam int TS_ADDRESS_BITS = SLOT_BITS + 1;
  localparam int CM_WORD_BITS    = 256;
  localparam int CM_ADDRESS_BITS = SLOT_BITS;

  localparam logic [MIDDLE_BITS-1:0] IDLE_CODE = 5'd31;

  typedef logic [CM_WORD_BITS-1:0] cm_word_t;

  // --------------------------------------------------------------------------
  // Opcodes
  // --------------------------------------------------------------------------

  localparam logic [2:0] OPCODE_CONNECT    = 3'd1;
  localparam logic [2:0] OPCODE_DISCONNECT = 3'd2;
  localparam logic [2:0] OPCODE_COMMIT     = 3'd3;
  localparam logic [2:0] OPCODE_LOOKUP     = 3'd4;

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h001;
  localparam logic [11:0] ADDRESS_ERROR       = 12'h002;
  localparam logic [11:0] ADDRESS_MULTIFRAME  = 12'h003;
  localparam logic [11:0] ADDRESS_ARGUMENT    = 12'h004;
  localparam logic [11:0] ADDRESS_COMMAND     = 12'h005;
  localparam logic [11:0] ADDRESS_RESULT      = 12'h006;
  localparam logic [11:0] ADDRESS_WORD_SELECT = 12'h008;
  localparam logic [11:0] ADDRESS_WORD_DATA0  = 12'h010;
  localparam logic [11:0] ADDRESS_WORD_DATA1  = 12'h011;
  localparam logic [11:0] ADDRESS_WORD_DATA2  = 12'h012;
  localparam logic [11:0] ADDRESS_WORD_DATA3  = 12'h013;
  localparam logic [11:0] ADDRESS_WORD_DATA4  = 12'h014;
  localparam logic [11:0] ADDRESS_WORD_DATA5  = 12'h015;
  localparam logic [11:0] ADDRESS_WORD_DATA6  = 12'h016;
  localparam logic [11:0] ADDRESS_WORD_DATA7  = 12'h017;

  localparam int          REVISION = 1;
  localparam logic [31:0] ID_VALUE = 32'h5058_0000 + 32'(REVISION * 256) + 32'(MIDDLES);

  // --------------------------------------------------------------------------
  // Register bit positions
  // --------------------------------------------------------------------------

  // STATUS
  localparam int STATUS_LOCKED       = 0;
  localparam int STATUS_BUSY         = 1;
  localparam int STATUS_PENDING      = 2;
  localparam int STATUS_ACTIVE       = 3;
  localparam int STATUS_RELOCKING    = 4;

  // ERROR
  localparam int ERROR_REFUSED       = 0;
  localparam int ERROR_INPUT_USED    = 1;
  localparam int ERROR_OUTPUT_USED   = 2;
  localparam int ERROR_PAST          = 3;
  localparam int ERROR_BAD_COMMAND   = 4;
  localparam int ERROR_WRITE_ACTIVE  = 5;
  localparam int ERROR_RELOCKED      = 8;
  localparam int ERROR_FS_MISSING    = 9;
  localparam int ERROR_MFS_MISSING   = 10;

  // ARGUMENT
  localparam int ARGUMENT_IN_LANE    = 0;
  localparam int ARGUMENT_IN_SLOT    = 4;
  localparam int ARGUMENT_OUT_LANE   = 16;
  localparam int ARGUMENT_OUT_SLOT   = 20;
  localparam int ARGUMENT_PAGE       = 28;

  // COMMAND
  localparam int COMMAND_OPCODE      = 0;
  localparam int COMMAND_AT          = 8;
  localparam int COMMAND_MULTIFRAME  = 16;

  // RESULT
  localparam int RESULT_IN_LANE      = 0;
  localparam int RESULT_IN_SLOT      = 4;
  localparam int RESULT_MIDDLE       = 16;
  localparam int RESULT_MOVES        = 24;
  localparam int RESULT_VALID        = 31;

  // WORD_SELECT
  localparam int WORD_SELECT_WORD    = 0;
  localparam int WORD_SELECT_PAGE    = 8;

  // MULTIFRAME
  localparam int MULTIFRAME_CURRENT  = 0;
  localparam int MULTIFRAME_SWAP     = 16;

  // --------------------------------------------------------------------------
  // Connection word fields
  // --------------------------------------------------------------------------

  localparam int IN_SEL_BITS   = LANE_BITS;
  localparam int RD_ADDR_BITS  = SLOT_BITS;
  localparam int OUT_SEL_BITS  = MIDDLE_BITS;

  localparam int IN_SEL_BASE   = 0;
  localparam int RD_ADDR_BASE  = IN_SEL_BITS * MIDDLES;
  localparam int OUT_SEL_BASE  = (IN_SEL_BITS + RD_ADDR_BITS) * MIDDLES;
  localparam int USED_BITS     = OUT_SEL_BASE + OUT_SEL_BITS * LANES;

  function automatic int in_sel_lsb(input int middle);
    return IN_SEL_BASE + IN_SEL_BITS * middle;
  endfunction

  function automatic int rd_addr_lsb(input int middle);
    return RD_ADDR_BASE + RD_ADDR_BITS * middle;
  endfunction

  function automatic int out_sel_lsb(input int lane);
    return OUT_SEL_BASE + OUT_SEL_BITS * lane;
  endfunction

  // Field read
  function automatic logic [IN_SEL_BITS-1:0] get_in_sel(input cm_word_t word, input int middle);
    return word[in_sel_lsb(middle) +: IN_SEL_BITS];
  endfunction

  function automatic logic [RD_ADDR_BITS-1:0] get_rd_addr(input cm_word_t word, input int middle);
    return word[rd_addr_lsb(middle) +: RD_ADDR_BITS];
  endfunction

  function automatic logic [OUT_SEL_BITS-1:0] get_out_sel(input cm_word_t word, input int lane);
    return word[out_sel_lsb(lane) +: OUT_SEL_BITS];
  endfunction

  // Field write
  function automatic cm_word_t set_in_sel(input cm_word_t word, input int middle, input logic [IN_SEL_BITS-1:0] value);
    cm_word_t result;
    result = word;
    result[in_sel_lsb(middle) +: IN_SEL_BITS] = value;
    return result;
  endfunction

  function automatic cm_word_t set_rd_addr(input cm_word_t word, input int middle, input logic [RD_ADDR_BITS-1:0] value);
    cm_word_t result;
    result = word;
    result[rd_addr_lsb(middle) +: RD_ADDR_BITS] = value;
    return result;
  endfunction

  function automatic cm_word_t set_out_sel(input cm_word_t word, input int lane, input logic [OUT_SEL_BITS-1:0] value);
    cm_word_t result;
    result = word;
    result[out_sel_lsb(lane) +: OUT_SEL_BITS] = value;
    return result;
  endfunction

  // Word with no connection
  function automatic cm_word_t make_empty_word();
    cm_word_t result;
    result = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      result[out_sel_lsb(lane) +: OUT_SEL_BITS] = IDLE_CODE;
    end
    return result;
  endfunction

  localparam cm_word_t EMPTY_WORD = make_empty_word();

endpackage
// verilator lint_on UNUSEDPARAM
