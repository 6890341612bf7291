// ============================================================================
// pxc_scan_shift_tb.sv : scan chain shift test on the netlist
// ============================================================================

`timescale 1ns/1ps

module pxc_scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int WINDOW     = 256;
  localparam int MAX_SHIFTS = 8192;

  logic [1023:0] in_data;
  logic          in_fs;
  logic          in_mfs;
  wire  [1023:0] out_data;
  wire           out_fs;
  wire           out_mfs;
  logic          reg_req;
  logic          reg_we;
  logic [11:0]   reg_addr;
  logic [31:0]   reg_wdata;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  logic          clk;
  logic          rst_n;
  logic          mgmt_clk;
  logic          mgmt_rst_n;
  logic          scan_en;
  logic          scan_mode;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;

  pendant_xc dut (.*);

  // ==========================================================================
  // Shift clocks
  // ==========================================================================

  // Both domains shift at 10 ns and in phase. Stimulus and samples move on
  // the falling edge, away from every capture edge.
  initial clk = 1'b0;
  always #5.0 clk = ~clk;
  initial mgmt_clk = 1'b0;
  always #5.0 mgmt_clk = ~mgmt_clk;

  // ==========================================================================
  // Chain report
  // ==========================================================================

  int    chain_length [CHAINS];
  string chain_domain [CHAINS];
  bit    chain_listed [CHAINS];

  task automatic read_chain_report(input string path, output int errors);
    int    file;
    int    fields;
    int    chain;
    int    flops;
    string line;
    string domain;

    errors = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open chain report %s", path);
      errors = 1;
      return;
    end

    // Header, then one line per chain
    void'($fgets(line, file));
    if (line.substr(0, 4) != "chain") begin
      $display("chain report %s has no header line", path);
      errors++;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line == "") continue;
      fields = $sscanf(line, "%d %s %d", chain, domain, flops);
      if (fields != 3 || chain < 0 || chain >= CHAINS || flops < 1 || chain_listed[chain]
          || !(domain == "clk" || domain == "mgmt_clk")) begin
        $display("unparsed chain report line: %s", line);
        errors++;
        continue;
      end
      chain_listed[chain] = 1'b1;
      chain_length[chain] = flops;
      chain_domain[chain] = domain;
    end
    $fclose(file);

    for (int c = 0; c < CHAINS; c++) begin
      if (!chain_listed[c]) begin
        $display("chain %0d is missing from the chain report", c);
        errors++;
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [CHAINS-1:0] applied  [MAX_SHIFTS+1];
  logic [CHAINS-1:0] observed [MAX_SHIFTS+1];
  int                shifts;
  int                seed = 32'h5ca1ab1e;

  // A bit applied ahead of shift k leaves the last flop of a chain of n
  // flops after shift k+n-1. Each stage inverts through QN, so an odd chain
  // returns the complement.
  function automatic bit follows_pattern(input int chain, input int length, input bit inverted, input int from);
    for (int n = from; n <= shifts; n++) begin
      if (observed[n][chain] !== (applied[n - length + 1][chain] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Latency and polarity that explain the observed stream, for the report.
  // The search runs to the end because Icarus crashes on a string return
  // from inside a loop.
  function automatic string diagnose(input int chain);
    int    unknown;
    string finding;

    unknown = 0;
    for (int n = shifts - WINDOW + 1; n <= shifts; n++) begin
      if (observed[n][chain] === 1'bx || observed[n][chain] === 1'bz) unknown++;
    end

    finding = "pattern not found at scan_out";
    for (int length = shifts - WINDOW / 2; length >= 1; length--) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (follows_pattern(chain, length, polarity != 0, shifts - WINDOW / 2 + 1)) begin
          finding = $sformatf("pattern found after %0d shifts, %0s", length, polarity ? "inverted" : "true");
        end
      end
    end
    if (unknown > 0) begin
      finding = $sformatf("unknown at scan_out in %0d of the last %0d shifts", unknown, WINDOW);
    end
    return finding;
  endfunction

  initial begin
    string report;
    int    errors;
    int    longest;
    int    failed;
    bit    inverted;
    bit    chain_failed;
    int    first_bad;

    if (!$value$plusargs("chains=%s", report)) begin
      $display("no chain report given (+chains=PATH)");
      $display("SCAN-SHIFT FAIL");
      $finish;
    end
    read_chain_report(report, errors);
    if (errors != 0) begin
      $display("SCAN-SHIFT FAIL");
      $finish;
    end

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_length[c] > longest) longest = chain_length[c];
    end
    shifts = longest + WINDOW;
    if (shifts > MAX_SHIFTS) begin
      $display("chain of %0d flops is longer than the testbench holds", longest);
      $display("SCAN-SHIFT FAIL");
      $finish;
    end

    // Functional inputs quiet, shift conditions
    in_data    = '0;
    in_fs      = 1'b0;
    in_mfs     = 1'b0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    scan_mode  = 1'b1;
    scan_en    = 1'b1;

    // Both resets are held deasserted, as in a shift procedure. With
    // scan_mode the synchronizers are bypassed and the reset pipe flops are
    // in the chains, so a reset pin reaches only D inputs (masked by scan_en)
    // and the clear of the four synchronizer flops outside the chains.
    // +hold_reset shifts with both asserted.
    rst_n      = $test$plusargs("hold_reset") ? 1'b0 : 1'b1;
    mgmt_rst_n = rst_n;

    applied[1] = $random(seed);
    scan_in    = applied[1];
    for (int n = 1; n <= shifts; n++) begin
      @(negedge clk);
      observed[n] = scan_out;
      if (n < shifts) begin
        applied[n + 1] = $random(seed);
        scan_in        = applied[n + 1];
      end
    end

    // Compare every shift from the chain length on
    $display("rst_n %b, mgmt_rst_n %b, %0d shifts at 10 ns", rst_n, mgmt_rst_n, shifts);
    $display("chain  domain    length  scan_out  result");
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      inverted     = chain_length[c] % 2;
      chain_failed = !follows_pattern(c, chain_length[c], inverted, chain_length[c]);
      $display("%-6d %-9s %6d  %-8s  %s", c, chain_domain[c], chain_length[c],
               inverted ? "inverted" : "true", chain_failed ? "FAIL" : "pass");
      if (chain_failed) begin
        failed++;
        first_bad = chain_length[c];
        while (observed[first_bad][c] === (applied[first_bad - chain_length[c] + 1][c] ^ inverted)) first_bad++;
        $display("       first mismatch after shift %0d: %s", first_bad, diagnose(c));
      end
    end

    $display("scan_shift: %0d passed, %0d failed", CHAINS - failed, failed);
    $display("SCAN-SHIFT %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
