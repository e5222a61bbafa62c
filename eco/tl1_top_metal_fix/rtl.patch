diff -ruN a/rtl/tl1_lockstep_compare.sv b/rtl/tl1_lockstep_compare.sv
--- a/rtl/tl1_lockstep_compare.sv
+++ b/rtl/tl1_lockstep_compare.sv
@@ -64,6 +64,9 @@
   logic       quiet_q;
   logic       control_candidate;
   logic       injected_clear;
+  logic       diverging;
+  logic       diverged;
+  logic       fault_hold;
 
   // Encode the one-hot INJECT command
   always_comb begin
@@ -145,12 +148,13 @@
   end
 
   // Hold the fault until cleared
-  // A new mismatch wins over a clear in the same cycle, so that no fault is lost.
+  // A new mismatch wins over a clear in the same cycle, so that no fault is lost. A clear leaves the fault set while
+  // DIVERGED is set or being set, so that a real difference after a passed self-test outlives the clear that ends it.
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       fault_lockstep <= 1'b0;
     end else begin
-      fault_lockstep <= (fault_lockstep & ~fault_clear) | control_mismatch_q | return_mismatch;
+      fault_lockstep <= (fault_lockstep & ~(fault_clear & ~fault_hold)) | control_mismatch_q | return_mismatch;
     end
   end
 
@@ -184,6 +188,20 @@
   assign marked_differs = |(difference_q & marker_q);
   assign other_differs = lockstep & (|(difference_q & ~marker_q));
 
+  // Keep a real difference that arrives while INJECTED is high
+  // It is the difference that clears INJECTED. The clear that meets it, in the cycle in which DIVERGED is being set or
+  // later, leaves the fault set and clears DIVERGED, so the next clear acts as before. An INJECT that acts clears it too.
+  assign diverging = injected & other_differs;
+  assign fault_hold = diverged | diverging;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      diverged <= 1'b0;
+    end else begin
+      diverged <= fault_hold & ~fault_clear & ~inject_acts;
+    end
+  end
+
   // Tell an injected fault from a real one
   // A return target sets the sticky bit in the edge that loads its difference flop, the other groups one edge later, so
   // those pass a candidate flag first. Any unmarked difference clears INJECTED, with priority.
diff -ruN a/rtl/tl1_pkg.sv b/rtl/tl1_pkg.sv
--- a/rtl/tl1_pkg.sv
+++ b/rtl/tl1_pkg.sv
@@ -42,7 +42,8 @@
   localparam logic [7:0] REG_FAULT = 8'h03;
   localparam logic [7:0] REG_STATUS = 8'h04;
   localparam logic [7:0] REG_SELFTEST = 8'h05;
-  localparam logic [15:0] BLOCK_ID = 16'h7C11;
+  // Block ID, with the revision code in bits 3:0: 1 for the speed revisions and the self-test, 2 for metal_fix
+  localparam logic [15:0] BLOCK_ID = 16'h7C12;
 
   // Commands from the ring to the core domain, one-hot
   // INJECT takes one bit for each of the eight self-test targets, from CMD_INJECT on.
