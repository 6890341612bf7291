// ============================================================================
// pxc_tb_runs_refused.sv : refused run
// ============================================================================

`timescale 1ns/1ps

module pxc_tb_runs_refused;

  import pxc_tb_pkg::*;
  import pxc_tb_page_pkg::*;

  initial begin
    wait (pxc_tb.started);
    if (run_name == "refused") begin
      pxc_tb.claim(300_000);
      refused();
      pxc_tb.finish_run();
    end
  end

  task automatic expect_refused(input string what);
    pxc_tb.port.expect_errors(32'h1 << ERR_REFUSED, what);
  endtask

  // ==========================================================================
  // refused
  // ==========================================================================

  task automatic refused();
    logic [31:0]    value;
    logic [31:0]    result_before;
    result_t        r;
    connection_page page = new();
    int             swap_mf;
    int             bad_opcodes [4] = '{0, 5, 6, 7};
    int             touched [7] = '{1, 2, 3, 4, 5, 62, 63};
    int             unlisted [11] = '{12'h007, 12'h009, 12'h00A, 12'h00F, 12'h018, 12'h01F, 12'h020,
                                      12'h104, 12'h405, 12'h810, 12'hFFF};

    // CONNECT from lane 0 right after reset: in_sel of every idle middle is 0
    pxc_tb.connect(0, 9, 6, 40, r);
    expect_equal("middle of the first CONNECT", 32'(r.middle), 32'd0);
    pxc_tb.connect(0, 9, 7, 41, r);
    pxc_tb.connect(1, 9, 6, 40, r);
    pxc_tb.connect(0, 12, 6, 41, r);
    pxc_tb.connect(0, 40, 0, 9, r);

    // Register map
    pxc_tb.port.check(ADDR_ID, ID_VALUE, "ID");
    pxc_tb.port.check(ADDR_COMMAND, 32'h0, "COMMAND");
    pxc_tb.port.write(ADDR_ARGUMENT, 32'hFFFF_FFFF);
    pxc_tb.port.check(ADDR_ARGUMENT, ARGUMENT_MASK, "ARGUMENT after all ones");
    pxc_tb.port.write(ADDR_WORD_SELECT, 32'hFFFF_FFFF);
    pxc_tb.port.check(ADDR_WORD_SELECT, WORD_SELECT_MASK, "WORD_SELECT after all ones");
    pxc_tb.port.read(ADDR_RESULT, result_before);
    pxc_tb.port.read(ADDR_MULTIFRAME, value);
    foreach (unlisted[k]) begin
      pxc_tb.port.write(12'(unlisted[k]), 32'hFFFF_FFFF);
      pxc_tb.port.check(12'(unlisted[k]), 32'h0, $sformatf("unlisted address 0x%03h", unlisted[k]));
    end
    pxc_tb.port.write(ADDR_ID, 32'hFFFF_FFFF);
    pxc_tb.port.write(ADDR_STATUS, 32'hFFFF_FFFF);
    pxc_tb.port.write(ADDR_MULTIFRAME, 32'hFFFF_FFFF);
    pxc_tb.port.write(ADDR_RESULT, 32'hFFFF_FFFF);
    pxc_tb.port.check(ADDR_ID, ID_VALUE, "ID after a write");
    pxc_tb.port.check(ADDR_STATUS, {27'h0, pxc_tb.active_bit, 3'b000}, "STATUS after a write");
    pxc_tb.port.check(ADDR_MULTIFRAME, value, "MULTIFRAME after a write");
    pxc_tb.port.check(ADDR_RESULT, result_before, "RESULT after a write");
    pxc_tb.port.check(ADDR_ARGUMENT, ARGUMENT_MASK, "ARGUMENT after unlisted writes");
    pxc_tb.port.check(ADDR_WORD_SELECT, WORD_SELECT_MASK, "WORD_SELECT after unlisted writes");
    pxc_tb.port.expect_errors(32'h0, "unlisted and read-only writes");
    pxc_tb.compare_word(63, PAGE_STANDBY, pxc_tb.standby_page.words[63], "after unlisted writes");

    // Bad opcodes, and a clear of one flag leaving the other
    foreach (bad_opcodes[k]) begin
      int opcode = bad_opcodes[k];
      pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(3'(opcode)));
      pxc_tb.port.status(value);
      expect_equal($sformatf("STATUS after opcode %0d", opcode), value & 32'h6, 32'h0);
      pxc_tb.port.expect_errors(32'h1 << ERR_BAD_COMMAND, $sformatf("opcode %0d", opcode));
    end
    pxc_tb.port.check(ADDR_RESULT, result_before, "RESULT after bad opcodes");

    // Active page content, then a write to it
    pxc_tb.commit_and_swap_after_lock(swap_mf);
    pxc_tb.port.select(40, PAGE_ACTIVE);
    pxc_tb.port.write(ADDR_WORD_DATA + 12'd5, 32'h1234_5678);
    pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(3'd6));
    pxc_tb.port.write(ADDR_ERROR, 32'h1 << ERR_BAD_COMMAND);
    pxc_tb.port.check(ADDR_ERROR, 32'h1 << ERR_WRITE_ACTIVE, "ERROR after clearing BAD_COMMAND alone");
    pxc_tb.port.expect_errors(32'h1 << ERR_WRITE_ACTIVE, "WORD_DATA write to the active page");
    pxc_tb.compare_word(40, PAGE_ACTIVE, pxc_tb.active_page.words[40], "after a write to the active page");
    pxc_tb.compare_word(40, PAGE_STANDBY, pxc_tb.standby_page.words[40], "after a write to the active page");

    // Refusals while BUSY, behind a CONNECT with a chain of 29 input steps
    build_chain(page, 29);
    pxc_tb.load_standby(page);
    pxc_tb.port.select(3, PAGE_STANDBY);
    r = pxc_tb.standby_page.connect(0, 1, 0, 2);
    pxc_tb.port.issue(OP_CONNECT, pxc_tb.port.argument(0, 1, 0, 2));
    pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(OP_CONNECT));
    expect_refused("CONNECT while BUSY");
    pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(OP_DISCONNECT));
    expect_refused("DISCONNECT while BUSY");
    pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(OP_LOOKUP));
    expect_refused("LOOKUP while BUSY");
    pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(OP_COMMIT));
    expect_refused("COMMIT while BUSY");
    pxc_tb.check_result("while BUSY, after refused commands");
    pxc_tb.port.check(ADDR_WORD_DATA + 12'd2, 32'h0, "refused read of the standby page");
    expect_refused("standby read while BUSY");
    pxc_tb.port.write(ADDR_WORD_DATA + 12'd2, 32'hCAFE_F00D);
    expect_refused("standby write while BUSY");
    pxc_tb.port.status(value);
    if (!value[STATUS_BUSY]) fail("BUSY fell before the refusals were all made, so some went unchecked");
    if (value[STATUS_PENDING]) fail("a COMMIT refused while BUSY left PENDING high");
    pxc_tb.port.select(40, PAGE_ACTIVE);
    pxc_tb.port.check(ADDR_WORD_DATA + 12'd6, pxc_tb.active_page.segment(40, 6), "active read while BUSY");
    pxc_tb.finish_command("the chain CONNECT", result_word(r));
    pxc_tb.port.expect_errors(32'h0, "chain CONNECT");
    foreach (touched[k]) pxc_tb.compare_word(touched[k], PAGE_STANDBY, pxc_tb.standby_page.words[touched[k]], "after refusals while BUSY");

    // Refusals while PENDING; a LOOKUP of the active page is served
    begin
      int low;
      int high;
      pxc_tb.commit(low, high);
      pxc_tb.port.status(value);
      if (!value[STATUS_PENDING]) fail("PENDING low right after COMMIT");
      pxc_tb.port.write(ADDR_ARGUMENT, pxc_tb.port.argument(9, 30, 9, 30));
      pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(OP_CONNECT));
      expect_refused("CONNECT while PENDING");
      pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(OP_DISCONNECT));
      expect_refused("DISCONNECT while PENDING");
      pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(OP_LOOKUP));
      expect_refused("LOOKUP of the standby page while PENDING");
      pxc_tb.port.write(ADDR_COMMAND, pxc_tb.port.command_word(OP_COMMIT));
      expect_refused("COMMIT while PENDING");
      pxc_tb.port.select(2, PAGE_STANDBY);
      pxc_tb.port.check(ADDR_WORD_DATA + 12'd0, 32'h0, "refused read of the standby page");
      expect_refused("standby read while PENDING");
      pxc_tb.port.write(ADDR_WORD_DATA + 12'd0, 32'h0BAD_0BAD);
      expect_refused("standby write while PENDING");
      pxc_tb.check_result("after a COMMIT and commands refused while PENDING");
      pxc_tb.lookup(6, 40, PAGE_ACTIVE);
      pxc_tb.wait_swap(low, high, swap_mf);
      pxc_tb.confirm_swap(swap_mf);
      pxc_tb.compare_word(2, PAGE_STANDBY, pxc_tb.standby_page.words[2], "after refusals while PENDING");
      pxc_tb.compare_word(30, PAGE_STANDBY, pxc_tb.standby_page.words[30], "after refusals while PENDING");
    end
  endtask

endmodule
