diff --git a/rtl/pendant_xc.sv b/rtl/pendant_xc.sv
index fd0139b..921033f 100644
--- a/rtl/pendant_xc.sv
+++ b/rtl/pendant_xc.sv
@@ -148,6 +148,8 @@ module pendant_xc
   logic                       relocking;
   logic                       relocked;
   logic                       frame_relocked;
+  logic                       fs_missing;
+  logic                       mfs_missing;
   logic                       decision_point;
   logic                       decision_near;
   logic                       init_done;
@@ -167,6 +169,8 @@ module pendant_xc
     .relocking        (relocking),
     .relocked         (relocked),
     .frame_relocked   (frame_relocked),
+    .fs_missing       (fs_missing),
+    .mfs_missing      (mfs_missing),
     .decision_point   (decision_point),
     .decision_near    (decision_near),
     .egress_on        (egress_on),
@@ -314,6 +318,8 @@ module pendant_xc
     .locked            (locked),
     .relocking         (relocking),
     .relocked          (relocked),
+    .fs_missing        (fs_missing),
+    .mfs_missing       (mfs_missing),
     .multiframe        (multiframe),
     .decision_near     (decision_near),
     .init_done         (init_done),
diff --git a/rtl/pxc_pkg.sv b/rtl/pxc_pkg.sv
index 6ea293b..c237881 100644
--- a/rtl/pxc_pkg.sv
+++ b/rtl/pxc_pkg.sv
@@ -68,7 +68,8 @@ package pxc_pkg;
   localparam logic [11:0] ADDRESS_WORD_DATA6  = 12'h016;
   localparam logic [11:0] ADDRESS_WORD_DATA7  = 12'h017;
 
-  localparam logic [31:0] ID_VALUE = 32'h5058_0000 + 32'(MIDDLES);
+  localparam int          REVISION = 1;
+  localparam logic [31:0] ID_VALUE = 32'h5058_0000 + 32'(REVISION * 256) + 32'(MIDDLES);
 
   // --------------------------------------------------------------------------
   // Register bit positions
@@ -89,6 +90,8 @@ package pxc_pkg;
   localparam int ERROR_BAD_COMMAND   = 4;
   localparam int ERROR_WRITE_ACTIVE  = 5;
   localparam int ERROR_RELOCKED      = 8;
+  localparam int ERROR_FS_MISSING    = 9;
+  localparam int ERROR_MFS_MISSING   = 10;
 
   // ARGUMENT
   localparam int ARGUMENT_IN_LANE    = 0;
diff --git a/rtl/pxc_register_block.sv b/rtl/pxc_register_block.sv
index b486338..e1b6684 100644
--- a/rtl/pxc_register_block.sv
+++ b/rtl/pxc_register_block.sv
@@ -21,6 +21,8 @@ module pxc_register_block
   input  logic                       locked,
   input  logic                       relocking,
   input  logic                       relocked,
+  input  logic                       fs_missing,
+  input  logic                       mfs_missing,
   input  logic [MULTIFRAME_BITS-1:0] multiframe,
   input  logic                       decision_near,
 
@@ -155,7 +157,7 @@ module pxc_register_block
   logic [SLOT_BITS-1:0]   result_in_slot_reg;
   logic [MIDDLE_BITS-1:0] result_middle_reg;
   logic [MOVES_BITS-1:0]  result_moves_reg;
-  logic [8:0]             error_flags;
+  logic [10:0]            error_flags;
   logic                   command_running;
   logic                   lookup_active;
   logic                   redo;
@@ -226,6 +228,8 @@ module pxc_register_block
     if (select_error) begin
       register_value[ERROR_WRITE_ACTIVE:ERROR_REFUSED] = error_flags[5:0];
       register_value[ERROR_RELOCKED]                   = error_flags[8];
+      register_value[ERROR_FS_MISSING]                 = error_flags[9];
+      register_value[ERROR_MFS_MISSING]                = error_flags[10];
     end
     if (select_multiframe) begin
       register_value[MULTIFRAME_CURRENT +: MULTIFRAME_BITS] = multiframe;
@@ -352,8 +356,8 @@ module pxc_register_block
   // Error flags
   // --------------------------------------------------------------------------
 
-  logic [8:0] error_set;
-  logic [8:0] error_clear;
+  logic [10:0] error_set;
+  logic [10:0] error_clear;
 
   always_comb begin
     error_set                     = '0;
@@ -364,9 +368,11 @@ module pxc_register_block
     error_set[ERROR_BAD_COMMAND]  = command_write && !opcode_known;
     error_set[ERROR_WRITE_ACTIVE] = write_active;
     error_set[ERROR_RELOCKED]     = relocked;
+    error_set[ERROR_FS_MISSING]   = fs_missing;
+    error_set[ERROR_MFS_MISSING]  = mfs_missing;
   end
 
-  assign error_clear = (executing && select_error && field_write) ? field_data[8:0] : '0;
+  assign error_clear = (executing && select_error && field_write) ? field_data[10:0] : '0;
 
   // Set wins over a clear in the same cycle
   always_ff @(posedge clk) begin
diff --git a/rtl/pxc_timebase.sv b/rtl/pxc_timebase.sv
index 6ac5061..c404fc3 100644
--- a/rtl/pxc_timebase.sv
+++ b/rtl/pxc_timebase.sv
@@ -27,6 +27,8 @@ module pxc_timebase
   output logic                       relocking,
   output logic                       relocked,
   output logic                       frame_relocked,
+  output logic                       fs_missing,
+  output logic                       mfs_missing,
 
   // Swap timing
   output logic                       decision_point,
@@ -116,6 +118,15 @@ module pxc_timebase
     end
   end
 
+  // Expected strobe places of the running count
+  // The lock word is not judged, and a pending candidate leaves the
+  // expected places where the count puts them until the relock.
+  logic frame_place;
+  logic multiframe_place;
+
+  assign frame_place      = locked && (slot_wrap || relock_now);
+  assign multiframe_place = frame_place && (period == LAST_PERIOD);
+
   // Multiframe strobe at a slot 0
   // Every slot 0 except a lock word counts the period up by one, so the
   // candidate compare needs only the incremented period.
@@ -152,6 +163,8 @@ module pxc_timebase
       candidate_period <= '0;
       relocked         <= 1'b0;
       frame_relocked   <= 1'b0;
+      fs_missing       <= 1'b0;
+      mfs_missing      <= 1'b0;
     end else begin
       slot            <= slot_next;
       period          <= period_next;
@@ -159,6 +172,8 @@ module pxc_timebase
       multiframe_next <= multiframe + 1'b1;
       relocked        <= relock_now || realign_now;
       frame_relocked  <= relock_now;
+      fs_missing      <= frame_place && !ing_fs;
+      mfs_missing     <= multiframe_place && !ing_mfs;
 
       if (frame_start) begin
         write_page <= !write_page;
