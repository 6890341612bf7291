diff --git a/tests/four_state/pxc_four_state_tb.sv b/tests/four_state/pxc_four_state_tb.sv
index 877ee24..06bab7b 100644
--- a/tests/four_state/pxc_four_state_tb.sv
+++ b/tests/four_state/pxc_four_state_tb.sv
@@ -39,6 +39,9 @@ module pxc_four_state_tb;
   bit  core_checked = 1'b0;
   bit  mgmt_checked = 1'b0;
 
+  // ID, and ERROR with its strobe flags
+  logic [11:0] read_addresses[2] = '{12'h000, 12'h002};
+
   // Egress must be known from the eighth core cycle after rst_n falls
   always @(posedge clk) begin
     if (core_checked && ((^out_data === 1'bx) || (^{out_fs, out_mfs, scan_out} === 1'bx))) begin
@@ -86,30 +89,32 @@ module pxc_four_state_tb;
     rst_n      = 1'b1;
     mgmt_rst_n = 1'b1;
 
-    // Wait out initialization, then read ID
+    // Wait out initialization, then read ID and ERROR
     #2000;
-    @(posedge mgmt_clk);
-    reg_addr = 12'h000;
-    reg_req  = 1'b1;
-    fork
-      begin
-        wait (reg_ack === 1'b1);
-        @(posedge mgmt_clk);
-        if (^reg_rdata === 1'bx) begin
+    foreach (read_addresses[index]) begin
+      @(posedge mgmt_clk);
+      reg_addr = read_addresses[index];
+      reg_req  = 1'b1;
+      fork
+        begin
+          wait (reg_ack === 1'b1);
+          @(posedge mgmt_clk);
+          if (^reg_rdata === 1'bx) begin
+            failures++;
+            $display("unknown reg_rdata with reg_ack high, address 0x%03h", read_addresses[index]);
+          end
+          reg_req = 1'b0;
+          wait (reg_ack === 1'b0);
+        end
+        begin
+          #5000;
           failures++;
-          $display("unknown reg_rdata with reg_ack high");
+          $display("no acknowledge within 5 us, address 0x%03h", read_addresses[index]);
         end
-        reg_req = 1'b0;
-        wait (reg_ack === 1'b0);
-      end
-      begin
-        #5000;
-        failures++;
-        $display("no acknowledge within 5 us");
-      end
-    join_any
-    disable fork;
-    #200;
+      join_any
+      disable fork;
+      #200;
+    end
 
     if (failures == 0) $display("FOUR-STATE PASS");
     else $display("FOUR-STATE FAIL %0d checks", failures);
