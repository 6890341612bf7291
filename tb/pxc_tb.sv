// ============================================================================
// pxc_tb.sv : top-level testbench of pendant_xc
// ============================================================================

`timescale 1ns/1ps

module pxc_tb;

  import pxc_tb_pkg::*;
  import pxc_tb_page_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns = 1.0;
  logic clk       = 1'b0;
  logic mgmt_clk  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The 2.25 ns offset keeps mgmt_clk edges away from clk edges
  initial begin
    #2.25;
    forever #5.0 mgmt_clk = ~mgmt_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  pxc_tb_lanes lanes (.clk(clk));
  pxc_tb_port  port  (.mgmt_clk(mgmt_clk));

  logic        scan_mode = 1'b0;
  logic [15:0] scan_out;

  pendant_xc dut (
    .in_data    (lanes.in_data),
    .in_fs      (lanes.in_fs),
    .in_mfs     (lanes.in_mfs),
    .out_data   (lanes.out_data),
    .out_fs     (lanes.out_fs),
    .out_mfs    (lanes.out_mfs),
    .reg_req    (port.reg_req),
    .reg_we     (port.reg_we),
    .reg_addr   (port.reg_addr),
    .reg_wdata  (port.reg_wdata),
    .reg_ack    (port.reg_ack),
    .reg_rdata  (port.reg_rdata),
    .clk        (clk),
    .rst_n      (lanes.rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (port.mgmt_rst_n),
    .scan_en    (1'b0),
    .scan_mode  (scan_mode),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  pxc_tb_checker scoreboard (.lanes(lanes));

  pxc_tb_runs_map     runs_map ();
  pxc_tb_runs_control runs_control ();
  pxc_tb_runs_refused runs_refused ();
  pxc_tb_runs_timing  runs_timing ();
  pxc_tb_runs_reset   runs_reset ();

  // Sampled at the falling edge, so that a scan_mode change made at a rising
  // edge has reached scan_out through the netlist's gates.
  always @(negedge clk) begin
    if (scoreboard.checking && scan_mode === 1'b0 && scan_out !== 16'h0) begin
      fail($sformatf("scan_out 0x%04h with scan_mode low", scan_out));
    end
  end

  // ==========================================================================
  // Model state
  // ==========================================================================

  connection_page   active_page  = new();
  connection_page   standby_page = new();
  bit               active_bit   = 1'b0;
  int               last_swap    = 0;
  longint unsigned  random_state = 64'h9E37_79B9_7F4A_7C15;
  int               chains       = 0;
  int               refusals     = 0;

  // RESULT as the last CONNECT, DISCONNECT or LOOKUP wrote it, with the
  // bits that the command leaves undefined clear in result_known
  logic [31:0]      result_value = 32'h0;
  logic [31:0]      result_known = 32'hFFFF_FFFF;
  int               result_polls = 0;

  function automatic int random_below(int limit);
    return int'(next_random(random_state) % longint'(limit));
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================

  bit     started        = 1'b0;
  bit     claimed        = 1'b0;
  longint deadline_cycle = 3_000_000;

  function automatic void claim(longint cycles);
    claimed = 1'b1;
    deadline_cycle = cycles;
  endfunction

  task automatic finish_run();
    logic [31:0] value;
    lanes.wait_cycles(2 * SLOTS + LATENCY);
    $display("FIGURE cycles %0d", now_cycle);

    // Last look at the missing strobe flags
    port.read(ADDR_ERROR, value);
    if (lanes.irregular_words == 0 && missing_seen != 0) begin
      fail($sformatf("FS_MISSING or MFS_MISSING set in %0d ERROR reads with regular strobes", missing_seen));
    end
    $display("missing strobes: FS_MISSING %0d and MFS_MISSING %0d words, %0d irregular words, %0d ERROR reads, %0d with a flag",
             missing_counts[0], missing_counts[1], lanes.irregular_words, missing_reads, missing_seen);
    $display("register accesses %0d, egress frames checked %0d, idle egress cycles %0d",
             port.accesses, scoreboard.frames_checked, scoreboard.idle_cycles);
    $display("CONNECT chains %0d, CONNECT refusals %0d, swaps seen in the data %0d",
             chains, refusals, scoreboard.swaps_seen);
    $display("RESULT reads while BUSY %0d", result_polls);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  initial begin
    longint unsigned seed;
    if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state ^= seed * 64'hD1B5_4A32_D192_ED03;
    void'($value$plusargs("failure_limit=%d", failure_limit));
    $display("run %s, clk period %0.3f ns", run_name, period_ns);
    start_bench();
    started = 1'b1;
    lanes.wait_cycles(4);
    if (!claimed) begin
      fail($sformatf("no run named %s", run_name));
      finish_run();
    end
  end

  // Watchdog, and an early end once a run has failed often enough
  initial begin
    forever begin
      #1000;
      if (now_cycle > deadline_cycle) begin
        fail($sformatf("watchdog: run still going at cycle %0d", now_cycle));
        finish_run();
      end
      if (failures >= failure_limit) begin
        $display("stopping after %0d failed checks", failures);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // Both resets are held for five management cycles from time zero
  task automatic start_bench();
    logic [31:0] value;
    lanes.rst_n = 1'b0;
    port.mgmt_rst_n = 1'b0;
    repeat (5) @(posedge mgmt_clk);
    scoreboard.checking = 1'b1;
    @(negedge mgmt_clk);
    port.mgmt_rst_n = 1'b1;
    lanes.rst_n = 1'b1;
    port.monitor_on = 1'b1;
    port.ack_limit = 2000;
    port.check(ADDR_ID, ID_VALUE, "ID");
    port.ack_limit = 400;
    port.status(value);
    active_bit = value[STATUS_ACTIVE];
    expect_equal("STATUS after reset", value & ~(32'h1 << STATUS_ACTIVE), 32'h0);
  endtask

  // The model side of a core reset: both pages empty, no swap pending
  function automatic void core_reset_model();
    active_page.clear();
    standby_page.clear();
    scoreboard.set_map(active_page);
    scoreboard.cancel_swap();
    lanes.strobes_on = 1'b0;
    set_result(32'h0);
  endfunction

  task automatic core_reset(input int low_cycles);
    lanes.rst_n = 1'b0;
    core_reset_model();
    lanes.wait_cycles(low_cycles);
    lanes.rst_n = 1'b1;
  endtask

  // Lock a little later, on the regular strobes
  task automatic lock_soon(input int cycles = 100);
    lanes.lock_at(now_cycle + cycles);
    lanes.wait_cycles(cycles + 1);
  endtask

  task automatic load_standby(connection_page target);
    for (int t = 0; t < SLOTS; t++) port.write_word(t, target.words[t], standby_page.words[t]);
    standby_page.copy_from(target);
  endtask

  task automatic compare_word(input int word, input bit page, input page_word_t expected, input string what);
    page_word_t value;
    port.read_word(word, page, value);
    if (value !== expected) begin
      fail($sformatf("%s word %0d of the %s page reads %h, expected %h", what, word,
                     page_name(page), value, expected));
    end
  endtask

  // Raw comparison of the words that differ from reset content, or of all
  task automatic compare_page(input bit page, input connection_page expected, input string what,
                              input bit every_word = 1'b0);
    for (int t = 0; t < SLOTS; t++) begin
      if (every_word || expected.words[t] !== RESET_WORD) compare_word(t, page, expected.words[t], what);
    end
  endtask

  // Returns at the falling mgmt_clk edge before the first one at or after
  // cycle, so that a request raised next is raised there
  task automatic align_request(input longint cycle);
    lanes.wait_until(cycle - 40);
    @(negedge mgmt_clk);
    while (now_cycle + 10.0 / period_ns < cycle) @(negedge mgmt_clk);
  endtask

  // COMMIT with AT = 0. The swap lands between the multiframes that an
  // acceptance at the request and at the acknowledge would give.
  task automatic commit(output int low, output int high);
    logic [31:0] unused;
    bit          ok;
    port.raise(1'b1, ADDR_COMMAND, port.command_word(OP_COMMIT));
    low = lanes.swap_multiframe_now();
    scoreboard.expect_swap(standby_page, low, low + 1);
    port.wait_ack(unused, ok);
    high = lanes.swap_multiframe_now();
    if (scoreboard.swap_pending && scoreboard.swap_high > high) scoreboard.swap_high = high;
    port.reg_req = 1'b0;
    port.wait_ack_low();
  endtask

  // Waits for PENDING to fall after the decision, then checks ACTIVE and
  // MULTIFRAME against the swap window
  task automatic wait_swap(input int low, input int high, output int swap_mf);
    logic [31:0] value;
    for (int mf = low; mf <= high; mf++) begin
      lanes.wait_until(lanes.decision_cycle(mf) + 2 * SLOTS + 16);
      port.status(value);
      if (!value[STATUS_PENDING]) break;
    end
    if (value[STATUS_PENDING]) port.wait_not_pending(20);
    active_bit = !active_bit;
    port.status(value);
    expect_equal("STATUS.ACTIVE after a swap", 32'(value[STATUS_ACTIVE]), 32'(active_bit));
    port.read(ADDR_MULTIFRAME, value);
    swap_mf = int'(value[31:16]);
    if (swap_mf < low || swap_mf > high) begin
      fail($sformatf("MULTIFRAME gives the swap at %0d, outside %0d to %0d", swap_mf, low, high));
    end
    last_swap = swap_mf;
    active_page.copy_from(standby_page);
  endtask

  // The data must show the swap at the multiframe that MULTIFRAME gave
  task automatic confirm_swap(input int swap_mf);
    longint limit = now_cycle + 4 * SLOTS * PERIODS;
    while (scoreboard.swap_pending && now_cycle < limit) lanes.wait_cycles(SLOTS);
    if (scoreboard.swap_pending) begin
      fail("the egress data never showed the swap");
      scoreboard.cancel_swap();
      scoreboard.set_map(active_page);
    end else if (swap_mf < scoreboard.swap_seen_low || swap_mf > scoreboard.swap_seen_high) begin
      fail($sformatf("egress data places the swap between multiframes %0d and %0d, MULTIFRAME says %0d",
                     scoreboard.swap_seen_low, scoreboard.swap_seen_high, swap_mf));
    end
  endtask

  // COMMIT while unlocked, then lock: the swap is due at multiframe 1
  task automatic commit_and_swap_after_lock(output int swap_mf);
    int low;
    int high;
    commit(low, high);
    lock_soon();
    wait_swap(low, high, swap_mf);
    confirm_swap(swap_mf);
  endtask

  task automatic commit_and_swap(output int swap_mf);
    int low;
    int high;
    commit(low, high);
    wait_swap(low, high, swap_mf);
    confirm_swap(swap_mf);
  endtask

  // ==========================================================================
  // RESULT
  // ==========================================================================

  function automatic void set_result(logic [31:0] value, logic [31:0] known = 32'hFFFF_FFFF);
    result_value = value & known;
    result_known = known;
  endfunction

  function automatic bit is_result(logic [31:0] value, logic [31:0] expected, logic [31:0] known);
    return (value & known) === (expected & known);
  endfunction

  task automatic check_result(input string what);
    logic [31:0] value;
    port.read(ADDR_RESULT, value);
    expect_equal({"RESULT ", what}, value & result_known, result_value);
  endtask

  // Waits for BUSY to fall. RESULT is read after every STATUS poll that
  // finds BUSY high, and with early set before the first poll as well. A
  // RESULT read that the next poll still finds BUSY must give the previous
  // result, the read that BUSY fell after may give either, and the read
  // after that must give the new one.
  task automatic finish_command(input string what, input logic [31:0] expected,
                                input logic [31:0] known = 32'hFFFF_FFFF, input bit early = 1'b0);
    logic [31:0] status;
    logic [31:0] value;
    bit          open_read = 1'b0;
    bit          previous;
    if (early) begin
      port.read(ADDR_RESULT, value);
      open_read = 1'b1;
    end
    for (int poll = 0; poll < 200; poll++) begin
      port.status(status);
      previous = is_result(value, result_value, result_known);
      if (open_read && status[STATUS_BUSY]) begin
        result_polls++;
        if (!previous) begin
          fail($sformatf("RESULT read 0x%08h while %s was BUSY, previous result 0x%08h", value, what,
                         result_value));
        end
      end else if (open_read && !previous && !is_result(value, expected, known)) begin
        fail($sformatf("RESULT read 0x%08h as %s ended, neither the previous 0x%08h nor the new 0x%08h", value,
                       what, result_value, expected & known));
      end
      if (!status[STATUS_BUSY]) break;
      port.read(ADDR_RESULT, value);
      open_read = 1'b1;
    end
    if (status[STATUS_BUSY]) fail("STATUS.BUSY never fell");
    port.read(ADDR_RESULT, value);
    expect_equal({"RESULT of ", what}, value & known, expected & known);
    set_result(expected, known);
  endtask

  // ==========================================================================
  // Checked commands
  // ==========================================================================

  // A failed CONNECT defines only RESULT.VALID
  task automatic connect(input int in_lane, input int in_slot, input int out_lane, input int out_slot,
                         output result_t r);
    logic [31:0] flags;
    string       what;
    what = $sformatf("CONNECT (%0d, %0d) to (%0d, %0d)", in_lane, in_slot, out_lane, out_slot);
    r = standby_page.connect(in_lane, in_slot, out_lane, out_slot);
    if (r.status == CONNECT_STUCK) fail({"bench model found no way for ", what});
    if (r.moves > 0) chains++;
    if (r.status != CONNECT_OK) refusals++;
    port.issue(OP_CONNECT, port.argument(in_lane, in_slot, out_lane, out_slot));
    if (r.valid) finish_command(what, result_word(r));
    else finish_command(what, 32'h0, 32'h1 << RESULT_VALID);
    flags = 32'h0;
    if (r.status == CONNECT_INPUT_USED) flags = 32'h1 << ERR_INPUT_USED;
    if (r.status == CONNECT_OUTPUT_USED) flags = 32'h1 << ERR_OUTPUT_USED;
    port.expect_errors(flags, what);
  endtask

  task automatic disconnect(input int out_lane, input int out_slot);
    string what = $sformatf("DISCONNECT (%0d, %0d)", out_lane, out_slot);
    standby_page.disconnect(out_lane, out_slot);
    port.issue(OP_DISCONNECT, port.argument(0, 0, out_lane, out_slot));
    finish_command(what, 32'h0);
    port.expect_errors(32'h0, what);
  endtask

  task automatic lookup(input int out_lane, input int out_slot, input bit page);
    result_t r;
    string   what;
    what = $sformatf("LOOKUP (%0d, %0d) of the %s page", out_lane, out_slot, page_name(page));
    r = (page == PAGE_ACTIVE) ? active_page.lookup(out_lane, out_slot) : standby_page.lookup(out_lane, out_slot);
    port.issue(OP_LOOKUP, port.argument(0, 0, out_lane, out_slot, page));
    finish_command(what, result_word(r), 32'hFFFF_FFFF, page == PAGE_ACTIVE);
    port.expect_errors(32'h0, what);
  endtask

endmodule
