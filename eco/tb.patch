diff --git a/design.json b/design.json
index 427ad32..cc4a715 100644
--- a/design.json
+++ b/design.json
@@ -71,7 +71,9 @@
       "+test=after_swap",
       "+test=lookup_active",
       "+test=refused",
-      "+test=r1_chain"
+      "+test=r1_chain",
+      "+test=missing_strobes",
+      "+test=missing_clear"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/pxc_tb.sv b/tb/pxc_tb.sv
index 9d5a002..aca93c8 100644
--- a/tb/pxc_tb.sv
+++ b/tb/pxc_tb.sv
@@ -113,8 +113,17 @@ module pxc_tb;
   endfunction
 
   task automatic finish_run();
+    logic [31:0] value;
     lanes.wait_cycles(2 * SLOTS + LATENCY);
     $display("FIGURE cycles %0d", now_cycle);
+
+    // Last look at the missing strobe flags
+    port.read(ADDR_ERROR, value);
+    if (lanes.irregular_words == 0 && missing_seen != 0) begin
+      fail($sformatf("FS_MISSING or MFS_MISSING set in %0d ERROR reads with regular strobes", missing_seen));
+    end
+    $display("missing strobes: FS_MISSING %0d and MFS_MISSING %0d words, %0d irregular words, %0d ERROR reads, %0d with a flag",
+             missing_counts[0], missing_counts[1], lanes.irregular_words, missing_reads, missing_seen);
     $display("register accesses %0d, egress frames checked %0d, idle egress cycles %0d",
              port.accesses, scoreboard.frames_checked, scoreboard.idle_cycles);
     $display("CONNECT chains %0d, CONNECT refusals %0d, swaps seen in the data %0d",
diff --git a/tb/pxc_tb_lanes.sv b/tb/pxc_tb_lanes.sv
index e1440f6..d3d5ead 100644
--- a/tb/pxc_tb_lanes.sv
+++ b/tb/pxc_tb_lanes.sv
@@ -49,6 +49,7 @@ interface pxc_tb_lanes (input logic clk);
   bit     lock_open         = 1'b0;
   longint reset_fall_cycle  = 0;
   longint reset_rise_cycle  = 0;
+  int     irregular_words   = 0;
   int     relocks           = 0;
   int     mf_relocks        = 0;
   longint last_relock_cycle = -1;
@@ -110,6 +111,7 @@ interface pxc_tb_lanes (input logic clk);
       slot = 0;
       period = 0;
       multiframe = 0;
+      forget_missing();
       return;
     end
     if (in_reset) begin
@@ -188,6 +190,12 @@ interface pxc_tb_lanes (input logic clk);
       end
     end
 
+    // Missing strobes, judged at the places that the count gives after any
+    // relock or realignment of this word
+    if (slot == 0 && !fs) record_missing(0, c);
+    if (slot == 0 && period == 0 && !mfs) record_missing(1, c);
+    if (fs != (slot == 0) || mfs != (slot == 0 && period == 0)) irregular_words++;
+
     // Frames
     if (slot == 0) open_new_frame(c, relock, dropped_here || mf_relock);
     if (frame_open) begin
diff --git a/tb/pxc_tb_pkg.sv b/tb/pxc_tb_pkg.sv
index 83bd090..de89496 100644
--- a/tb/pxc_tb_pkg.sv
+++ b/tb/pxc_tb_pkg.sv
@@ -42,10 +42,11 @@ package pxc_tb_pkg;
   localparam logic [11:0] ADDR_WORD_SELECT = 12'h008;
   localparam logic [11:0] ADDR_WORD_DATA   = 12'h010;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5058_0000 + MIDDLES;
+  localparam int          REVISION         = 1;
+  localparam logic [31:0] ID_VALUE         = 32'h5058_0000 | (REVISION << 8) | MIDDLES;
   localparam logic [31:0] ARGUMENT_MASK    = 32'h13FF_03FF;
   localparam logic [31:0] WORD_SELECT_MASK = 32'h0000_013F;
-  localparam logic [31:0] ERROR_MASK       = 32'h0000_013F;
+  localparam logic [31:0] ERROR_MASK       = 32'h0000_073F;
   localparam logic [31:0] STATUS_MASK      = 32'h0000_001F;
   localparam logic [31:0] RESULT_MASK      = 32'hFF1F_03FF;
 
@@ -62,6 +63,10 @@ package pxc_tb_pkg;
   localparam int ERR_BAD_COMMAND  = 4;
   localparam int ERR_WRITE_ACTIVE = 5;
   localparam int ERR_RELOCKED     = 8;
+  localparam int ERR_FS_MISSING   = 9;
+  localparam int ERR_MFS_MISSING  = 10;
+
+  localparam logic [31:0] STROBE_FLAGS = 32'h0000_0600;
 
   localparam logic [2:0] OP_CONNECT    = 3'd1;
   localparam logic [2:0] OP_DISCONNECT = 3'd2;
@@ -213,6 +218,89 @@ package pxc_tb_pkg;
     return state * 64'h2545_F491_4F6C_DD1D;
   endfunction
 
+  // ==========================================================================
+  // Missing strobe flags
+  // ==========================================================================
+
+  // Core cycles from a word at the pins to its flag
+  localparam int FLAG_LATENCY = 4;
+
+  // Words that the timebase model flags, per flag, since they were last
+  // known to be cleared. A word that meets a clear in its window may have
+  // been cleared or not, so it stays open until a read settles it.
+  longint missing_words  [2][$];
+  bit     missing_open   [2][$];
+  int     missing_counts [2] = '{0, 0};
+  int     missing_reads      = 0;
+  int     missing_seen       = 0;
+
+  function automatic int flag_bit(int flag);
+    return (flag == 0) ? ERR_FS_MISSING : ERR_MFS_MISSING;
+  endfunction
+
+  function automatic void record_missing(int flag, longint cycle);
+    missing_words[flag].push_back(cycle);
+    missing_open[flag].push_back(1'b0);
+    missing_counts[flag]++;
+  endfunction
+
+  function automatic void forget_missing();
+    for (int flag = 0; flag < 2; flag++) begin
+      missing_words[flag].delete();
+      missing_open[flag].delete();
+    end
+  endfunction
+
+  // Drops the words flagged before cycle, which are settled
+  function automatic void settle_missing(int flag, longint cycle);
+    while (missing_words[flag].size() > 0 && missing_words[flag][0] + FLAG_LATENCY < cycle) begin
+      void'(missing_words[flag].pop_front());
+      void'(missing_open[flag].pop_front());
+    end
+  endfunction
+
+  // Flags that an ERROR read requested at first and acknowledged at last
+  // must see, and flags that it may see
+  function automatic void missing_window(longint first, longint last, output logic [31:0] sure,
+                                         output logic [31:0] maybe);
+    sure  = '0;
+    maybe = '0;
+    for (int flag = 0; flag < 2; flag++) begin
+      foreach (missing_words[flag][k]) begin
+        if (missing_words[flag][k] + FLAG_LATENCY < first && !missing_open[flag][k]) sure[flag_bit(flag)] = 1'b1;
+        if (missing_words[flag][k] <= last) maybe[flag_bit(flag)] = 1'b1;
+      end
+    end
+  endfunction
+
+  function automatic void check_missing(logic [31:0] seen, longint first, longint last);
+    logic [31:0] sure;
+    logic [31:0] maybe;
+    missing_window(first, last, sure, maybe);
+    missing_reads++;
+    if ((seen & STROBE_FLAGS) != 32'h0) missing_seen++;
+    for (int flag = 0; flag < 2; flag++) begin
+      int b = flag_bit(flag);
+      if (seen[b] === 1'b1 && !maybe[b]) begin
+        fail($sformatf("ERROR bit %0d set with no missing strobe since it was cleared", b));
+      end else if (seen[b] !== 1'b1 && sure[b]) begin
+        fail($sformatf("ERROR bit %0d clear after a missing strobe at cycle %0d", b, missing_words[flag][0]));
+      end
+      if (seen[b] !== 1'b1) settle_missing(flag, first);
+    end
+  endfunction
+
+  // A write of ones to the flags, requested at first and acknowledged at last
+  function automatic void clear_missing(logic [31:0] written, longint first, longint last);
+    for (int flag = 0; flag < 2; flag++) begin
+      if (!written[flag_bit(flag)]) continue;
+      settle_missing(flag, first);
+      foreach (missing_words[flag][k]) begin
+        if (missing_words[flag][k] < last) missing_open[flag][k] = 1'b1;
+      end
+    end
+  endfunction
+
   // ==========================================================================
   // Reporting
   // ==========================================================================
diff --git a/tb/pxc_tb_port.sv b/tb/pxc_tb_port.sv
index 45bbecc..f08d830 100644
--- a/tb/pxc_tb_port.sv
+++ b/tb/pxc_tb_port.sv
@@ -89,6 +89,7 @@ interface pxc_tb_port (input logic mgmt_clk);
     bit ok;
     wait_ack(rdata, ok);
     reg_req = 1'b0;
+    if (ok) observe_errors(rdata);
     if (ok) wait_ack_low();
     accesses++;
   endtask
@@ -133,10 +134,19 @@ interface pxc_tb_port (input logic mgmt_clk);
     raise(write, address, data);
     wait_ack(rdata, ok);
     reg_req = 1'b0;
+    if (ok) observe_errors(rdata);
     if (ok) wait_ack_low();
     accesses++;
   endtask
 
+  // Every ERROR read is held against the timebase model's missing strobes,
+  // and every write of ones to them is passed on to it
+  function automatic void observe_errors(logic [31:0] rdata);
+    if (reg_addr != ADDR_ERROR) return;
+    if (reg_we) clear_missing(reg_wdata, request_cycle, ack_cycle);
+    else check_missing(rdata, request_cycle, ack_cycle);
+  endfunction
+
   // ==========================================================================
   // Registers
   // ==========================================================================
@@ -150,10 +160,12 @@ interface pxc_tb_port (input logic mgmt_clk);
     access(1'b0, address, 32'h0, data);
   endtask
 
+  // The missing strobe flags of ERROR are left to the timebase model
   task automatic check(input logic [11:0] address, input logic [31:0] expected, input string what);
     logic [31:0] data;
+    logic [31:0] mask = (address == ADDR_ERROR) ? ~STROBE_FLAGS : 32'hFFFF_FFFF;
     read(address, data);
-    expect_equal(what, data, expected);
+    expect_equal(what, data & mask, expected & mask);
   endtask
 
   task automatic status(output logic [31:0] value);
@@ -167,6 +179,13 @@ interface pxc_tb_port (input logic mgmt_clk);
   endtask
 
   task automatic expect_errors(input logic [31:0] expected, input string what);
+    logic [31:0] flags;
+    take_errors(flags);
+    expect_equal({what, ": ERROR"}, flags & ~STROBE_FLAGS, expected & ~STROBE_FLAGS);
+  endtask
+
+  // Every flag as given, the model's prediction aside
+  task automatic expect_all_errors(input logic [31:0] expected, input string what);
     logic [31:0] flags;
     take_errors(flags);
     expect_equal({what, ": ERROR"}, flags, expected);
diff --git a/tb/pxc_tb_runs_timing.sv b/tb/pxc_tb_runs_timing.sv
index 385fdcb..d9714b0 100644
--- a/tb/pxc_tb_runs_timing.sv
+++ b/tb/pxc_tb_runs_timing.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// pxc_tb_runs_timing.sv : strobes run
+// pxc_tb_runs_timing.sv : strobes and missing strobe runs
 // ============================================================================
 
 `timescale 1ns/1ps
@@ -11,11 +11,12 @@ module pxc_tb_runs_timing;
 
   initial begin
     wait (pxc_tb.started);
-    if (run_name == "strobes") begin
-      pxc_tb.claim(600_000);
-      strobes();
-      pxc_tb.finish_run();
-    end
+    case (run_name)
+      "strobes":         begin pxc_tb.claim(600_000); strobes();         pxc_tb.finish_run(); end
+      "missing_strobes": begin pxc_tb.claim(200_000); missing_strobes(); pxc_tb.finish_run(); end
+      "missing_clear":   begin pxc_tb.claim(120_000); missing_clear();   pxc_tb.finish_run(); end
+      default: ;
+    endcase
   end
 
   // LOCKED, BUSY and RELOCKING
@@ -254,4 +255,308 @@ module pxc_tb_runs_timing;
     end
   endtask
 
+  // ==========================================================================
+  // missing_strobes
+  // ==========================================================================
+
+  localparam logic [31:0] FS_FLAG  = 32'h1 << ERR_FS_MISSING;
+  localparam logic [31:0] MFS_FLAG = 32'h1 << ERR_MFS_MISSING;
+  localparam logic [31:0] RELOCK   = 32'h1 << ERR_RELOCKED;
+
+  // Strobes move by shift cycles for good, from the next frame on
+  task automatic move_strobes(input int shift);
+    longint e = next_start();
+    pxc_tb.lanes.wait_until(e - SLOTS + 4);
+    pxc_tb.lanes.frame_phase = pxc_tb.lanes.floor_mod(pxc_tb.lanes.frame_phase + shift, SLOTS);
+    pxc_tb.lanes.wait_until(e + SLOTS + 3 * SLOTS);
+  endtask
+
+  task automatic expect_relocks(input int count, input string what);
+    if (pxc_tb.lanes.relocks != count) begin
+      fail($sformatf("bench: model made %0d frame relocks %s, not %0d", pxc_tb.lanes.relocks, what, count));
+    end
+  endtask
+
+  task automatic missing_strobes();
+    logic [31:0] value;
+    longint      e;
+    longint      start;
+    int          mf;
+
+    // Revision 1
+    pxc_tb.port.read(ADDR_ID, value);
+    expect_equal("ID", value, 32'h5058_0110);
+    expect_equal("ID revision", 32'(value[15:8]), 32'(REVISION));
+
+    // Unlocked: no strobes, in_fs alone, in_mfs alone
+    pxc_tb.lanes.wait_cycles(3 * SLOTS);
+    start = now_cycle + 20;
+    for (int k = 0; k < 6; k++) pxc_tb.lanes.force_strobes(start + 37 * k, 1'b1, 1'b0);
+    pxc_tb.lanes.force_strobes(start + 250, 1'b0, 1'b1);
+    pxc_tb.lanes.force_strobes(start + 314, 1'b0, 1'b1);
+    pxc_tb.lanes.wait_until(start + 6 * SLOTS);
+    pxc_tb.lanes.frame_phase = now_cycle % SLOTS;
+    pxc_tb.lanes.lock_cycle = -1;
+    pxc_tb.lanes.strobes_on = 1'b1;
+    pxc_tb.lanes.wait_cycles(5 * SLOTS);
+    check_status(32'h0, LOCK_BITS, "with the strobes missing while unlocked");
+    pxc_tb.port.expect_all_errors(32'h0, "strobes missing while unlocked");
+
+    // Lock, with the first expected frame strobe after it missing
+    pxc_tb.lock_soon();
+    e = pxc_tb.lanes.lock_cycle + SLOTS;
+    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
+    pxc_tb.lanes.wait_until(e + 2 * SLOTS);
+    pxc_tb.port.expect_all_errors(FS_FLAG, "first frame strobe after the lock missing");
+    pxc_tb.port.expect_all_errors(32'h0, "regular strobes after the lock");
+
+    // Frame strobe dropped once
+    e = next_start();
+    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
+    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
+    pxc_tb.port.expect_all_errors(FS_FLAG, "frame strobe dropped once");
+    check_status(32'h1, LOCK_BITS, "after a dropped frame strobe");
+
+    // Frame strobe 10 cycles late once: flagged at its old place, and the
+    // candidate is dropped by the next regular strobe
+    e = next_start();
+    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
+    pxc_tb.lanes.force_strobes(e + 10, 1'b1, 1'b0);
+    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
+    pxc_tb.port.expect_all_errors(FS_FLAG, "frame strobe late once");
+
+    // Frame strobe 10 cycles early once, with the old place kept
+    e = next_start();
+    pxc_tb.lanes.force_strobes(e - 10, 1'b1, 1'b0);
+    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
+    pxc_tb.port.expect_all_errors(32'h0, "extra frame strobe with the old place kept");
+
+    // Relock pending through a missing candidate repeat and a missing old place
+    e = next_start();
+    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
+    pxc_tb.lanes.force_strobes(e + 10, 1'b1, 1'b0);
+    pxc_tb.lanes.force_strobes(e + SLOTS, 1'b0, 1'b0);
+    pxc_tb.lanes.force_strobes(e + SLOTS + 10, 1'b0, 1'b0);
+    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
+    pxc_tb.port.expect_all_errors(FS_FLAG, "frame strobe candidate with no repeat");
+    expect_relocks(0, "before the strobes move");
+
+    // Strobes late by 20 and then early by 10 for good: relocks
+    move_strobes(20);
+    expect_relocks(1, "after strobes 20 cycles late");
+    pxc_tb.port.expect_all_errors(FS_FLAG | RELOCK, "strobes 20 cycles late");
+    move_strobes(-10);
+    expect_relocks(2, "after strobes 10 cycles early");
+    pxc_tb.port.expect_all_errors(FS_FLAG | RELOCK, "strobes 10 cycles early");
+    pxc_tb.lanes.wait_cycles(4 * SLOTS);
+    pxc_tb.port.expect_all_errors(32'h0, "regular strobes at the new place");
+    check_status(32'h1, LOCK_BITS, "after two relocks");
+
+    // No strobe for four periods: still locked
+    e = next_start();
+    pxc_tb.lanes.strobes_on = 1'b0;
+    pxc_tb.lanes.wait_until(e + 4 * SLOTS - 4);
+    pxc_tb.lanes.strobes_on = 1'b1;
+    pxc_tb.lanes.wait_until(e + 6 * SLOTS);
+    check_status(32'h1, LOCK_BITS, "after four periods with no strobe");
+    pxc_tb.port.expect_all_errors(FS_FLAG, "four periods with no strobe");
+    check_multiframe("after four periods with no strobe");
+
+    // Multiframe strobe dropped once
+    mf = pxc_tb.lanes.multiframe + 1;
+    e = pxc_tb.lanes.predict_cycle(mf, 0, 0);
+    pxc_tb.lanes.force_strobes(e, 1'b1, 1'b0);
+    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
+    pxc_tb.port.expect_all_errors(MFS_FLAG, "multiframe strobe dropped once");
+    check_multiframe("after a dropped multiframe strobe");
+
+    // in_mfs without in_fs at period 0, then both missing there
+    e = pxc_tb.lanes.predict_cycle(mf + 1, 0, 0);
+    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b1);
+    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
+    pxc_tb.port.expect_all_errors(FS_FLAG, "in_mfs without in_fs at period 0");
+    e = pxc_tb.lanes.predict_cycle(mf + 2, 0, 0);
+    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
+    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
+    pxc_tb.port.expect_all_errors(FS_FLAG | MFS_FLAG, "both strobes missing at period 0");
+    expect_equal("model multiframe after missing strobes", 32'(pxc_tb.lanes.multiframe), 32'(mf + 2));
+
+    // Multiframe candidate at period 200: the old period 0 stays the
+    // expected place until the count realigns
+    pxc_tb.lanes.force_strobes(pxc_tb.lanes.predict_cycle(mf + 2, 200, 0), 1'b1, 1'b1);
+    e = pxc_tb.lanes.predict_cycle(mf + 3, 0, 0);
+    pxc_tb.lanes.force_strobes(e, 1'b1, 1'b0);
+    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
+    pxc_tb.port.expect_all_errors(MFS_FLAG, "multiframe strobe moved to period 200");
+    e = pxc_tb.lanes.predict_cycle(mf + 3, 200, 0);
+    pxc_tb.lanes.force_strobes(e, 1'b1, 1'b1);
+    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
+    if (pxc_tb.lanes.mf_relocks != 1) fail("bench: model did not realign the multiframe");
+    pxc_tb.port.expect_all_errors(RELOCK, "multiframe realigned at period 200");
+
+    // The old period 0 passes with no strobe, and the new one has it
+    pxc_tb.lanes.wait_until(pxc_tb.lanes.predict_cycle(mf + 4, 60, 0));
+    pxc_tb.port.expect_all_errors(32'h0, "old period 0 after the realignment");
+    pxc_tb.lanes.wait_until(pxc_tb.lanes.predict_cycle(mf + 5, 2, 0));
+    pxc_tb.port.expect_all_errors(32'h0, "period 0 of the realigned count");
+    check_multiframe("after the multiframe realignment");
+
+    // Relock onto period 0: the relock word has no in_mfs
+    e = pxc_tb.lanes.predict_cycle(mf + 5, PERIODS - 2, 30);
+    pxc_tb.lanes.wait_until(e - 50);
+    pxc_tb.lanes.frame_phase = pxc_tb.lanes.floor_mod(e, SLOTS);
+    pxc_tb.lanes.wait_until(e + 3 * SLOTS);
+    expect_relocks(3, "onto period 0");
+    expect_equal("model multiframe after a relock onto period 0", 32'(pxc_tb.lanes.multiframe), 32'(mf + 6));
+    pxc_tb.port.expect_all_errors(FS_FLAG | MFS_FLAG | RELOCK, "relock onto period 0");
+    check_multiframe("after a relock onto period 0");
+
+    // Flags cleared by a core reset, and none while unlocked after it
+    e = next_start();
+    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
+    pxc_tb.lanes.wait_until(e + 2 * SLOTS);
+    pxc_tb.core_reset(20);
+    pxc_tb.lanes.wait_cycles(6 * SLOTS);
+    check_status(32'h0, LOCK_BITS, "after a core reset");
+    pxc_tb.port.expect_all_errors(32'h0, "strobes missing after a core reset");
+  endtask
+
+  // ==========================================================================
+  // missing_clear
+  // ==========================================================================
+
+  // Offset of the register requests on the core cycle count
+  int request_phase = 0;
+
+  // Slot 0 of the first frame from two ahead whose word cycle plus offset
+  // is on the request grid, away from period 0 and the period before it
+  function automatic longint grid_frame(int offset, output bit found);
+    int p = pxc_tb.lanes.period + 2;
+    longint e;
+    found = 1'b0;
+    for (int tries = 0; tries < 12; tries++) begin
+      e = pxc_tb.lanes.predict_cycle(pxc_tb.lanes.multiframe, p, 0);
+      if (pxc_tb.lanes.floor_mod(e + offset - request_phase, 10) == 0 && p % PERIODS > 1) begin
+        found = 1'b1;
+        return e;
+      end
+      p++;
+    end
+    return e;
+  endfunction
+
+  // Raises a request of ERROR exactly at cycle
+  task automatic error_access_at(input longint cycle, input bit write, input logic [31:0] data,
+                                 output logic [31:0] value);
+    pxc_tb.align_request(cycle);
+    if (write) pxc_tb.port.write(ADDR_ERROR, data);
+    else pxc_tb.port.read(ADDR_ERROR, value);
+    if (pxc_tb.port.request_cycle != cycle) begin
+      fail($sformatf("bench: ERROR access requested at cycle %0d, not %0d", pxc_tb.port.request_cycle, cycle));
+    end
+  endtask
+
+  // An ERROR read requested offset cycles after a word with in_fs missing
+  task automatic read_trial(input int offset, output bit seen);
+    logic [31:0] value;
+    bit          found;
+    longint      e = grid_frame(offset, found);
+    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
+    error_access_at(e + offset, 1'b0, 32'h0, value);
+    seen = value[ERR_FS_MISSING];
+    pxc_tb.lanes.wait_until(e + 2 * SLOTS);
+    pxc_tb.port.expect_all_errors(FS_FLAG, $sformatf("read %0d cycles from a missing in_fs", offset));
+  endtask
+
+  // A clear of FS_MISSING requested offset cycles after a word with in_fs
+  // missing, with the flag already set by the frame before
+  task automatic clear_trial(input int offset, output bit kept);
+    logic [31:0] value;
+    bit          found;
+    longint      e = grid_frame(offset, found);
+    pxc_tb.lanes.force_strobes(e - SLOTS, 1'b0, 1'b0);
+    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
+    error_access_at(e + offset, 1'b1, FS_FLAG, value);
+    pxc_tb.lanes.wait_until(e + 2 * SLOTS);
+    pxc_tb.port.take_errors(value);
+    kept = value[ERR_FS_MISSING];
+    expect_equal($sformatf("ERROR after a clear %0d cycles from a missing in_fs", offset), value & ~FS_FLAG, 32'h0);
+  endtask
+
+  // Offsets swept on each side of the word
+  localparam int SWEEP_FIRST = -12;
+  localparam int SWEEP_LAST  = 8;
+
+  task automatic missing_clear();
+    logic [31:0] value;
+    longint      e;
+    int          mf;
+    bit          found;
+    bit          seen [SWEEP_FIRST:SWEEP_LAST];
+    bit          kept [SWEEP_FIRST:SWEEP_LAST];
+    int          first_seen = SWEEP_LAST + 1;
+    int          last_kept  = SWEEP_FIRST - 1;
+
+    pxc_tb.lock_soon();
+    request_phase = int'(pxc_tb.port.request_cycle % 10);
+
+    // Both flags from one word, cleared one at a time
+    mf = pxc_tb.lanes.multiframe + 1;
+    e = pxc_tb.lanes.predict_cycle(mf, 0, 0);
+    pxc_tb.lanes.force_strobes(e, 1'b0, 1'b0);
+    pxc_tb.lanes.wait_until(e + 2 * SLOTS);
+    pxc_tb.port.read(ADDR_ERROR, value);
+    expect_equal("ERROR with both strobes missing", value, FS_FLAG | MFS_FLAG);
+    pxc_tb.port.write(ADDR_ERROR, ~STROBE_FLAGS);
+    pxc_tb.port.read(ADDR_ERROR, value);
+    expect_equal("ERROR after writing ones to the other bits", value, FS_FLAG | MFS_FLAG);
+    pxc_tb.port.write(ADDR_ERROR, FS_FLAG);
+    pxc_tb.port.read(ADDR_ERROR, value);
+    expect_equal("ERROR after clearing FS_MISSING", value, MFS_FLAG);
+    pxc_tb.port.write(ADDR_ERROR, MFS_FLAG);
+    pxc_tb.port.read(ADDR_ERROR, value);
+    expect_equal("ERROR after clearing MFS_MISSING", value, 32'h0);
+
+    // Reads and clears on every offset of one parity, then on the other
+    // after a relock by one cycle
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+        void'(grid_frame(offset, found));
+        if (!found) continue;
+        read_trial(offset, seen[offset]);
+        clear_trial(offset, kept[offset]);
+      end
+      if (pass == 0) begin
+        move_strobes(1);
+        pxc_tb.port.expect_all_errors(FS_FLAG | RELOCK, "strobes one cycle late");
+      end
+    end
+
+    // Reads see the flag from some offset on, and clears lose to the event
+    // up to some offset, each changing once
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      if (seen[offset] && first_seen > SWEEP_LAST) first_seen = offset;
+      if (!seen[offset] && first_seen <= SWEEP_LAST) fail($sformatf("ERROR read %0d cycles after a missing in_fs missed it, after earlier reads saw it", offset));
+      if (kept[offset]) begin
+        if (last_kept != offset - 1) fail($sformatf("FS_MISSING kept by a clear %0d cycles after its word, and lost by an earlier one", offset));
+        last_kept = offset;
+      end
+    end
+    note($sformatf("ERROR reads see FS_MISSING when requested from %0d cycles after the word", first_seen));
+    note($sformatf("clears keep FS_MISSING when requested up to %0d cycles after the word", last_kept));
+    if (first_seen > FLAG_LATENCY + 1) fail($sformatf("ERROR reads first see FS_MISSING %0d cycles after the word", first_seen));
+    if (first_seen < SWEEP_FIRST + 1 || last_kept < SWEEP_FIRST || last_kept >= SWEEP_LAST) begin
+      fail("bench: the sweep did not reach both outcomes of the reads and clears");
+    end
+
+    // The core takes a read and a write the same number of cycles after the
+    // request. A read sees the flag one cycle after it is set, and a clear
+    // that meets the event leaves it set, so the last clear that keeps the
+    // flag is requested exactly one cycle before the first read that sees it.
+    if (last_kept != first_seen - 1) begin
+      fail($sformatf("clears keep FS_MISSING up to offset %0d and reads see it from offset %0d, not one offset apart",
+                     last_kept, first_seen));
+    end
+  endtask
+
 endmodule
