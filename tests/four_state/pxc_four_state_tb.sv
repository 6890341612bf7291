// ============================================================================
// pxc_four_state_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module pxc_four_state_tb;

  logic [1023:0] in_data;
  logic          in_fs;
  logic          in_mfs;
  logic [1023:0] out_data;
  logic          out_fs;
  logic          out_mfs;
  logic          reg_req;
  logic          reg_we;
  logic [11:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          clk;
  logic          rst_n;
  logic          mgmt_clk;
  logic          mgmt_rst_n;
  logic          scan_en;
  logic          scan_mode;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  pendant_xc dut (.*);

  // Clocks
  initial clk = 1'b0;
  always #0.5 clk = ~clk;
  initial mgmt_clk = 1'b0;
  always #5.0 mgmt_clk = ~mgmt_clk;

  int  failures = 0;
  bit  core_checked = 1'b0;
  bit  mgmt_checked = 1'b0;

  // ID, and ERROR with its strobe flags
  logic [11:0] read_addresses[2] = '{12'h000, 12'h002};

  // Egress must be known from the eighth core cycle after rst_n falls
  always @(posedge clk) begin
    if (core_checked && ((^out_data === 1'bx) || (^{out_fs, out_mfs, scan_out} === 1'bx))) begin
      failures++;
      if (failures < 5) $display("unknown egress or scan output at %0t ns", $time);
    end
  end

  always @(posedge mgmt_clk) begin
    if (mgmt_checked && (^reg_ack === 1'bx)) begin
      failures++;
      if (failures < 5) $display("unknown reg_ack at %0t ns", $time);
    end
  end

  initial begin
    bit no_reset;
    no_reset = $test$plusargs("no_reset");

    // Inputs known, resets open until the clocks run
    in_data   = '0;
    in_fs     = 1'b0;
    in_mfs    = 1'b0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = '0;
    rst_n      = 1'b1;
    mgmt_rst_n = 1'b1;
    #20;

    // Both resets, asserted away from the clock edges
    if (!no_reset) begin
      rst_n      = 1'b0;
      mgmt_rst_n = 1'b0;
    end
    repeat (8) @(posedge clk);
    #0.1 core_checked = 1'b1;
    repeat (4) @(posedge mgmt_clk);
    #0.1 mgmt_checked = 1'b1;
    #100;
    rst_n      = 1'b1;
    mgmt_rst_n = 1'b1;

    // Wait out initialization, then read ID and ERROR
    #2000;
    foreach (read_addresses[index]) begin
      @(posedge mgmt_clk);
      reg_addr = read_addresses[index];
      reg_req  = 1'b1;
      fork
        begin
          wait (reg_ack === 1'b1);
          @(posedge mgmt_clk);
          if (^reg_rdata === 1'bx) begin
            failures++;
            $display("unknown reg_rdata with reg_ack high, address 0x%03h", read_addresses[index]);
          end
          reg_req = 1'b0;
          wait (reg_ack === 1'b0);
        end
        begin
          #5000;
          failures++;
          $display("no acknowledge within 5 us, address 0x%03h", read_addresses[index]);
        end
      join_any
      disable fork;
      #200;
    end

    if (failures == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL %0d checks", failures);
    $finish;
  end

endmodule
