diff -ruN a/rtl/tl1_command_cdc.sv b/rtl/tl1_command_cdc.sv
--- a/rtl/tl1_command_cdc.sv
+++ b/rtl/tl1_command_cdc.sv
@@ -1,5 +1,7 @@
 // Ring to core command handshake and status synchronizers
-module tl1_command_cdc (
+module tl1_command_cdc
+  import tl1_pkg::*;
+(
   input  logic       ring_clk,
   input  logic       ring_rst_n,
   input  logic       core_clk,
@@ -7,30 +9,32 @@
 
   // Ring side
   input  logic       command_send,
-  input  logic [5:0] command,
+  input  logic [COMMANDS-1:0] command,
   output logic       command_busy,
   output logic       ring_mode,
   output logic       ring_flushing,
   output logic       ring_switch_refused,
   output logic       ring_fault_lockstep,
   output logic       ring_fault_axi,
+  output logic       ring_injected,
 
   // Core side
-  output logic [5:0] command_pulse,
+  output logic [COMMANDS-1:0] command_pulse,
   input  logic       core_mode,
   input  logic       core_flushing,
   input  logic       core_switch_refused,
   input  logic       core_fault_lockstep,
-  input  logic       core_fault_axi
+  input  logic       core_fault_axi,
+  input  logic       core_injected
 );
 
-  logic [5:0] request;
-  logic [5:0] request_masked;
-  logic [5:0] request_core;
-  logic [5:0] request_seen;
-  logic       acknowledge;
-  logic       acknowledge_ring;
-  logic [5:0] status_masked;
+  logic [COMMANDS-1:0] request;
+  logic [COMMANDS-1:0] request_masked;
+  logic [COMMANDS-1:0] request_core;
+  logic [COMMANDS-1:0] request_seen;
+  logic                acknowledge;
+  logic                acknowledge_ring;
+  logic [6:0]          status_masked;
 
   // Raise the command, drop it on acknowledge
   always_ff @(posedge ring_clk) begin
@@ -48,11 +52,11 @@
   // Hold the request bits low while the ring domain is in reset
   // The ring registers clear only on a ring edge, so without this mask a core that leaves reset first could
   // synchronize their power-up value and act on a command that was never sent.
-  assign request_masked = request & {6{ring_rst_n}};
+  assign request_masked = request & {COMMANDS{ring_rst_n}};
 
   // Bring the request bits into the core domain
   tl1_sync #(
-    .WIDTH (6)
+    .WIDTH (COMMANDS)
   ) u_request_sync (
     .clk   (core_clk),
     .rst_n (core_rst_n),
@@ -75,16 +79,17 @@
 
   // Hold the status levels low while the core domain is in reset, for the same reason
   assign status_masked = {acknowledge, core_mode, core_flushing, core_switch_refused, core_fault_lockstep,
-    core_fault_axi} & {6{core_rst_n}};
+    core_fault_axi, core_injected} & {7{core_rst_n}};
 
   // Bring the status levels into the ring domain
   tl1_sync #(
-    .WIDTH (6)
+    .WIDTH (7)
   ) u_status_sync (
     .clk   (ring_clk),
     .rst_n (ring_rst_n),
     .d     (status_masked),
-    .q     ({acknowledge_ring, ring_mode, ring_flushing, ring_switch_refused, ring_fault_lockstep, ring_fault_axi})
+    .q     ({acknowledge_ring, ring_mode, ring_flushing, ring_switch_refused, ring_fault_lockstep, ring_fault_axi,
+             ring_injected})
   );
 
 endmodule
diff -ruN a/rtl/tl1_lockstep_compare.sv b/rtl/tl1_lockstep_compare.sv
--- a/rtl/tl1_lockstep_compare.sv
+++ b/rtl/tl1_lockstep_compare.sv
@@ -1,11 +1,18 @@
 // Lockstep comparators of the mirrored bank pairs
