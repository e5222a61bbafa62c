diff -ruN a/tb/tl1_metal_fix_cases.svh b/tb/tl1_metal_fix_cases.svh
--- a/tb/tl1_metal_fix_cases.svh
+++ b/tb/tl1_metal_fix_cases.svh
@@ -0,0 +1,392 @@
+  // DIVERGED cases of revision metal_fix
+
+  // Clear offsets from the window difference, and the reset points across a clear's handshake
+  int window_offsets [5] = '{-1, 0, 1, 2, 3};
+  int handshake_points = 6;
+  int return_latency = -1;
+
+  // Clear the fault as the safety controller does and require FAULT bit 0 and the pin as given
+  task automatic controller_clear_expect(bit fault_expected, string what);
+    longint unsigned acts;
+    logic fault_read;
+    controller_clear(what, acts, fault_read);
+    check(fault_read === fault_expected && fault_lockstep === fault_expected,
+          $sformatf("%s: FAULT bit 0 reads %b and fault_lockstep is %b once STATUS bit 0 reads 0 after the clear, expected %b",
+                    what, fault_read, fault_lockstep, fault_expected));
+  endtask
+
+  // Clear until FAULT bit 0 reads 0, the first clear held as the model gives
+  task automatic clear_after_diverged(bit held, string what);
+    if (held)
+      controller_clear_expect(1'b1, $sformatf("%s, clear that meets DIVERGED", what));
+    controller_clear_expect(1'b0, $sformatf("%s, %s clear", what, held ? "second" : "first"));
+  endtask
+
+  // Set DIVERGED: a passing self-test, then requests of one line with IDs that differ on the port registers of the
+  // target's pair, their read held until DIVERGED is set. Ends in lockstep mode with the fault set, INJECTED low,
+  // DIVERGED set and nothing outstanding.
+  task automatic make_diverged(int target, string what);
+    bit passed;
+    longint difference;
+    int group;
+    inject_target(target, 1, what, passed);
+    plant_id_difference(pair_of(target), what);
+    wait_difference(what, difference, group);
+    cycles(4);
+    l2.manual = 0;
+    l2.release_all();
+    drain(what);
+    align_ids();
+    ring_settle();
+    reg_expect(REG_SELFTEST, 16'h10, 16'h0, $sformatf("%s, INJECTED after the real difference", what));
+    check(fault_lockstep === 1'b1, $sformatf("%s: fault_lockstep low after the real difference", what));
+  endtask
+
+  function automatic void diverged_setup();
+    selftest_watch = 1;
+    mirror_check = 0;
+    pair_gate = 0;
+    lockstep_fault_allowed = 1;
+    set_gaps(0, 0, 0, 0);
+    l2_settings(2, 20, 100, 100, 1, 1);
+  endfunction
+
+  // Wait for a ring edge from which the edge 'periods' ring periods later lies well inside a core cycle, and give
+  // the core cycle that will hold that later edge. The caller waits periods - 1 ring edges and then sends its packet.
+  task automatic ring_phase_ahead(int periods, output longint unsigned edge_cycle);
+    realtime edge_time;
+    real phase;
+    do begin
+      @(posedge ring_clk);
+      edge_time = $realtime;
+      phase = (edge_time + periods * ring_period - core_edge_time) / core_edge_period;
+      phase = phase - $floor(phase);
+    end while (phase < 0.25 || phase > 0.75);
+    @(negedge core_clk);
+    edge_cycle = cycle + longint'($floor((edge_time + periods * ring_period - core_edge_time) / core_edge_period));
+  endtask
+
+  // Measure the cycles from the due cycle of a held read's second beat to its returns on the ports
+  task automatic measure_return_latency(int pair);
+    logic [35:0] line_address;
+    longint unsigned due;
+    l2.manual = 1;
+    line_address = selftest_line(pair);
+    push_pair(pair, line_address);
+    wait_outstanding(1, 200, "return latency");
+    cycles(2);
+    due = cycle + 6;
+    l2.schedule(line_of(line_address), due - 1, due);
+    l2.manual = 0;
+    drain("return latency");
+    return_latency = int'(last_return_cycle[pair] - due);
+    $display("[%0d] metal_fix: returns %0d cycles after the due cycle of a held read's second beat", cycle, return_latency);
+  endtask
+
+  // A clear that meets a window difference in cycle c + offset, then a second clear
+  // The difference lies on the port registers of the target's pair, or on its return registers for a return target,
+  // and the clear's ring edge is chosen three ring periods ahead, so that the difference can be placed before it.
+  task automatic window_clear_meeting(int target, int offset);
+    bit passed;
+    bit return_group;
+    int pair;
+    int group;
+    int first;
+    int last;
+    longint difference;
+    longint unsigned edge_cycle;
+    longint c;
+    logic [35:0] line_address;
+    string what;
+    return_group = group_of(target) == GROUP_RETURN;
+    pair = pair_of(target);
+    what = $sformatf("clear in cycle c %s %0d after a window difference, target %0d", offset < 0 ? "-" : "+",
+                     offset < 0 ? -offset : offset, target);
+
+    // Hold a read whose returns differ before the self-test, and clear the fault of its requests
+    line_address = selftest_line(pair);
+    if (return_group) begin
+      l2.manual = 1;
+      next_id[pair + 2] = next_id[pair] + 6'd32;
+      push(pair, line_address);
+      push(pair + 2, line_address);
+      wait_outstanding(1, 200, what);
+      wait_fault(what);
+      cycles(4);
+      clear_faults(2'b01);
+    end
+    inject_target(target, 1, what, passed);
+
+    // Place the difference so that the clear acts in cycle c + offset
+    ring_phase_ahead(3, edge_cycle);
+    c = longint'(edge_cycle) + COMMAND_ACT_CYCLES - offset;
+    if (return_group) begin
+      l2.schedule(line_of(line_address), c - return_latency, c + 1 - return_latency);
+      l2.manual = 0;
+    end else begin
+      l2.manual = 1;
+      next_id[pair + 2] = next_id[pair] + 6'd32;
+      push(pair, line_address, 0, 0, c - 1);
+      push(pair + 2, line_address, 0, 0, c - 1);
+    end
+    repeat (2) @(posedge ring_clk);
+    ring.write(REG_FAULT, 16'h1);
+    check(packet_cycle == edge_cycle, $sformatf("%s: clear taken in cycle %0d, planned for %0d", what, packet_cycle, edge_cycle));
+    wait_difference(what, difference, group);
+    check(difference == c && group == (return_group ? GROUP_RETURN : GROUP_PORT),
+          $sformatf("%s: difference in cycle %0d in group %0d, planned for cycle %0d", what, difference, group, c));
+    wait_command_done($sformatf("%s, clear", what), 400, 0);
+
+    // The pin against the model from the cycle before the difference on, then FAULT, INJECTED and a second clear
+    window_pin_low(group, offset, first, last);
+    for (int k = -1; k <= offset + 6; k++) begin
+      logic expected;
+      expected = k >= first && k <= last ? 1'b0 : 1'b1;
+      check(fault_lockstep_history[(c + k) % 4096] === expected,
+            $sformatf("%s: fault_lockstep %b in cycle c %s %0d, expected %b", what, fault_lockstep_history[(c + k) % 4096],
+                      k < 0 ? "-" : "+", k < 0 ? -k : k, expected));
+    end
+    reg_expect(REG_FAULT, 16'h1, 16'h1, what);
+    check(fault_lockstep === 1'b1, $sformatf("%s: fault_lockstep low after the clear", what));
+    reg_expect(REG_SELFTEST, 16'h10, 16'h0, $sformatf("%s, INJECTED", what));
+    controller_clear_expect(1'b0, $sformatf("%s, second clear", what));
+    $display("[%0d] %s: FAULT bit 0 read 1 after that clear and 0 after the second", cycle, what);
+    window_recover(what);
+  endtask
+
+  // Lockstep run: each target's window divergence, and clears from c - 1 to c + 3 on both paths into the sticky bit
+  task automatic metal_fix_lockstep();
+    window_divergence();
+    $display("[%0d] metal_fix: clears that meet a window difference", cycle);
+    set_mode(1);
+    flush_quiet();
+    align_ids();
+    diverged_setup();
+    measure_return_latency(1);
+    foreach (window_offsets[i]) begin
+      window_clear_meeting(i % 6, window_offsets[i]);
+      window_clear_meeting(6 + i % 2, window_offsets[i]);
+    end
+    lockstep_fault_allowed = 0;
+    selftest_watch = 0;
+    flush_quiet();
+    set_mode(0);
+  endtask
+
+  // Flush run: a flush and the mode switches meeting DIVERGED
+  task automatic metal_fix_flush();
+    diverged_outcome_t outcome;
+    $display("[%0d] metal_fix: flush and mode switches meeting DIVERGED", cycle);
+    set_mode(1);
+    flush_quiet();
+    align_ids();
+    diverged_setup();
+
+    outcome = diverged_outcome(DIVERGED_MEETS_FLUSH);
+    make_diverged(0, "FLUSH meeting DIVERGED");
+    ring.write(REG_FLUSH, 16'h1);
+    wait_command_done("FLUSH meeting DIVERGED");
+    l2.version++;
+    reg_expect(REG_MODE, 16'h3, {14'b0, outcome.lockstep, outcome.lockstep}, "FLUSH meeting DIVERGED");
+    reg_expect(REG_FAULT, 16'h1, {15'b0, outcome.fault}, "FLUSH meeting DIVERGED");
+    clear_after_diverged(outcome.held, "FLUSH meeting DIVERGED");
+
+    // The switch to split keeps DIVERGED, and a clear in split mode meets it
+    outcome = diverged_outcome(DIVERGED_MEETS_SET_SPLIT);
+    make_diverged(3, "SET_SPLIT meeting DIVERGED");
+    set_mode(0);
+    reg_expect(REG_FAULT, 16'h1, {15'b0, outcome.fault}, "SET_SPLIT meeting DIVERGED");
+    check(lockstep_mode == outcome.lockstep, "SET_SPLIT meeting DIVERGED: mode");
+    clear_after_diverged(outcome.held, "SET_SPLIT meeting DIVERGED");
+    set_mode(1);
+    align_ids();
+
+    outcome = diverged_outcome(DIVERGED_MEETS_SET_LOCKSTEP);
+    make_diverged(5, "SET_LOCKSTEP meeting DIVERGED");
+    set_mode(1);
+    reg_expect(REG_FAULT, 16'h1, {15'b0, outcome.fault}, "SET_LOCKSTEP meeting DIVERGED");
+    clear_after_diverged(outcome.held, "SET_LOCKSTEP meeting DIVERGED");
+    lockstep_fault_allowed = 0;
+    selftest_watch = 0;
+    flush_quiet();
+    set_mode(0);
+  endtask
+
+  // Ring run: the block ID with its revision code, and the probe for SELFTEST
+  task automatic metal_fix_ring();
+    logic [15:0] data;
+    $display("[%0d] metal_fix: ID and the SELFTEST probe", cycle);
+    reg_expect(REG_ID, 16'hffff, BLOCK_ID, "ID of revision metal_fix");
+    ring.read(REG_ID, data);
+    check(data[3:0] === 4'h2, $sformatf("ID reads %h, revision code %0d, expected 2", data, data[3:0]));
+
+    // In split mode the core acknowledges an INJECT of target 1 and changes nothing, and SELFTEST keeps the target
+    ring.write(REG_SELFTEST, 16'h9);
+    wait_command_done("SELFTEST probe");
+    reg_expect(REG_SELFTEST, 16'h7, 16'h1, "SELFTEST probe");
+    reg_expect(REG_STATUS, 16'h1f, 16'h0, "SELFTEST probe");
+    reg_expect(REG_FAULT, 16'h3, 16'h0, "SELFTEST probe");
+    reg_expect(REG_MODE, 16'h3, 16'h0, "SELFTEST probe");
+  endtask
+
+  // Send a clear and assert a reset k core cycles after the ring edge that takes it, then release the reset
+  // Gives whether the core's first synchronizer stage took the clear before the reset, which makes the clear act.
+  task automatic reset_across_clear(int k, bit core, bit ring_side, output bit acted);
+    realtime taken;
+    realtime first_edge;
+    realtime asserted;
+    wait_ring_phase();
+    fork
+      begin
+        logic valid;
+        logic [31:0] out;
+        ring.exchange({2'b10, 6'd0, REG_FAULT, 16'h1}, valid, out);
+      end
+      begin
+        @(ring.packet_taken);
+        taken = $realtime;
+        first_edge = core_edge_time + core_edge_period;
+        #(core_period * (k + 0.3));
+        asserted = $realtime;
+        if (ring_side)
+          ring_rst_n = 1'b0;
+        if (core)
+          core_reset_assert();
+        fork
+          if (core) begin
+            repeat (4) @(posedge core_clk);
+            #(core_period * 0.5);
+            core_rst_n = 1'b1;
+          end
+          if (ring_side) begin
+            repeat (4) @(posedge ring_clk);
+            #(ring_period * 0.2);
+            ring_rst_n = 1'b1;
+          end
+        join
+      end
+    join
+    acted = asserted > first_edge;
+    if (core) begin
+      l2.version++;
+      lockstep_mode = 0;
+    end
+    repeat (4) @(posedge ring_clk);
+  endtask
+
+  // Reset runs: each reset alone and both together at their minimum lengths meeting DIVERGED, the same resets across
+  // the handshake of the clear that meets DIVERGED, and an access in the first cycle after each
+  task automatic metal_fix_resets(bit core, bit ring_side);
+    diverged_outcome_t outcome;
+    string kind;
+    int completed;
+    kind = core && ring_side ? "core and ring reset" : core ? "core reset" : "ring reset";
+    outcome = diverged_outcome(core && ring_side ? DIVERGED_MEETS_BOTH_RESETS
+                               : core ? DIVERGED_MEETS_CORE_RESET : DIVERGED_MEETS_RING_RESET);
+    $display("[%0d] metal_fix: %s meeting DIVERGED", cycle, kind);
+    set_mode(1);
+    flush_quiet();
+    align_ids();
+    diverged_setup();
+
+    // Minimum lengths, then the first access
+    make_diverged(core ? 2 : 6, $sformatf("%s meeting DIVERGED", kind));
+    selftest_watch = 0;
+    fork
+      if (core)
+        core_reset(4);
+      if (ring_side)
+        ring_reset(4);
+    join
+    repeat (4) @(posedge ring_clk);
+    wait_command_done($sformatf("%s meeting DIVERGED", kind));
+    reg_expect(REG_MODE, 16'h1, {15'b0, outcome.lockstep}, $sformatf("%s meeting DIVERGED", kind));
+    reg_expect(REG_SELFTEST, 16'h10, 16'h0, $sformatf("%s meeting DIVERGED", kind));
+    if (outcome.fault) begin
+      reg_expect(REG_FAULT, 16'h1, 16'h1, $sformatf("%s meeting DIVERGED", kind));
+      check(fault_lockstep === 1'b1, $sformatf("%s meeting DIVERGED: fault_lockstep lost", kind));
+      clear_after_diverged(outcome.held, $sformatf("%s meeting DIVERGED", kind));
+    end else begin
+      reg_expect(REG_FAULT, 16'h1, 16'h0, $sformatf("%s meeting DIVERGED", kind));
+      check(fault_lockstep === 1'b0, $sformatf("%s meeting DIVERGED: fault_lockstep still set", kind));
+    end
+    if (core)
+      first_access($sformatf("first access after a %s that met DIVERGED", kind));
+    else
+      ring_first_inject();
+
+    // Across the handshake of the clear that meets DIVERGED
+    completed = 0;
+    for (int k = 0; k < handshake_points; k++) begin
+      bit acted;
+      string what;
+      what = $sformatf("%s %0d cycles into a clear that meets DIVERGED", kind, k);
+      set_mode(1);
+      align_ids();
+      selftest_watch = 1;
+      make_diverged(k % 6, what);
+      selftest_watch = 0;
+      reset_across_clear(k, core, ring_side, acted);
+      completed += acted;
+      wait_command_done(what);
+      reg_expect(REG_MODE, 16'h1, {15'b0, outcome.lockstep}, what);
+      if (outcome.fault) begin
+        reg_expect(REG_FAULT, 16'h1, 16'h1, what);
+        check(fault_lockstep === 1'b1, $sformatf("%s: fault_lockstep lost", what));
+        clear_after_diverged(!acted, what);
+      end else begin
+        reg_expect(REG_FAULT, 16'h1, 16'h0, what);
+        check(fault_lockstep === 1'b0, $sformatf("%s: fault_lockstep still set", what));
+      end
+    end
+    $display("[%0d] metal_fix: the clear acted before the %s in %0d of %0d points", cycle, kind, completed, handshake_points);
+    if (core)
+      first_access($sformatf("first access after a %s across a clear", kind));
+    lockstep_fault_allowed = 0;
+    flush_quiet();
+    set_mode(0);
+  endtask
+
+  // An INJECT in the first ring cycle after a ring reset, before the ring sees the fault again, acts and clears
+  // DIVERGED, so one clear clears the fault
+  task automatic ring_first_inject();
+    diverged_outcome_t outcome;
+    logic [15:0] data;
+    outcome = diverged_outcome(DIVERGED_MEETS_INJECT);
+    $display("[%0d] metal_fix: INJECT in the first ring cycle after a ring reset, meeting DIVERGED", cycle);
+    selftest_watch = 1;
+    make_diverged(4, "INJECT meeting DIVERGED");
+    selftest_watch = 0;
+    @(posedge ring_clk);
+    #(ring_period * 0.3);
+    ring_rst_n = 1'b0;
+    repeat (4) @(posedge ring_clk);
+    #(ring_period * 0.2);
+    ring_rst_n = 1'b1;
+
+    // The node drops the packets of the first two ring edges and answers from the third
+    repeat (2) @(posedge ring_clk);
+    ring.access(1, REG_SELFTEST, 16'hb, data);
+    check(data[2:0] === 3'h0, $sformatf("INJECT meeting DIVERGED: SELFTEST answered %h after the ring reset", data));
+    wait_command_done("INJECT meeting DIVERGED");
+    reg_expect(REG_STATUS, 16'h2, 16'h0, "INJECT meeting DIVERGED, not refused");
+    cycles(20);
+    ring_settle();
+    reg_expect(REG_SELFTEST, 16'h17, 16'h3, "INJECT meeting DIVERGED");
+    reg_expect(REG_FAULT, 16'h1, {15'b0, outcome.fault}, "INJECT meeting DIVERGED");
+    check(fault_lockstep === outcome.fault, "INJECT meeting DIVERGED: fault_lockstep");
+    clear_after_diverged(outcome.held, "INJECT meeting DIVERGED");
+  endtask
+
+  // Cases that join each run
+  task automatic metal_fix_cases(string name);
+    case (name)
+      "lockstep": metal_fix_lockstep();
+      "flush": metal_fix_flush();
+      "ring": metal_fix_ring();
+      "reset_core": metal_fix_resets(1, 0);
+      "reset_ring": metal_fix_resets(0, 1);
+      "reset_both": metal_fix_resets(1, 1);
+      default: ;
+    endcase
+  endtask
diff -ruN a/tb/tl1_selftest_cases.svh b/tb/tl1_selftest_cases.svh
--- a/tb/tl1_selftest_cases.svh
+++ b/tb/tl1_selftest_cases.svh
@@ -250,6 +250,10 @@
     reg_expect(REG_SELFTEST, 16'h1f, 16'(target), $sformatf("%s, after the returns", what));
     check(fault_lockstep === 1'b1, $sformatf("%s: fault_lockstep low after the returns differed", what));
     align_ids();
+
+    // Returns that differ while INJECTED is high set DIVERGED, which holds the fault through the first clear
+    if (expected)
+      controller_clear_expect(1'b1, $sformatf("%s, clear that meets DIVERGED", what));
     clear_faults(2'b01);
     lockstep_fault_allowed = 0;
     reg_expect(REG_SELFTEST, 16'h10, 16'h0, $sformatf("%s, after the clear", what));
@@ -795,7 +799,7 @@
       @(negedge ring_clk);
       answered[i] = ring_out_valid;
       if (ring_out_valid === 1'b1)
-        check(ring_out_data === {2'b11, 6'd0, REG_ID, 16'h7c11}, $sformatf("read at ring edge %0d after the release answered %h", i + 1, ring_out_data));
+        check(ring_out_data === {2'b11, 6'd0, REG_ID, BLOCK_ID}, $sformatf("read at ring edge %0d after the release answered %h", i + 1, ring_out_data));
     end
     ring.ring_in_valid = 1'b0;
     ring.ring_in_data = '0;
diff -ruN a/tb/tl1_top_tb.sv b/tb/tl1_top_tb.sv
--- a/tb/tl1_top_tb.sv
+++ b/tb/tl1_top_tb.sv
@@ -1874,7 +1874,7 @@
 
     // Reset values
     $display("[%0d] ring: reset values", cycle);
-    reg_expect(REG_ID, 16'hffff, 16'h7c11, "ID");
+    reg_expect(REG_ID, 16'hffff, BLOCK_ID, "ID");
     reg_expect(REG_MODE, 16'h0003, 16'h0000, "MODE after reset");
     reg_expect(REG_FLUSH, 16'h0001, 16'h0000, "FLUSH after reset");
     reg_expect(REG_FAULT, 16'h0003, 16'h0000, "FAULT after reset");
@@ -2223,7 +2223,7 @@
       for (int i = 0; i < 6; i++) begin
         ring.exchange({2'b01, 6'd0, REG_ID, 16'h0}, valid, out);
         if (i >= 3)
-          check(valid && out === {2'b11, 6'd0, REG_ID, 16'h7c11}, $sformatf("read %0d after ring reset answered %b %h", i, valid, out));
+          check(valid && out === {2'b11, 6'd0, REG_ID, BLOCK_ID}, $sformatf("read %0d after ring reset answered %b %h", i, valid, out));
       end
       $display("[%0d] reset_ring: %0d packets dropped while the node left reset", cycle, ring.packets_dropped_in_reset);
     end
@@ -2330,6 +2330,7 @@
   endtask
 
   `include "tl1_selftest_cases.svh"
+  `include "tl1_metal_fix_cases.svh"
 
   // Run selection
 
@@ -2362,6 +2363,7 @@
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     selftest_cases(test_name);
+    metal_fix_cases(test_name);
     cycles(20);
     check(quiet(), "requests left at the end of the run");
     $display("[%0d] %0d requests taken, %0d returns checked, %0d L2 reads", cycle,
