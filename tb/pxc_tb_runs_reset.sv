// ============================================================================
// pxc_tb_runs_reset.sv : core_reset and mgmt_reset runs
// ============================================================================

`timescale 1ns/1ps

module pxc_tb_runs_reset;

  import pxc_tb_pkg::*;
  import pxc_tb_page_pkg::*;

  initial begin
    wait (pxc_tb.started);
    case (run_name)
      "core_reset": begin pxc_tb.claim(400_000); core_reset_run(); pxc_tb.finish_run(); end
      "mgmt_reset": begin pxc_tb.claim(300_000); mgmt_reset_run(); pxc_tb.finish_run(); end
      default: ;
    endcase
  end

  // Management cycles for which reg_req is held after the acknowledge
  localparam int HOLD = 5;

  connection_page map = new();

  // A block map switched on the active page, with the standby equal to it
  task automatic map_in_service();
    int in_slots [4]  = '{1, 17, 40, 52};
    int out_slots [4] = '{9, 26, 33, 62};
    int swap_mf;
    if (!build_block(map, in_slots, out_slots, 7)) fail("bench model could not build the map");
    pxc_tb.load_standby(map);
    pxc_tb.commit_and_swap_after_lock(swap_mf);
  endtask

  // Registers that a core reset clears, read from the first management
  // cycle after rst_n rises
  task automatic check_cleared(input string what);
    logic [31:0] value;
    @(negedge pxc_tb.mgmt_clk);
    pxc_tb.port.drive(1'b0, ADDR_ARGUMENT, 32'h0);
    pxc_tb.port.finish_access(value);
    expect_equal({"ARGUMENT ", what}, value, 32'h0);
    pxc_tb.port.check(ADDR_WORD_SELECT, 32'h0, {"WORD_SELECT ", what});
    pxc_tb.port.check(ADDR_RESULT, 32'h0, {"RESULT ", what});
    pxc_tb.port.check(ADDR_ERROR, 32'h0, {"ERROR ", what});
    pxc_tb.port.check(ADDR_MULTIFRAME, 32'h0, {"MULTIFRAME ", what});
    pxc_tb.port.status(value);
    expect_equal({"STATUS ", what}, value & 32'h17, 32'h0);
  endtask

  task automatic release_core_reset();
    @(negedge pxc_tb.mgmt_clk);
    pxc_tb.lanes.rst_n = 1'b1;
  endtask

  // ==========================================================================
  // core_reset
  // ==========================================================================

  task automatic core_reset_run();
    logic [31:0]    value;
    logic [31:0]    first;
    bit             ok;
    result_t        r;
    connection_page page = new();
    int             low;
    int             high;
    int             chain_words [5] = '{1, 2, 4, 5, 35};

    // Core reset at each management cycle between the acknowledge and the
    // fall of reg_req: a write, a read and a command, none executed again
    for (int offset = 0; offset < HOLD; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        logic [31:0] pattern = 32'h1000_0205 | (32'(offset) << 20) | (32'(kind) << 16);
        if (kind == 1) pxc_tb.port.write(ADDR_ARGUMENT, pattern);
        if (kind == 2) pxc_tb.port.write(ADDR_ARGUMENT, pxc_tb.port.argument(3, 20 + offset, 4, 30 + offset));
        case (kind)
          0: pxc_tb.port.raise(1'b1, ADDR_ARGUMENT, pattern);
          1: pxc_tb.port.raise(1'b0, ADDR_ARGUMENT, 32'h0);
          default: pxc_tb.port.raise(1'b1, ADDR_COMMAND, pxc_tb.port.command_word(OP_CONNECT));
        endcase
        pxc_tb.port.wait_ack(first, ok);
        expect_equal("reg_rdata at the acknowledge", first, (kind == 1) ? pattern : 32'h0);
        for (int cycle = 0; cycle < HOLD; cycle++) begin
          if (cycle == offset) begin
            pxc_tb.lanes.rst_n = 1'b0;
            pxc_tb.core_reset_model();
          end
          @(negedge pxc_tb.mgmt_clk);
          if (pxc_tb.port.reg_ack !== 1'b1) fail($sformatf("reg_ack fell under a core reset at offset %0d", offset));
        end
        pxc_tb.port.reg_req = 1'b0;
        pxc_tb.port.wait_ack_low();
        release_core_reset();
        check_cleared($sformatf("after a core reset at offset %0d", offset));
        if (kind == 2) begin
          pxc_tb.compare_word(30 + offset, PAGE_STANDBY, RESET_WORD, "CONNECT acknowledged before a core reset");
          pxc_tb.compare_word(0, PAGE_STANDBY, RESET_WORD, "CONNECT acknowledged before a core reset");
        end
      end
    end

    // Requests forwarded while the core is in reset are executed once
    // after it: ARGUMENT keeps the write, and a CONNECT with the cleared
    // ARGUMENT places (0, 0) to (0, 0) with no OUTPUT_USED
    @(negedge pxc_tb.mgmt_clk);
    pxc_tb.port.drive(1'b1, ADDR_ARGUMENT, 32'h0350_0123);
    pxc_tb.lanes.rst_n = 1'b0;
    pxc_tb.core_reset_model();
    repeat (3) @(negedge pxc_tb.mgmt_clk);
    pxc_tb.lanes.rst_n = 1'b1;
    pxc_tb.port.finish_access(value);
    pxc_tb.port.check(ADDR_ARGUMENT, 32'h0350_0123, "ARGUMENT written across a core reset");
    @(negedge pxc_tb.mgmt_clk);
    pxc_tb.port.drive(1'b1, ADDR_COMMAND, pxc_tb.port.command_word(OP_CONNECT));
    pxc_tb.lanes.rst_n = 1'b0;
    pxc_tb.core_reset_model();
    repeat (3) @(negedge pxc_tb.mgmt_clk);
    pxc_tb.lanes.rst_n = 1'b1;
    pxc_tb.port.finish_access(value);
    r = pxc_tb.standby_page.connect(0, 0, 0, 0);
    pxc_tb.port.wait_idle();
    pxc_tb.port.check(ADDR_RESULT, result_word(r), "RESULT of a CONNECT issued across a core reset");
    pxc_tb.set_result(result_word(r));
    pxc_tb.port.expect_errors(32'h0, "CONNECT issued across a core reset");
    pxc_tb.compare_word(0, PAGE_STANDBY, pxc_tb.standby_page.words[0], "CONNECT issued across a core reset");

    // Core reset while the engine and the register block are idle
    pxc_tb.port.write(ADDR_ARGUMENT, 32'h0123_0045);
    pxc_tb.port.write(ADDR_WORD_SELECT, 32'h0000_0107);
    pxc_tb.lanes.wait_cycles(500);
    pxc_tb.core_reset(20);
    check_cleared("after a core reset while idle");
    pxc_tb.compare_word(0, PAGE_STANDBY, RESET_WORD, "after a core reset while idle");

    // Core reset in mid-traffic with a swap pending
    map_in_service();
    pxc_tb.lookup(0, 9, PAGE_ACTIVE);
    pxc_tb.disconnect(2, 26);
    pxc_tb.commit(low, high);
    pxc_tb.port.write(ADDR_WORD_SELECT, 32'h0000_0109);
    pxc_tb.port.write(ADDR_ARGUMENT, 32'h0210_0011);
    pxc_tb.lanes.wait_cycles(37);
    pxc_tb.core_reset(20);
    check_cleared("after a core reset in mid-traffic");
    pxc_tb.port.status(value);
    note($sformatf("STATUS.ACTIVE after a core reset: %0d", value[STATUS_ACTIVE]));
    pxc_tb.active_bit = value[STATUS_ACTIVE];
    pxc_tb.compare_word(9, PAGE_ACTIVE, RESET_WORD, "active page after a core reset");
    pxc_tb.compare_word(26, PAGE_STANDBY, RESET_WORD, "standby page after a core reset");
    pxc_tb.lookup(0, 9, PAGE_ACTIVE);

    // The dropped swap must not happen at the next decision point
    pxc_tb.lock_soon();
    pxc_tb.lanes.wait_until(pxc_tb.lanes.decision_cycle(1) + 3 * SLOTS);
    pxc_tb.port.status(value);
    expect_equal("STATUS after the dropped swap", value & 32'h1F, {27'h0, pxc_tb.active_bit, 3'b001});
    pxc_tb.port.check(ADDR_MULTIFRAME, 32'h0000_0001, "MULTIFRAME after the dropped swap");

    // Core reset while a CONNECT runs
    build_chain(page, 16);
    pxc_tb.load_standby(page);
    pxc_tb.port.write(ADDR_ARGUMENT, pxc_tb.port.argument(0, 1, 0, 2));
    pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(OP_CONNECT));
    pxc_tb.core_reset(20);
    check_cleared("after a core reset during a CONNECT");
    foreach (chain_words[k]) begin
      pxc_tb.compare_word(chain_words[k], PAGE_STANDBY, RESET_WORD, "after a core reset during a CONNECT");
    end
    pxc_tb.lock_soon();
    pxc_tb.lanes.wait_cycles(4 * SLOTS);

    release_with_scan_mode();
  endtask

  // ==========================================================================
  // Reset release with the scan bypass
  // ==========================================================================

  // Cycles from the rise of rst_n to slot 0 of the first frame that can be
  // switched, and the cycles by which the scan bypass shortens it
  localparam int FIRST_SWITCHED = 71;
  localparam int BYPASS_GAIN    = 2;

  // scan_mode changes only while rst_n is low. rst_n then rises a quarter
  // period after a clk edge, so the next edge is the first to see it high,
  // and the cycle of that edge is the release.
  task automatic reset_in_mode(input bit scan, output longint rise);
    pxc_tb.lanes.rst_n = 1'b0;
    pxc_tb.core_reset_model();
    pxc_tb.lanes.wait_cycles(4);
    pxc_tb.scan_mode = scan;
    pxc_tb.lanes.wait_cycles(12);
    #(pxc_tb.period_ns / 4.0);
    rise = now_cycle + 1;
    pxc_tb.lanes.rst_n = 1'b1;
  endtask

  // The lock strobe comes offset cycles after the release, and the frame
  // after the lock frame is switched or idle
  task automatic release_trial(input bit scan, input int offset, output bit switched);
    longint rise;
    longint first;
    reset_in_mode(scan, rise);
    pxc_tb.lanes.lock_at(rise + offset);
    first = rise + offset + SLOTS;
    pxc_tb.lanes.wait_until(first + LATENCY);
    switched = (pxc_tb.lanes.out_fs === 1'b1);
    pxc_tb.lanes.wait_until(first + LATENCY + SLOTS + 4);
  endtask

  // Binary search for the first lock offset whose next frame is switched
  task automatic release_threshold(input bit scan, output int first_switched);
    int early = 0;
    int late  = 16;
    bit switched;
    release_trial(scan, early, switched);
    if (switched) fail($sformatf("frame at %0d cycles after the release switched", early + SLOTS));
    release_trial(scan, late, switched);
    if (!switched) fail($sformatf("frame at %0d cycles after the release not switched", late + SLOTS));
    while (late - early > 1) begin
      int middle = (early + late) / 2;
      release_trial(scan, middle, switched);
      if (switched) late = middle;
      else early = middle;
    end
    first_switched = late + SLOTS;
    note($sformatf("scan_mode %0d: first switched frame starts %0d cycles after rst_n rises", scan, first_switched));
  endtask

  // Time from a request raised at the release of mgmt_rst_n to its
  // acknowledge. scan_mode changes while mgmt_rst_n is low, and the core
  // side of the bypass select has both inputs high.
  task automatic mgmt_release_latency(input bit scan, output realtime latency);
    logic [31:0] value;
    @(negedge pxc_tb.mgmt_clk);
    pxc_tb.port.mgmt_rst_n = 1'b0;
    pxc_tb.port.reg_req = 1'b0;
    repeat (2) @(negedge pxc_tb.mgmt_clk);
    pxc_tb.scan_mode = scan;
    mgmt_reset_pulse(3);
    pxc_tb.port.drive(1'b0, ADDR_ID, 32'h0);
    pxc_tb.port.finish_access(value);
    expect_equal("ID read from the release of mgmt_rst_n", value, ID_VALUE);
    latency = pxc_tb.port.ack_time - pxc_tb.port.request_time;
    note($sformatf("scan_mode %0d: ID read from the management release acknowledged after %0.1f ns", scan, latency));
  endtask

  task automatic release_with_scan_mode();
    int      func_first;
    int      scan_first;
    longint  rise;
    realtime func_latency;
    realtime scan_latency;
    realtime gain;
    realtime tolerance;

    // Core domain
    pxc_tb.lanes.open_release = 1'b1;
    release_threshold(1'b0, func_first);
    release_threshold(1'b1, scan_first);
    expect_equal("cycles from rst_n to the first switched frame", 32'(func_first), 32'(FIRST_SWITCHED));
    expect_equal("cycles from rst_n to the first switched frame with scan_mode high", 32'(scan_first),
                 32'(func_first - BYPASS_GAIN));
    pxc_tb.lanes.open_release = 1'b0;
    reset_in_mode(1'b0, rise);
    pxc_tb.lock_soon();

    // Management domain. The gain is exact when 10 ns is a whole number of
    // clk periods, and otherwise the core may see the request one
    // management cycle apart.
    mgmt_release_latency(1'b0, func_latency);
    mgmt_release_latency(1'b1, scan_latency);
    pxc_tb.scan_mode = 1'b0;
    gain = func_latency - scan_latency;
    tolerance = (10.0 / pxc_tb.period_ns == $floor(10.0 / pxc_tb.period_ns)) ? 0.01 : 10.01;
    if (gain < 20.0 - tolerance || gain > 20.0 + tolerance) begin
      fail($sformatf("scan_mode high shortens the first access after mgmt_rst_n by %0.1f ns, not two management cycles",
                     gain));
    end
    pxc_tb.port.expect_errors(32'h0, "reset release with scan_mode");
    pxc_tb.lanes.wait_cycles(4 * SLOTS);
  endtask

  // ==========================================================================
  // mgmt_reset
  // ==========================================================================

  task automatic mgmt_reset_pulse(input int cycles);
    pxc_tb.port.mgmt_rst_n = 1'b0;
    pxc_tb.port.reg_req = 1'b0;
    repeat (cycles) @(negedge pxc_tb.mgmt_clk);
    if (pxc_tb.port.reg_ack !== 1'b0) fail("reg_ack high during a management reset");
    pxc_tb.port.mgmt_rst_n = 1'b1;
  endtask

  task automatic mgmt_reset_run();
    logic [31:0]    value;
    logic [31:0]    rdata;
    bit             ok;
    result_t        r;
    connection_page page = new();
    int             distances [6] = '{20, 30, 40, 50, 55, 60};

    map_in_service();
    pxc_tb.port.write(ADDR_ARGUMENT, 32'h0320_0017);
    pxc_tb.port.select(33, PAGE_ACTIVE);

    // Management reset alone in mid-traffic, then an access at once
    @(negedge pxc_tb.mgmt_clk);
    mgmt_reset_pulse(3);
    pxc_tb.port.drive(1'b0, ADDR_ARGUMENT, 32'h0);
    pxc_tb.port.finish_access(value);
    expect_equal("ARGUMENT after a management reset", value, 32'h0320_0017);
    pxc_tb.port.check(ADDR_WORD_SELECT, 32'h0000_0021, "WORD_SELECT after a management reset");
    pxc_tb.port.check(ADDR_ERROR, 32'h0, "ERROR after a management reset");
    pxc_tb.port.status(value);
    expect_equal("STATUS after a management reset", value & 32'h17, 32'h1);
    pxc_tb.compare_word(33, PAGE_ACTIVE, pxc_tb.active_page.words[33], "after a management reset");

    // A read of an active word waits until the read stream reaches it, so
    // the management reset comes while the core still runs it. The write
    // that follows at once must get its own acknowledge.
    foreach (distances[variant]) begin
      int          word = (9 * variant + 3) % SLOTS;
      int          guard = 0;
      logic [31:0] fresh = 32'h0310_0000 + 32'(variant);
      pxc_tb.port.select(word, PAGE_ACTIVE);
      @(negedge pxc_tb.mgmt_clk);
      while (pxc_tb.lanes.floor_mod(pxc_tb.lanes.slot + 10 + LEAD + distances[variant] - word, SLOTS) > 1 && guard < 64) begin
        @(negedge pxc_tb.mgmt_clk);
        guard++;
      end
      pxc_tb.port.raise(1'b0, ADDR_WORD_DATA + 12'd5, 32'h0);
      @(negedge pxc_tb.mgmt_clk);
      mgmt_reset_pulse(3);
      pxc_tb.port.drive(1'b1, ADDR_ARGUMENT, fresh);
      pxc_tb.port.finish_access(rdata);
      pxc_tb.port.check(ADDR_ARGUMENT, fresh, "ARGUMENT written after a management reset");
      pxc_tb.port.check(ADDR_WORD_DATA + 12'd5, pxc_tb.active_page.segment(word, 5), "active read after a management reset");
    end

    // Management reset while a CONNECT runs: the command completes
    build_chain(page, 16);
    pxc_tb.load_standby(page);
    r = pxc_tb.standby_page.connect(0, 1, 0, 2);
    pxc_tb.port.write(ADDR_ARGUMENT, pxc_tb.port.argument(0, 1, 0, 2));
    pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(OP_CONNECT));
    @(negedge pxc_tb.mgmt_clk);
    mgmt_reset_pulse(4);
    @(negedge pxc_tb.mgmt_clk);
    pxc_tb.port.wait_idle();
    pxc_tb.port.check(ADDR_RESULT, result_word(r), "RESULT of a CONNECT across a management reset");
    pxc_tb.set_result(result_word(r));
    pxc_tb.port.expect_errors(32'h0, "CONNECT across a management reset");
    pxc_tb.compare_page(PAGE_STANDBY, pxc_tb.standby_page, "CONNECT across a management reset");

    // Management reset after the core has taken a standby write: the write
    // is completed with no acknowledge
    pxc_tb.port.select(40, PAGE_STANDBY);
    pxc_tb.port.raise(1'b1, ADDR_WORD_DATA + 12'd7, 32'h5A5A_0000);
    repeat (4) @(negedge pxc_tb.mgmt_clk);
    mgmt_reset_pulse(3);
    pxc_tb.standby_page.write_segment(40, 7, 32'h5A5A_0000);
    @(negedge pxc_tb.mgmt_clk);
    pxc_tb.compare_word(40, PAGE_STANDBY, pxc_tb.standby_page.words[40], "write cut off by a management reset");
    pxc_tb.port.expect_errors(32'h0, "mgmt_reset");
  endtask

endmodule