-module tl1_lockstep_compare (
+module tl1_lockstep_compare
+  import tl1_pkg::*;
+(
   input  logic                  core_clk,
   input  logic                  core_rst_n,
   input  logic                  lockstep,
   input  logic                  fault_clear,
   input  logic                  flush_clear,
 
+  // Self-test
+  input  logic [SELFTEST_TARGETS-1:0] inject_command,
+  input  logic                  flushing,
+  output logic                  injected,
+
   // Port registers
   input  logic [3:0]            req_valid,
   input  logic [3:0][35:0]      req_addr,
@@ -34,9 +41,74 @@
   logic [1:0] request_differs;
   logic [1:0] lookup_differs;
   logic [1:0] miss_differs;
+  logic [1:0] offer_differs;
   logic [1:0] return_differs;
   logic       control_mismatch_q;
   logic       return_mismatch;
+  logic [SELFTEST_TARGETS-1:0] marker;
+  logic [SELFTEST_TARGETS-1:0] marker_q;
+  logic [SELFTEST_TARGETS-1:0] difference_q;
+  logic [2:0] command_target;
+  logic       inject_arrives;
+  logic       inject_kept;
+  logic [2:0] kept_target;
+  logic       inject_due;
+  logic       inject_acts;
+  logic [2:0] acting_target;
+  logic [3:0] mirror_req_valid;
+  logic [3:0] mirror_lookup_valid;
+  logic [3:0] mirror_miss_valid;
+  logic [3:0] mirror_ret_valid;
+  logic       other_differs;
+  logic       marked_differs;
+  logic       quiet_q;
+  logic       control_candidate;
+  logic       injected_clear;
+
+  // Encode the one-hot INJECT command
+  always_comb begin
+    command_target = '0;
+    for (int target = 0; target < SELFTEST_TARGETS; target++) begin
+      if (inject_command[target]) begin
+        command_target = 3'(target);
+      end
+    end
+  end
+
+  assign inject_arrives = |inject_command;
+
+  // Keep one INJECT while a flush runs, and act on it once the flush has ended
+  assign inject_due = (inject_arrives | inject_kept) & ~flushing;
+  assign inject_acts = inject_due & lockstep;
+  assign acting_target = inject_arrives ? command_target : kept_target;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      inject_kept <= 1'b0;
+      kept_target <= '0;
+    end else if (inject_arrives && flushing) begin
+      inject_kept <= 1'b1;
+      kept_target <= command_target;
+    end else if (inject_due) begin
+      inject_kept <= 1'b0;
+    end
+  end
+
+  // Mark the injected target for one compare
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      marker <= '0;
+    end else begin
+      marker <= inject_acts ? SELFTEST_TARGETS'(1) << acting_target : '0;
+    end
+  end
+
+  // Invert the mirror bank's valid bits on the comparators' side only
+  // Target 2 * group + pair names the group (port registers, lookup results, miss offers, returns) and the pair.
+  assign mirror_req_valid = req_valid ^ {marker[1:0], 2'b00};
+  assign mirror_lookup_valid = lookup_valid ^ {marker[3:2], 2'b00};
+  assign mirror_miss_valid = miss_valid ^ {marker[5:4], 2'b00};
+  assign mirror_ret_valid = ret_valid ^ {marker[7:6], 2'b00};
 
   // Compare bank p with bank p + 2
   // The payload counts only while valid, because an idle port register or offer holds stale bits.
@@ -44,16 +116,20 @@
     localparam int A = pair;
     localparam int B = pair + 2;
 
-    assign request_differs[pair] = (req_valid[A] != req_valid[B])
+    assign request_differs[pair] = (req_valid[A] != mirror_req_valid[B])
                                  | (req_valid[A] & ({req_addr[A], req_id[A]} != {req_addr[B], req_id[B]}));
 
-    assign lookup_differs[pair] = (lookup_valid[A] != lookup_valid[B])
+    assign lookup_differs[pair] = (lookup_valid[A] != mirror_lookup_valid[B])
                                 | (lookup_valid[A] & ({lookup_hit[A], lookup_way[A]} != {lookup_hit[B], lookup_way[B]}));
 
-    assign miss_differs[pair] = (miss_valid[A] != miss_valid[B])
+    assign miss_differs[pair] = (miss_valid[A] != mirror_miss_valid[B])
                               | (miss_valid[A] & ({miss_line[A], miss_slot[A]} != {miss_line[B], miss_slot[B]}));
 
-    assign return_differs[pair] = (ret_valid[A] != ret_valid[B])
+    // Compare the offers without the marker too, for the flush
+    assign offer_differs[pair] = (miss_valid[A] != miss_valid[B])
+                               | (miss_valid[A] & ({miss_line[A], miss_slot[A]} != {miss_line[B], miss_slot[B]}));
+
+    assign return_differs[pair] = (ret_valid[A] != mirror_ret_valid[B])
                                 | (ret_valid[A] & ({ret_id[A], ret_data[A], ret_err[A]} != {ret_id[B], ret_data[B], ret_err[B]}));
   end
 
@@ -80,12 +156,50 @@
 
   // Note a difference of the miss offers until a flush clears the banks
   // The tracker grants the mirror bank with its pair, so a mirror bank whose offer differs keeps a slot that no fill
-  // names, and its requests never drain. A fault clear leaves this note, so that the next flush still discards.
+  // names, and its requests never drain. A fault clear leaves this note, so that the next flush still discards. An
+  // injection never sets it, since the banks still agree.
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       offer_mismatch <= 1'b0;
     end else begin
-      offer_mismatch <= (offer_mismatch | (lockstep & (|miss_differs))) & ~flush_clear;
+      offer_mismatch <= (offer_mismatch | (lockstep & (|offer_differs))) & ~flush_clear;
+    end
+  end
+
+  // Register each group and pair's difference, and the marker beside it
+  // The difference flops load the OR trees' outputs with no gate, so the return compare into the sticky bit keeps its
+  // depth.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      difference_q <= '0;
+      marker_q <= '0;
+      quiet_q <= 1'b0;
+    end else begin
+      difference_q <= {return_differs, miss_differs, lookup_differs, request_differs};
+      marker_q <= marker;
+      quiet_q <= ~(fault_lockstep | control_mismatch_q);
+    end
+  end
+
+  assign marked_differs = |(difference_q & marker_q);
+  assign other_differs = lockstep & (|(difference_q & ~marker_q));
+
+  // Tell an injected fault from a real one
+  // A return target sets the sticky bit in the edge that loads its difference flop, the other groups one edge later, so
+  // those pass a candidate flag first. Any unmarked difference clears INJECTED, with priority.
+  assign injected_clear = other_differs | inject_acts | fault_clear;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      control_candidate <= 1'b0;
+      injected <= 1'b0;
+    end else begin
+      control_candidate <= marked_differs & (|marker_q[5:0]) & ~other_differs & ~fault_lockstep;
+      if (injected_clear) begin
+        injected <= 1'b0;
+      end else if ((marked_differs && |marker_q[7:6] && quiet_q) || control_candidate) begin
+        injected <= 1'b1;
+      end
     end
   end
 
diff -ruN a/rtl/tl1_pkg.sv b/rtl/tl1_pkg.sv
--- a/rtl/tl1_pkg.sv
+++ b/rtl/tl1_pkg.sv
@@ -41,15 +41,19 @@
   localparam logic [7:0] REG_FLUSH = 8'h02;
   localparam logic [7:0] REG_FAULT = 8'h03;
   localparam logic [7:0] REG_STATUS = 8'h04;
+  localparam logic [7:0] REG_SELFTEST = 8'h05;
   localparam logic [15:0] BLOCK_ID = 16'h7C11;
 
   // Commands from the ring to the core domain, one-hot
-  localparam int COMMANDS = 6;
+  // INJECT takes one bit for each of the eight self-test targets, from CMD_INJECT on.
+  localparam int COMMANDS = 14;
   localparam int CMD_SET_SPLIT = 0;
   localparam int CMD_SET_LOCKSTEP = 1;
   localparam int CMD_FLUSH = 2;
   localparam int CMD_CLEAR_LOCKSTEP = 3;
   localparam int CMD_CLEAR_AXI = 4;
   localparam int CMD_CLEAR_BOTH = 5;
+  localparam int CMD_INJECT = 6;
+  localparam int SELFTEST_TARGETS = 8;
 
 endpackage
diff -ruN a/rtl/tl1_ring_node.sv b/rtl/tl1_ring_node.sv
--- a/rtl/tl1_ring_node.sv
+++ b/rtl/tl1_ring_node.sv
@@ -13,7 +13,7 @@
 
   // Commands to the core
   output logic        command_send,
-  output logic [5:0]  command,
+  output logic [COMMANDS-1:0] command,
   input  logic        command_busy,
 
   // Synchronized core status
@@ -21,7 +21,8 @@
   input  logic        flushing,
   input  logic        switch_refused,
   input  logic        fault_lockstep,
-  input  logic        fault_axi
+  input  logic        fault_axi,
+  input  logic        injected
 );
 
   logic [1:0]  kind;
@@ -37,6 +38,9 @@
   logic        out_valid_q;
   logic        requested_mode;
   logic        write_refused;
+  logic        selftest_write;
+  logic        selftest_refused;
+  logic [2:0]  selftest_target;
 
   assign kind = ring_in_data[31:30];
   assign hop = ring_in_data[29:24];
@@ -63,6 +67,9 @@
         command[CMD_CLEAR_AXI] = write_data[1:0] == 2'b10;
         command[CMD_CLEAR_BOTH] = write_data[1:0] == 2'b11;
       end
+      REG_SELFTEST: begin
+        command[CMD_INJECT + int'(write_data[2:0])] = write_data[3];
+      end
       default: begin
         command = '0;
       end
@@ -70,7 +77,11 @@
   end
 
   assign command_write = local_write & (|command);
-  assign command_send = command_write & ~command_busy;
+
+  // Refuse a self-test while the lockstep fault is set, so that every self-test starts from a clear fault
+  assign selftest_write = local_write & (address == REG_SELFTEST) & write_data[3];
+  assign selftest_refused = selftest_write & fault_lockstep;
+  assign command_send = command_write & ~command_busy & ~selftest_refused;
 
   // Keep the requested mode and the refusal flag
   always_ff @(posedge ring_clk) begin
@@ -78,13 +89,22 @@
       requested_mode <= 1'b0;
       write_refused <= 1'b0;
     end else if (command_write) begin
-      write_refused <= command_busy;
+      write_refused <= command_busy | selftest_refused;
       if (address == REG_MODE && !command_busy) begin
         requested_mode <= write_data[0];
       end
     end
   end
 
+  // Keep the target of the last accepted INJECT
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      selftest_target <= '0;
+    end else if (selftest_write && command_send) begin
+      selftest_target <= write_data[2:0];
+    end
+  end
+
   // Read a register as it was before this packet
   always_comb begin
     case (address)
@@ -93,6 +113,7 @@
       REG_FLUSH: read_value = {15'd0, flushing};
       REG_FAULT: read_value = {14'd0, fault_axi, fault_lockstep};
       REG_STATUS: read_value = {11'd0, core_mode, flushing, switch_refused, write_refused, command_busy};
+      REG_SELFTEST: read_value = {11'd0, injected, 1'b0, selftest_target};
       default: read_value = 16'd0;
     endcase
   end
diff -ruN a/rtl/tl1_top.sv b/rtl/tl1_top.sv
--- a/rtl/tl1_top.sv
+++ b/rtl/tl1_top.sv
@@ -123,7 +123,8 @@
   logic              tracker_empty;
   logic              fill_busy;
   logic              offer_mismatch;
-  logic [5:0]        command_pulse;
+  logic [COMMANDS-1:0] command_pulse;
+  logic              selftest_injected;
 
   // Tracker, AXI and staging wires
   logic              ar_next_valid;
@@ -151,13 +152,14 @@
 
   // Ring side wires
   logic              command_send;
-  logic [5:0]        command;
+  logic [COMMANDS-1:0] command;
   logic              command_busy;
   logic              ring_mode;
   logic              ring_flushing;
   logic              ring_switch_refused;
   logic              ring_fault_lockstep;
   logic              ring_fault_axi;
+  logic              ring_injected;
 
   // Synchronize the resets
   tl1_reset_sync u_core_reset_sync (
@@ -396,6 +398,9 @@
     .lockstep       (lockstep),
     .fault_clear    (command_pulse[CMD_CLEAR_LOCKSTEP] | command_pulse[CMD_CLEAR_BOTH]),
     .flush_clear    (flush_clear),
+    .inject_command (command_pulse[CMD_INJECT +: SELFTEST_TARGETS]),
+    .flushing       (flushing),
+    .injected       (selftest_injected),
     .req_valid      (bank_req_valid),
     .req_addr       (bank_req_addr),
     .req_id         (bank_req_id),
@@ -512,7 +517,7 @@
     .command_set_lockstep (command_pulse[CMD_SET_LOCKSTEP]),
     .command_flush        (command_pulse[CMD_FLUSH]),
     .request_valid        ({req_b1_valid, req_b0_valid, req_a1_valid, req_a0_valid}),
-    .lockstep_fault       (fault_lockstep),
+    .lockstep_fault       (fault_lockstep & ~selftest_injected),
     .offer_mismatch       (offer_mismatch),
     .bank_idle            (bank_idle),
     .tracker_empty        (tracker_empty),
@@ -539,12 +544,14 @@
     .ring_switch_refused (ring_switch_refused),
     .ring_fault_lockstep (ring_fault_lockstep),
     .ring_fault_axi      (ring_fault_axi),
+    .ring_injected       (ring_injected),
     .command_pulse       (command_pulse),
     .core_mode           (lockstep),
     .core_flushing       (flushing),
     .core_switch_refused (switch_refused),
     .core_fault_lockstep (fault_lockstep),
-    .core_fault_axi      (fault_axi)
+    .core_fault_axi      (fault_axi),
+    .core_injected       (selftest_injected)
   );
 
   // Register ring node
@@ -562,7 +569,8 @@
     .flushing       (ring_flushing),
     .switch_refused (ring_switch_refused),
     .fault_lockstep (ring_fault_lockstep),
-    .fault_axi      (ring_fault_axi)
+    .fault_axi      (ring_fault_axi),
+    .injected       (ring_injected)
   );
 
 endmodule
