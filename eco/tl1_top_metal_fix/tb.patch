diff -ruN a/tb/tl1_metal_fix_cases.svh b/tb/tl1_metal_fix_cases.svh
--- a/tb/tl1_metal_fix_cases.svh
+++ b/tb/tl1_metal_fix_cases.svh
@@ -0,0 +1,503 @@
+  // DIVERGED cases of revision metal_fix
+
+  // Clear offsets from the window difference, each met once on the port and once on the return path, and the reset
+  // points across a clear's handshake
+  // Loop bounds are variables so that the simulator's compiler keeps these loops rolled.
+  int window_offsets [5] = '{-1, 0, 1, 2, 3};
+  int window_meetings = 10;
+  int flush_meetings = 3;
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
+    int clears;
+    clears = held ? 2 : 1;
+    for (int n = 0; n < clears; n++)
+      controller_clear_expect(n < clears - 1, $sformatf("%s, %s", what, n < clears - 1 ? "clear that meets DIVERGED"
+                                                         : held ? "second clear" : "first clear"));
+  endtask
+
+  // Set DIVERGED by a passing self-test and then two requests of one line whose IDs differ on the port registers of the
+  // target's pair, with their read held until DIVERGED is set. The task ends in lockstep mode with the fault set,
+  // INJECTED low, DIVERGED set and nothing outstanding.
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
+  // Watch real differences at the ports, allow the lockstep fault and send every request at once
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
+    // Check the pin against the model from the cycle before the difference on, then FAULT, INJECTED and a second clear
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
+    for (int i = 0; i < window_meetings; i++)
+      window_clear_meeting(i % 2 == 0 ? (i / 2) % 6 : 6 + (i / 2) % 2, window_offsets[i / 2]);
+    lockstep_fault_allowed = 0;
+    selftest_watch = 0;
+    flush_quiet();
+    set_mode(0);
+  endtask
+
+  // Flush run: a flush and the mode switches meeting DIVERGED
+  task automatic metal_fix_flush();
+    $display("[%0d] metal_fix: flush and mode switches meeting DIVERGED", cycle);
+    set_mode(1);
+    flush_quiet();
+    align_ids();
+    diverged_setup();
+    for (int i = 0; i < flush_meetings; i++) begin
+      diverged_meeting_t meeting;
+      diverged_outcome_t outcome;
+      string what;
+      meeting = i == 0 ? DIVERGED_MEETS_FLUSH : i == 1 ? DIVERGED_MEETS_SET_SPLIT : DIVERGED_MEETS_SET_LOCKSTEP;
+      outcome = diverged_outcome(meeting);
+      what = $sformatf("%s meeting DIVERGED", i == 0 ? "FLUSH" : i == 1 ? "SET_SPLIT" : "SET_LOCKSTEP");
+      make_diverged(2 * i + 1, what);
+
+      // A switch to split keeps DIVERGED, so a clear in split mode meets it
+      if (meeting == DIVERGED_MEETS_FLUSH)
+        flush_quiet();
+      else
+        set_mode(meeting == DIVERGED_MEETS_SET_LOCKSTEP);
+      reg_expect(REG_MODE, 16'h3, {14'b0, outcome.lockstep, outcome.lockstep}, what);
+      reg_expect(REG_FAULT, 16'h1, {15'b0, outcome.fault}, what);
+      check(fault_lockstep === outcome.fault, $sformatf("%s: fault_lockstep %b", what, fault_lockstep));
+      clear_after_diverged(outcome.held, what);
+      if (!outcome.lockstep)
+        set_mode(1);
+      align_ids();
+    end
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
+  // Gives whether the core's first synchronizer stage took the clear before the reset. Before a ring reset alone that
+  // makes the clear act.
+  task automatic reset_across_clear(int k, bit core, bit ring_side, output bit sampled);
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
+    sampled = asserted > first_edge;
+    if (core) begin
+      l2.version++;
+      lockstep_mode = 0;
+    end
+    repeat (4) @(posedge ring_clk);
+  endtask
+
+  // Reset runs: each reset alone and both together at their minimum lengths meeting DIVERGED, the same resets across
+  // the handshake of the clear that meets DIVERGED, and an access in the first cycle after each. In the ring reset
+  // run a last point sends an INJECT in the first ring cycle after a ring reset, before the ring sees the fault again,
+  // which acts and clears DIVERGED.
+  task automatic metal_fix_resets(bit core, bit ring_side);
+    diverged_outcome_t outcome;
+    string kind;
+    int points;
+    int sampled_count;
+    kind = core && ring_side ? "core and ring reset" : core ? "core reset" : "ring reset";
+    outcome = diverged_outcome(core && ring_side ? DIVERGED_MEETS_BOTH_RESETS
+                               : core ? DIVERGED_MEETS_CORE_RESET : DIVERGED_MEETS_RING_RESET);
+    $display("[%0d] metal_fix: %s meeting DIVERGED", cycle, kind);
+    set_mode(1);
+    flush_quiet();
+    align_ids();
+    diverged_setup();
+    points = core ? handshake_points : handshake_points + 1;
+    sampled_count = 0;
+
+    // Point -1 is the reset at its minimum length with no command in its handshake
+    for (int point = -1; point < points; point++) begin
+      diverged_outcome_t expected;
+      bit inject;
+      bit sampled;
+      string what;
+      inject = point == handshake_points;
+      expected = inject ? diverged_outcome(DIVERGED_MEETS_INJECT) : outcome;
+      what = inject ? "INJECT in the first ring cycle after a ring reset, meeting DIVERGED"
+             : point < 0 ? $sformatf("%s meeting DIVERGED", kind)
+             : $sformatf("%s %0d cycles into a clear that meets DIVERGED", kind, point);
+      set_mode(1);
+      align_ids();
+      selftest_watch = 1;
+      make_diverged(point < 0 ? 7 : point % 6, what);
+      selftest_watch = 0;
+      if (point < 0 || inject) begin
+        fork
+          if (core)
+            core_reset(4);
+          if (ring_side)
+            ring_reset(4);
+        join
+        sampled = 0;
+      end else begin
+        reset_across_clear(point, core, ring_side, sampled);
+        sampled_count += sampled;
+      end
+      if (inject)
+        ring_first_inject();
+      else
+        repeat (4) @(posedge ring_clk);
+      wait_command_done(what);
+      reg_expect(REG_MODE, 16'h1, {15'b0, expected.lockstep}, what);
+      reg_expect(REG_SELFTEST, 16'h10, 16'h0, $sformatf("%s, INJECTED", what));
+      reg_expect(REG_FAULT, 16'h1, {15'b0, expected.fault}, what);
+      check(fault_lockstep === expected.fault, $sformatf("%s: fault_lockstep %b", what, fault_lockstep));
+
+      // A clear that acted before a ring reset has met DIVERGED already
+      if (expected.fault)
+        clear_after_diverged(expected.held && !sampled, what);
+      if (core && point < 0)
+        first_access($sformatf("first access after a %s that met DIVERGED", kind));
+    end
+    $display("[%0d] metal_fix: the core's first synchronizer stage took the clear before the %s in %0d of %0d points", cycle,
+             kind, sampled_count, handshake_points);
+    if (core)
+      first_access($sformatf("first access after a %s across a clear", kind));
+    lockstep_fault_allowed = 0;
+    flush_quiet();
+    set_mode(0);
+  endtask
+
+  // Send INJECT of target 3 in the first ring cycle that the node answers after the release of a ring reset
+  // The node drops the packets of the first two ring edges, and its copy of the fault is still low at the third.
+  task automatic ring_first_inject();
+    logic [15:0] data;
+    repeat (2) @(posedge ring_clk);
+    ring.access(1, REG_SELFTEST, 16'hb, data);
+    check(data[2:0] === 3'h0, $sformatf("INJECT after a ring reset: SELFTEST answered %h", data));
+    wait_command_done("INJECT after a ring reset");
+    reg_expect(REG_STATUS, 16'h2, 16'h0, "INJECT after a ring reset, not refused");
+    cycles(20);
+    ring_settle();
+    reg_expect(REG_SELFTEST, 16'h7, 16'h3, "INJECT after a ring reset");
+  endtask
+
+  // Replacement and slot cases of revision metal_fix, on the banks' frozen RTL
+
+  // Model a request and send it no earlier than a given cycle
+  function automatic void model_push_at(int p, logic [35:0] addr, longint unsigned not_before, string what);
+    void'(model_push(p, addr, what));
+    send_queue[p][send_queue[p].size() - 1].not_before = not_before;
+  endfunction
+
+  // Fill every way of 'sets' sets from 'first' on every port, four sets a batch
+  task automatic fill_sets(int first, int sets, logic [27:0] tag_base, string what);
+    for (int batch = first; batch < first + sets && failures == 0; batch += 4) begin
+      for (int p = 0; p < 4; p++)
+        for (int set = batch; set < batch + 4; set++)
+          for (int i = 0; i < 4; i++)
+            void'(model_push(p, address(tag_base + 28'h1000 * p + i, set, i), what));
+      model_settle($sformatf("%s, sets %0d to %0d", what, batch, batch + 3));
+    end
+  endtask
+
+  // A hit on way 3, a hit on way 0 one cycle later, and a miss 'gap' cycles after the first hit, in every set of every
+  // bank. The model's victim is way 2 in both rounds.
+  // The bank is idle when the hits arrive, so the miss reads the right-hand PLRU bit a fixed time after the hit that
+  // wrote it. Gaps of 2 and 3 cycles give that time both parities, so a bit that changes on its own in the cycles
+  // between touches picks way 3 in one of the rounds.
+  task automatic plru_hold();
+    $display("[%0d] metal_fix: PLRU bits held between touches, every set of every bank", cycle);
+    l2_settings(2, 10, 100, 100, 1, 1);
+    set_gaps(0, 0, 0, 0);
+    flush_quiet();
+    clear_models();
+    reads_checked = l2.reads.size();
+    fill_sets(0, 64, 28'h20000, "PLRU hold fill");
+
+    for (int gap = 2; gap <= 3; gap++)
+      for (int set = 0; set < 64 && failures == 0; set++) begin
+        longint unsigned start;
+        start = cycle + 4;
+        for (int p = 0; p < 4; p++) begin
+          model_push_at(p, {bank_model[p].tag[set][3], 6'(set), 2'(gap)}, start, "PLRU hold, hit on way 3");
+          model_push_at(p, {bank_model[p].tag[set][0], 6'(set), 2'(gap)}, start + 1, "PLRU hold, hit on way 0");
+          model_push_at(p, address(28'h24000 + 28'h1000 * p + gap, set, 0), start + gap, "PLRU hold, miss");
+        end
+        model_settle($sformatf("PLRU hold, set %0d, miss %0d cycles after the hit on way 3", set, gap));
+      end
+    if (failures != 0)
+      return;
+    model_all_chunks("PLRU hold, every line as hits");
+    $display("[%0d] metal_fix: PLRU hold done", cycle);
+  endtask
+
+  // Sixteen misses in flight on one port, slot n on way (n + rotation) % 4 of its own set, then the reads of slots 0
+  // to 7 and a pending hit on each of slots 8 to 15. A pending hit that waits on another slot takes that slot's line,
+  // or waits on a slot that is free, and never returns.
+  task automatic slot_way_round(int p, int rotation);
+    logic [35:0] lines [16];
+    lookup_result_t result;
+    longint unsigned now;
+    int waited;
+    string what;
+    what = $sformatf("pending hits on slots 8 to 15, port %0d, rotation %0d", p, rotation);
+    l2.manual = 1;
+    for (int slot = 0; slot < 16; slot++) begin
+      lines[slot] = address(28'h2c000 + 28'h1000 * p + 16 * rotation + slot, 16 * rotation + slot, 0);
+      result = model_push(p, lines[slot], what);
+      check(result.kind == LOOKUP_MISS && result.slot == slot && result.way == (slot + rotation) % 4,
+            $sformatf("%s: the model puts line %0d in slot %0d, way %0d", what, slot, result.slot, result.way));
+    end
+    wait_outstanding(16, 300, what);
+
+    // Release the reads of slots 0 to 7 and wait for their returns
+    now = cycle;
+    for (int slot = 0; slot < 8; slot++)
+      l2.schedule(line_of(lines[slot]), now + 2 + 2 * slot, now + 3 + 2 * slot);
+    waited = 0;
+    while (expected_queue[p].size() > 8 && waited < 300) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    check(expected_queue[p].size() == 8, $sformatf("%s: %0d requests outstanding after the first eight fills, expected 8",
+                                                   what, expected_queue[p].size()));
+    for (int slot = 0; slot < 8; slot++)
+      model_fill(p, slot);
+
+    // Send the pending hits and let them pass the lookup before any of their lines arrives
+    for (int slot = 8; slot < 16; slot++) begin
+      result = model_push(p, {lines[slot][35:2], 2'd1}, what);
+      check(result.kind == LOOKUP_PENDING_HIT && result.slot == slot,
+            $sformatf("%s: the model gives line %0d kind %s on slot %0d", what, slot, result.kind.name(), result.slot));
+    end
+    cycles(30);
+    l2.manual = 0;
+    l2.release_all();
+    model_settle(what, 3000);
+  endtask
+
+  // Each of slots 8 to 15 pending on each way, in every bank
+  // Each set is filled and then hit on the sibling of the wanted way and on a way of the other half, which points its
+  // victim at the wanted way.
+  task automatic slot_ways();
+    $display("[%0d] metal_fix: pending hits on slots 8 to 15, each slot on each way", cycle);
+    l2_settings(2, 10, 100, 100, 1, 1);
+    set_gaps(0, 0, 0, 0);
+    for (int rotation = 0; rotation < 4 && failures == 0; rotation++) begin
+      flush_quiet();
+      clear_models();
+      reads_checked = l2.reads.size();
+      fill_sets(16 * rotation, 16, 28'h28000 + 28'h100 * rotation, "slot ways fill");
+      for (int p = 0; p < 4; p++)
+        for (int slot = 0; slot < 16; slot++) begin
+          int set;
+          int way;
+          set = 16 * rotation + slot;
+          way = (slot + rotation) % 4;
+          void'(model_push(p, {bank_model[p].tag[set][way ^ 1], 6'(set), 2'd2}, "slot ways, hit on the sibling"));
+          void'(model_push(p, {bank_model[p].tag[set][way ^ 2], 6'(set), 2'd3}, "slot ways, hit on the other half"));
+        end
+      model_settle($sformatf("slot ways, victims pointed, rotation %0d", rotation));
+      for (int p = 0; p < 4 && failures == 0; p++)
+        slot_way_round(p, rotation);
+    end
+    $display("[%0d] metal_fix: pending hits on slots 8 to 15 done", cycle);
+  endtask
+
+  // Fill race run: the PLRU hold and the pending hits on the upper slots
+  task automatic metal_fix_fill_race();
+    plru_hold();
+    slot_ways();
+  endtask
+
+  // Cases that join each run
+  task automatic metal_fix_cases(string name);
+    case (name)
+      "lockstep": metal_fix_lockstep();
+      "flush": metal_fix_flush();
+      "ring": metal_fix_ring();
+      "fill_race": metal_fix_fill_race();
+      "reset_core", "reset_ring", "reset_both": metal_fix_resets(name != "reset_ring", name != "reset_core");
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
