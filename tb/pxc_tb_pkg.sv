// ============================================================================
// pxc_tb_pkg.sv : testbench constants, word fields and reporting
// ============================================================================

`timescale 1ns/1ps

package pxc_tb_pkg;

  // ==========================================================================
  // Frame structure
  // ==========================================================================

  localparam int LANES             = 16;
  localparam int MIDDLES           = 16;
  localparam int SLOTS             = 64;
  localparam int PERIODS           = 256;
  localparam int MULTIFRAME_CYCLES = SLOTS * PERIODS;
  localparam int LATENCY           = 69;
  localparam int LEAD              = 8;
  localparam int IDLE_SELECT       = 31;

  // Cycles after rst_n rises in which the release is still passing the
  // synchronizer, and in which the page initialization may still run
  localparam int RELEASE_GUARD     = 12;
  localparam int INIT_GUARD        = 80;

  // Cycles after rst_n falls in which the assertion is still on its way
  // to the egress stations, so egress words there are not judged
  localparam int RESET_SETTLE      = 8;

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h001;
  localparam logic [11:0] ADDR_ERROR       = 12'h002;
  localparam logic [11:0] ADDR_MULTIFRAME  = 12'h003;
  localparam logic [11:0] ADDR_ARGUMENT    = 12'h004;
  localparam logic [11:0] ADDR_COMMAND     = 12'h005;
  localparam logic [11:0] ADDR_RESULT      = 12'h006;
  localparam logic [11:0] ADDR_WORD_SELECT = 12'h008;
  localparam logic [11:0] ADDR_WORD_DATA   = 12'h010;

  localparam int          REVISION         = 1;
  localparam logic [31:0] ID_VALUE         = 32'h5058_0000 | (REVISION << 8) | MIDDLES;
  localparam logic [31:0] ARGUMENT_MASK    = 32'h13FF_03FF;
  localparam logic [31:0] WORD_SELECT_MASK = 32'h0000_013F;
  localparam logic [31:0] ERROR_MASK       = 32'h0000_073F;
  localparam logic [31:0] STATUS_MASK      = 32'h0000_001F;
  localparam logic [31:0] RESULT_MASK      = 32'hFF1F_03FF;

  localparam int STATUS_LOCKED    = 0;
  localparam int STATUS_BUSY      = 1;
  localparam int STATUS_PENDING   = 2;
  localparam int STATUS_ACTIVE    = 3;
  localparam int STATUS_RELOCKING = 4;

  localparam int ERR_REFUSED      = 0;
  localparam int ERR_INPUT_USED   = 1;
  localparam int ERR_OUTPUT_USED  = 2;
  localparam int ERR_PAST         = 3;
  localparam int ERR_BAD_COMMAND  = 4;
  localparam int ERR_WRITE_ACTIVE = 5;
  localparam int ERR_RELOCKED     = 8;
  localparam int ERR_FS_MISSING   = 9;
  localparam int ERR_MFS_MISSING  = 10;

  localparam logic [31:0] STROBE_FLAGS = 32'h0000_0600;

  localparam logic [2:0] OP_CONNECT    = 3'd1;
  localparam logic [2:0] OP_DISCONNECT = 3'd2;
  localparam logic [2:0] OP_COMMIT     = 3'd3;
  localparam logic [2:0] OP_LOOKUP     = 3'd4;

  localparam int RESULT_VALID = 31;

  localparam bit PAGE_ACTIVE  = 1'b0;
  localparam bit PAGE_STANDBY = 1'b1;

  // ==========================================================================
  // Connection word fields
  // ==========================================================================

  typedef logic [255:0] page_word_t;

  localparam page_word_t RESET_WORD = {16'h0, {80{1'b1}}, 160'h0};

  function automatic logic [3:0] in_sel_of(page_word_t w, int m);
    return w[4*m +: 4];
  endfunction

  function automatic logic [5:0] rd_addr_of(page_word_t w, int m);
    return w[64 + 6*m +: 6];
  endfunction

  function automatic logic [4:0] out_sel_of(page_word_t w, int j);
    return w[160 + 5*j +: 5];
  endfunction

  function automatic page_word_t with_in_sel(page_word_t w, int m, logic [3:0] lane);
    page_word_t r = w;
    r[4*m +: 4] = lane;
    return r;
  endfunction

  function automatic page_word_t with_rd_addr(page_word_t w, int m, logic [5:0] slot);
    page_word_t r = w;
    r[64 + 6*m +: 6] = slot;
    return r;
  endfunction

  function automatic page_word_t with_out_sel(page_word_t w, int j, logic [4:0] middle);
    page_word_t r = w;
    r[160 + 5*j +: 5] = middle;
    return r;
  endfunction

  // Middles named by some out_sel of the word
  function automatic logic [MIDDLES-1:0] named_middles(page_word_t w);
    logic [MIDDLES-1:0] named = '0;
    for (int j = 0; j < LANES; j++) begin
      if (out_sel_of(w, j) < 5'(MIDDLES)) named[out_sel_of(w, j)] = 1'b1;
    end
    return named;
  endfunction

  function automatic int lowest_set(logic [MIDDLES-1:0] set);
    for (int m = 0; m < MIDDLES; m++) begin
      if (set[m]) return m;
    end
    return -1;
  endfunction

  // Chain step on the output side: x and y change places in the word
  function automatic page_word_t exchange_output(page_word_t w, int x, int y);
    page_word_t r = w;
    for (int j = 0; j < LANES; j++) begin
      if (out_sel_of(w, j) == 5'(x)) r = with_out_sel(r, j, 5'(y));
      else if (out_sel_of(w, j) == 5'(y)) r = with_out_sel(r, j, 5'(x));
    end
    r = with_rd_addr(r, x, rd_addr_of(w, y));
    r = with_rd_addr(r, y, rd_addr_of(w, x));
    return r;
  endfunction

  // Chain step on the input side
  function automatic page_word_t exchange_input(page_word_t w, int x, int y);
    page_word_t r = w;
    r = with_in_sel(r, x, in_sel_of(w, y));
    r = with_in_sel(r, y, in_sel_of(w, x));
    return r;
  endfunction

  // ==========================================================================
  // Switched frames
  // ==========================================================================

  // A frame the timebase model expects to be switched. Where the outcome
  // is left open, either is set and an idle frame is accepted as well.
  typedef struct {
    longint start;
    int     period;
    int     multiframe;
    bit     either;
  } egress_frame_t;

  // ==========================================================================
  // Ingress word tags
  // ==========================================================================

  function automatic logic [31:0] mix32(logic [31:0] x);
    logic [31:0] h = x;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // The low half carries lane, offset in the frame and a hash of the cycle.
  // The high half is the frame start cycle scrambled by the low half, so
  // every bit toggles and the frame start can still be decoded at egress.
  function automatic logic [63:0] ingress_tag(longint cycle, int lane, longint frame_start);
    logic [31:0] hash;
    logic [31:0] low;
    logic [31:0] high;
    logic [5:0]  offset;
    offset = 6'(cycle - frame_start);
    hash   = mix32(32'(cycle) * 32'd16 + 32'(lane));
    low    = {4'(lane), offset, hash[21:0]};
    high   = 32'(frame_start) ^ mix32(low ^ 32'h5BD1_E995);
    return {high, low};
  endfunction

  function automatic longint tag_frame_start(logic [63:0] word);
    return longint'(word[63:32] ^ mix32(word[31:0] ^ 32'h5BD1_E995));
  endfunction

  function automatic int tag_lane(logic [63:0] word);
    return int'(word[31:28]);
  endfunction

  function automatic int tag_offset(logic [63:0] word);
    return int'(word[27:22]);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift64*, so that a run does not depend on the simulator's generator
  function automatic longint unsigned next_random(ref longint unsigned state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  // ==========================================================================
  // Missing strobe flags
  // ==========================================================================

  // Core cycles from a word at the pins to its flag
  localparam int FLAG_LATENCY = 4;

  // Words that the timebase model flags, per flag, since they were last
  // known to be cleared. A word that meets a clear in its window may have
  // been cleared or not, so it stays open until a read settles it.
  longint missing_words  [2][$];
  bit     missing_open   [2][$];
  int     missing_counts [2] = '{0, 0};
  int     missing_reads      = 0;
  int     missing_seen       = 0;

  function automatic int flag_bit(int flag);
    return (flag == 0) ? ERR_FS_MISSING : ERR_MFS_MISSING;
  endfunction

  function automatic void record_missing(int flag, longint cycle);
    missing_words[flag].push_back(cycle);
    missing_open[flag].push_back(1'b0);
    missing_counts[flag]++;
  endfunction

  function automatic void forget_missing();
    for (int flag = 0; flag < 2; flag++) begin
      missing_words[flag].delete();
      missing_open[flag].delete();
    end
  endfunction

  // Drops the words flagged before cycle, which are settled
  function automatic void settle_missing(int flag, longint cycle);
    while (missing_words[flag].size() > 0 && missing_words[flag][0] + FLAG_LATENCY < cycle) begin
      void'(missing_words[flag].pop_front());
      void'(missing_open[flag].pop_front());
    end
  endfunction

  // Flags that an ERROR read requested at first and acknowledged at last
  // must see, and flags that it may see
  function automatic void missing_window(longint first, longint last, output logic [31:0] sure,
                                         output logic [31:0] maybe);
    sure  = '0;
    maybe = '0;
    for (int flag = 0; flag < 2; flag++) begin
      foreach (missing_words[flag][k]) begin
        if (missing_words[flag][k] + FLAG_LATENCY < first && !missing_open[flag][k]) sure[flag_bit(flag)] = 1'b1;
        if (missing_words[flag][k] <= last) maybe[flag_bit(flag)] = 1'b1;
      end
    end
  endfunction

  function automatic void check_missing(logic [31:0] seen, longint first, longint last);
    logic [31:0] sure;
    logic [31:0] maybe;
    missing_window(first, last, sure, maybe);
    missing_reads++;
    if ((seen & STROBE_FLAGS) != 32'h0) missing_seen++;
    for (int flag = 0; flag < 2; flag++) begin
      int b = flag_bit(flag);
      if (seen[b] === 1'b1 && !maybe[b]) begin
        fail($sformatf("ERROR bit %0d set with no missing strobe since it was cleared", b));
      end else if (seen[b] !== 1'b1 && sure[b]) begin
        fail($sformatf("ERROR bit %0d clear after a missing strobe at cycle %0d", b, missing_words[flag][0]));
      end
      if (seen[b] !== 1'b1) settle_missing(flag, first);
    end
  endfunction

  // A write of ones to the flags, requested at first and acknowledged at last
  function automatic void clear_missing(logic [31:0] written, longint first, longint last);
    for (int flag = 0; flag < 2; flag++) begin
      if (!written[flag_bit(flag)]) continue;
      settle_missing(flag, first);
      foreach (missing_words[flag][k]) begin
        if (missing_words[flag][k] < last) missing_open[flag][k] = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  longint now_cycle     = 0;
  int     failures      = 0;
  int     failure_limit = 30;
  string  run_name      = "";

  function automatic void fail(string message);
    failures++;
    if (failures <= failure_limit) begin
      $display("BENCH FAIL cycle %0d (%s): %s", now_cycle, run_name, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", now_cycle, message);
  endfunction

  function automatic string page_name(bit page);
    if (page == PAGE_ACTIVE) return "active";
    return "standby";
  endfunction

  function automatic void expect_equal(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s read 0x%08h, expected 0x%08h", what, seen, expected));
    end
  endfunction

endpackage
