// ============================================================================
// pxc_tb_port.sv : register port requester and handshake monitor
// ============================================================================

`timescale 1ns/1ps

interface pxc_tb_port (input logic mgmt_clk);

  import pxc_tb_pkg::*;

  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [11:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        mgmt_rst_n = 1'b0;

  int      ack_limit     = 400;
  longint  request_cycle = 0;
  longint  ack_cycle     = 0;
  realtime request_time  = 0.0;
  realtime ack_time      = 0.0;
  int      accesses      = 0;

  // ==========================================================================
  // Handshake monitor
  // ==========================================================================

  // Samples are taken at mgmt_clk edges, as a synchronous requester sees
  // the port. A management reset lets reg_ack fall under a high reg_req.
  logic        seen_req   = 1'b0;
  logic        seen_ack   = 1'b0;
  logic [31:0] seen_rdata = '0;
  int          reset_age  = 0;
  bit          monitor_on = 1'b0;

  always @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) reset_age = 0;
    else if (reset_age < 1000) reset_age++;

    if (monitor_on && mgmt_rst_n && reset_age > 1) begin
      if (reg_ack === 1'b1 && seen_ack === 1'b0 && seen_req !== 1'b1) begin
        fail("reg_ack rose with no request");
      end
      if (reg_ack === 1'b0 && seen_ack === 1'b1 && seen_req === 1'b1 && reset_age > 6) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (reg_ack === 1'b1 && seen_ack === 1'b1 && reg_rdata !== seen_rdata) begin
        fail($sformatf("reg_rdata moved from 0x%08h to 0x%08h under reg_ack", seen_rdata, reg_rdata));
      end
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack unknown");
    end
    seen_req   = reg_req;
    seen_ack   = reg_ack;
    seen_rdata = reg_rdata;
  end

  // ==========================================================================
  // Handshake steps
  // ==========================================================================

  // Raise a request, after reg_ack is low, at a falling edge
  task automatic raise(input bit write, input logic [11:0] address, input logic [31:0] data);
    int guard = 0;
    @(negedge mgmt_clk);
    while (reg_ack !== 1'b0 || !mgmt_rst_n) begin
      @(negedge mgmt_clk);
      guard++;
      if (guard > ack_limit) begin
        fail("reg_ack never fell before a new request");
        return;
      end
    end
    drive(write, address, data);
  endtask

  // Raise a request at once, for a caller that knows reg_ack is low
  task automatic drive(input bit write, input logic [11:0] address, input logic [31:0] data);
    reg_we        = write;
    reg_addr      = address;
    reg_wdata     = data;
    reg_req       = 1'b1;
    request_cycle = now_cycle;
    request_time  = $realtime;
  endtask

  task automatic finish_access(output logic [31:0] rdata);
    bit ok;
    wait_ack(rdata, ok);
    reg_req = 1'b0;
    if (ok) observe_errors(rdata);
    if (ok) wait_ack_low();
    accesses++;
  endtask

  // reg_rdata is taken at the first edge at which reg_ack is high
  task automatic wait_ack(output logic [31:0] rdata, output bit ok);
    int guard = 0;
    ok = 1'b0;
    rdata = '0;
    do begin
      @(negedge mgmt_clk);
      guard++;
      if (guard > ack_limit) begin
        fail($sformatf("no acknowledge for an access (write %0d) to 0x%03h", reg_we, reg_addr));
        return;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    ack_cycle = now_cycle;
    ack_time = $realtime;
    ok = 1'b1;
    if (reg_we && rdata !== 32'h0) begin
      fail($sformatf("reg_rdata 0x%08h on the acknowledge of a write to 0x%03h", rdata, reg_addr));
    end
  endtask

  task automatic wait_ack_low();
    int guard = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge mgmt_clk);
      guard++;
      if (guard > ack_limit) begin
        fail("reg_ack stayed high after reg_req fell");
        return;
      end
    end
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    bit ok;
    raise(write, address, data);
    wait_ack(rdata, ok);
    reg_req = 1'b0;
    if (ok) observe_errors(rdata);
    if (ok) wait_ack_low();
    accesses++;
  endtask

  // Every ERROR read is held against the timebase model's missing strobes,
  // and every write of ones to them is passed on to it
  function automatic void observe_errors(logic [31:0] rdata);
    if (reg_addr != ADDR_ERROR) return;
    if (reg_we) clear_missing(reg_wdata, request_cycle, ack_cycle);
    else check_missing(rdata, request_cycle, ack_cycle);
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0, data);
  endtask

  // The missing strobe flags of ERROR are left to the timebase model
  task automatic check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [31:0] mask = (address == ADDR_ERROR) ? ~STROBE_FLAGS : 32'hFFFF_FFFF;
    read(address, data);
    expect_equal(what, data & mask, expected & mask);
  endtask

  task automatic status(output logic [31:0] value);
    read(ADDR_STATUS, value);
  endtask

  // Reads ERROR and clears what it read
  task automatic take_errors(output logic [31:0] flags);
    read(ADDR_ERROR, flags);
    if (flags != 32'h0) write(ADDR_ERROR, flags);
  endtask

  task automatic expect_errors(input logic [31:0] expected, input string what);
    logic [31:0] flags;
    take_errors(flags);
    expect_equal({what, ": ERROR"}, flags & ~STROBE_FLAGS, expected & ~STROBE_FLAGS);
  endtask

  // Every flag as given, the model's prediction aside
  task automatic expect_all_errors(input logic [31:0] expected, input string what);
    logic [31:0] flags;
    take_errors(flags);
    expect_equal({what, ": ERROR"}, flags, expected);
  endtask

  // ==========================================================================
  // Commands
  // ==========================================================================

  function automatic logic [31:0] argument(int in_lane, int in_slot, int out_lane, int out_slot,
                                           bit page = PAGE_STANDBY);
    return {3'b0, page, 2'b0, 6'(out_slot), 4'(out_lane), 6'b0, 6'(in_slot), 4'(in_lane)};
  endfunction

  function automatic logic [31:0] command_word(logic [2:0] opcode, bit at = 1'b0, int mf = 0);
    return {16'(mf), 7'b0, at, 5'b0, opcode};
  endfunction

  task automatic issue(input logic [2:0] opcode, input logic [31:0] arg);
    write(ADDR_ARGUMENT, arg);
    write(ADDR_COMMAND, command_word(opcode));
  endtask

  task automatic wait_idle(input int limit = 200);
    logic [31:0] value;
    for (int poll = 0; poll < limit; poll++) begin
      status(value);
      if (!value[STATUS_BUSY]) return;
    end
    fail("STATUS.BUSY never fell");
  endtask

  task automatic wait_not_pending(input int limit = 400);
    logic [31:0] value;
    for (int poll = 0; poll < limit; poll++) begin
      status(value);
      if (!value[STATUS_PENDING]) return;
    end
    fail("STATUS.PENDING never fell");
  endtask

  // ==========================================================================
  // Raw page access
  // ==========================================================================

  task automatic select(input int word, input bit page);
    write(ADDR_WORD_SELECT, {23'h0, page, 2'b0, 6'(word)});
  endtask

  task automatic read_word(input int word, input bit page, output page_word_t value);
    logic [31:0] data;
    select(word, page);
    for (int k = 0; k < 8; k++) begin
      read(ADDR_WORD_DATA + 12'(k), data);
      value[32*k +: 32] = data;
    end
  endtask

  // Writes the segments of a standby word that differ from its old value
  task automatic write_word(input int word, input page_word_t value, input page_word_t old);
    if (value === old) return;
    select(word, PAGE_STANDBY);
    for (int k = 0; k < 8; k++) begin
      if (value[32*k +: 32] !== old[32*k +: 32]) write(ADDR_WORD_DATA + 12'(k), value[32*k +: 32]);
    end
  endtask

endinterface
