diff -ruN a/tb/tl1_selftest_cases.svh b/tb/tl1_selftest_cases.svh
--- a/tb/tl1_selftest_cases.svh
+++ b/tb/tl1_selftest_cases.svh
@@ -0,0 +1,1058 @@
+  // Lockstep alarm self-test cases
+
+  localparam logic [7:0] REG_SELFTEST = 8'h05;
+
+  tl1_selftest_model selftest_model = new();
+  bit selftest_watch = 0;
+  realtime core_edge_time = 0;
+  realtime core_edge_period = 1.0;
+  realtime cycle_start_time [4096];
+  int selftest_lines = 0;
+
+  // Loop bounds are variables so that the simulator's compiler keeps these long loops rolled
+  // The reset sweeps take each of the first six core cycles after the ring edge that raises INJECT, around the
+  // core's sample and act, and then every fourth cycle through the rest of the handshake.
+  int selftest_targets = SELFTEST_TARGETS;
+  int selftest_reads = 3;
+  int reset_points = 16;
+
+  // Injected target and the pair whose port registers differ in the injection cycle
+  int planted_count = 5;
+  int planted_target [5] = '{0, 1, 0, 2, 7};
+  int planted_pair [5] = '{0, 1, 1, 0, 0};
+  string planted_what [5] = '{"real difference on the injected target in the injection cycle",
+                              "real difference on the injected target of pair 1 in the injection cycle",
+                              "real difference on the other pair in the injection cycle",
+                              "real difference in another group of the pair in the injection cycle",
+                              "return target of pair 1 with a real difference on pair 0's port registers"};
+
+  // Record the core clock edges and the start of every cycle
+  always @(posedge core_clk) begin
+    if (core_edge_time > 0)
+      core_edge_period = $realtime - core_edge_time;
+    core_edge_time = $realtime;
+    cycle_start_time[(cycle + 1) % 4096] = $realtime;
+  end
+
+  // Record the real differences of a pair that the ports show
+  // A request pair taken with different fields differs in the port registers in the next cycle, and
+  // returns that differ on the ports differed in the bank return registers in the cycle before.
+  always @(posedge core_clk) begin
+    if (core_rst_n && selftest_watch && lockstep_mode) begin
+      for (int pair = 0; pair < 2; pair++) begin
+        bit taken_a;
+        bit taken_b;
+        taken_a = req_valid[pair] && req_ready[pair];
+        taken_b = req_valid[pair + 2] && req_ready[pair + 2];
+        if (taken_a != taken_b || (taken_a && {req_addr[pair], req_id[pair]} != {req_addr[pair + 2], req_id[pair + 2]}))
+          selftest_model.difference(target_of(GROUP_PORT, pair), cycle + 1);
+        if (ret_valid[pair] != ret_valid[pair + 2]
+            || (ret_valid[pair] && {ret_id[pair], ret_data[pair], ret_err[pair]} != {ret_id[pair + 2], ret_data[pair + 2], ret_err[pair + 2]}))
+          selftest_model.difference(target_of(GROUP_RETURN, pair), cycle - 1);
+      end
+    end
+  end
+
+  // Ring access tasks
+
+  // Wait for a ring edge that lies well inside a core cycle, so that the first synchronizer stage
+  // samples a raised command at the next core edge. The clocks drift against each other, so the edge
+  // is chosen from the measured core period, one ring cycle ahead of the edge that takes the packet.
+  task automatic wait_ring_phase();
+    real phase;
+    do begin
+      @(posedge ring_clk);
+      phase = ($realtime + ring_period - core_edge_time) / core_edge_period;
+      phase = phase - $floor(phase);
+    end while (phase < 0.25 || phase > 0.75);
+  endtask
+
+  // Time and core cycle of the ring edge that took the last packet
+  realtime packet_time = 0;
+  longint unsigned packet_cycle = 0;
+
+  always @(ring.packet_taken) begin
+    packet_time = $realtime;
+    packet_cycle = cycle;
+  end
+
+  // Write a register at a chosen ring edge and give the core cycle that holds that edge
+  task automatic timed_write(logic [7:0] register, logic [15:0] data, output longint unsigned edge_cycle);
+    wait_ring_phase();
+    ring.write(register, data);
+    edge_cycle = packet_cycle;
+  endtask
+
+  // Read SELFTEST in every second ring cycle and check INJECTED against a change at the start of core
+  // cycle change_cycle. A read taken at the first two ring edges after the change shows the old level,
+  // since the level crosses through two flops, and a read taken three ring periods after it shows the new
+  // one. A change_cycle below 0 means that INJECTED keeps its level.
+  task automatic injected_reads(int count, longint change_cycle, bit old_level, bit new_level, string what);
+    logic [15:0] value;
+    realtime taken;
+    realtime since;
+    for (int i = 0; i < count; i++) begin
+      ring.read(REG_SELFTEST, value);
+      taken = packet_time;
+      if (change_cycle < 0 || longint'(cycle) <= change_cycle) begin
+        check(value[4] === old_level, $sformatf("%s: INJECTED reads %b, expected %b", what, value[4], old_level));
+      end else begin
+        since = taken - cycle_start_time[change_cycle % 4096];
+        if (since <= 2.0 * ring_period)
+          check(value[4] === old_level, $sformatf("%s: INJECTED reads %b %.1f ns after its change in cycle %0d, expected still %b",
+                                               what, value[4], since, change_cycle, old_level));
+        else if (since >= 3.0 * ring_period)
+          check(value[4] === new_level, $sformatf("%s: INJECTED reads %b %.1f ns after its change in cycle %0d, expected %b",
+                                              what, value[4], since, change_cycle, new_level));
+      end
+    end
+  endtask
+
+  // First cycle from 'from' on with fault_lockstep high, -1 if none up to now
+  function automatic longint first_fault(longint unsigned from);
+    for (longint unsigned c = from; c < cycle && c < from + 4000; c++)
+      if (fault_lockstep_history[c % 4096] === 1'b1)
+        return longint'(c);
+    return -1;
+  endfunction
+
+  // Check the rise of fault_lockstep after 'from' against the model's window
+  function automatic bit fault_rise_ok(longint unsigned from, string what);
+    longint earliest;
+    longint latest;
+    longint first;
+    selftest_model.fault_window(earliest, latest);
+    first = first_fault(from);
+    check(first >= earliest && first <= latest,
+          $sformatf("%s: fault_lockstep first high in cycle %0d, expected from cycle %0d to %0d", what, first, earliest, latest));
+    return first >= earliest && first <= latest;
+  endfunction
+
+  // First cycle from 'from' on with ready high on all four ports after a cycle with it low
+  function automatic longint release_cycle(longint unsigned from);
+    for (longint unsigned c = from + 1; c < cycle; c++)
+      if (ready_history[c % 4096] === 4'b1111 && ready_history[(c - 1) % 4096] !== 4'b1111)
+        return longint'(c);
+    return -1;
+  endfunction
+
+  function automatic logic [35:0] selftest_line(int chunk);
+    selftest_lines++;
+    return address(28'h5a00 + selftest_lines, selftest_lines % 64, chunk);
+  endfunction
+
+  // Let the mirrored ports of each pair send the same IDs again
+  function automatic void align_ids();
+    next_id[2] = next_id[0];
+    next_id[3] = next_id[1];
+  endfunction
+
+  // Clear the lockstep fault by a command written at a chosen ring edge, and check that the pin and
+  // INJECTED fall in the cycle after the clear acts
+  task automatic timed_clear(bit both, string what);
+    longint unsigned edge_cycle;
+    longint unsigned acts;
+    timed_write(REG_FAULT, both ? 16'h3 : 16'h1, edge_cycle);
+    acts = edge_cycle + COMMAND_ACT_CYCLES;
+    injected_reads(selftest_reads, acts + 1, 1'b1, 1'b0, $sformatf("%s, clear", what));
+    check(fault_lockstep_history[acts % 4096] === 1'b1 && fault_lockstep_history[(acts + 1) % 4096] === 1'b0,
+          $sformatf("%s: fault_lockstep %b in the cycle the clear acts (%0d) and %b in the next, expected 1 then 0", what,
+                    fault_lockstep_history[acts % 4096], acts, fault_lockstep_history[(acts + 1) % 4096]));
+    wait_command_done($sformatf("%s, clear", what));
+    reg_expect(REG_FAULT, 16'h1, 16'h0, $sformatf("%s, clear", what));
+    lockstep_fault_allowed = 0;
+  endtask
+
+  // Inject into one target from a clear fault and check both flags. Unless asked to keep them set, refuse a
+  // second INJECT while the fault is set and clear the fault. Returns whether every check passed.
+  task automatic inject_target(int target, bit keep, string what, output bit passed);
+    longint unsigned edge_cycle;
+    longint unsigned acts;
+    int unsigned failures_before;
+    bit rise_ok;
+    logic [15:0] data;
+    failures_before = failures;
+    check(fault_lockstep === 1'b0, $sformatf("%s: fault_lockstep high before the injection", what));
+    lockstep_fault_allowed = 1;
+    selftest_model.reset();
+    timed_write(REG_SELFTEST, 16'h8 | 16'(target), edge_cycle);
+    acts = edge_cycle + COMMAND_ACT_CYCLES;
+    selftest_model.inject(target, acts, 1'b0);
+    injected_reads(selftest_reads, acts + injected_delay(target), 1'b0, selftest_model.injected(), what);
+    rise_ok = fault_rise_ok(edge_cycle, what);
+    check(selftest_model.injected(), $sformatf("%s: the model saw a real difference", what));
+    reg_expect(REG_SELFTEST, 16'h1f, 16'h10 | 16'(target), what);
+    reg_expect(REG_FAULT, 16'h1, 16'h1, what);
+    passed = rise_ok && failures == failures_before;
+    if (keep)
+      return;
+
+    // A second INJECT with the fault set is refused and changes nothing
+    ring.write(REG_SELFTEST, 16'h8 | 16'(7 - target));
+    ring.read(REG_STATUS, data);
+    check(data[1:0] === 2'b10, $sformatf("%s: STATUS %h after an INJECT with the fault set, expected refused and idle", what, data));
+    reg_expect(REG_SELFTEST, 16'h1f, 16'h10 | 16'(target), $sformatf("%s, refused INJECT", what));
+
+    // Clear with CLEAR_LOCKSTEP or CLEAR_BOTH, which also ends the refusal
+    timed_clear(target % 2 == 1, what);
+    reg_expect(REG_STATUS, 16'h3, 16'h0, $sformatf("%s, after the clear", what));
+    passed = rise_ok && failures == failures_before;
+    if (passed)
+      $display("[%0d] %s: INJECT acted in cycle %0d, fault_lockstep from cycle %0d, flagged", cycle, what, acts, first_fault(edge_cycle));
+    else
+      $display("[%0d] %s: INJECT acted in cycle %0d, not flagged", cycle, what, acts);
+  endtask
+
+  // An INJECT with a real difference planted on the port registers of one pair in the injection cycle.
+  // The two requests carry one line with different IDs and miss, and their reads are held, so the
+  // returns, which differ in their IDs, come only when the reads are let go.
+  task automatic inject_planted(int target, int pair, string what);
+    longint unsigned edge_cycle;
+    longint unsigned acts;
+    logic [35:0] line_address;
+    bit expected;
+    $display("[%0d] selftest: %s", cycle, what);
+    l2.manual = 1;
+    mirror_check = 0;
+    lockstep_fault_allowed = 1;
+    line_address = selftest_line(1);
+    selftest_model.reset();
+    wait_ring_phase();
+    fork
+      begin
+        logic [15:0] value;
+        ring.access(1, REG_SELFTEST, 16'h8 | 16'(target), value);
+      end
+      begin
+        @(ring.packet_taken);
+        edge_cycle = cycle;
+        acts = edge_cycle + COMMAND_ACT_CYCLES;
+        selftest_model.inject(target, acts, fault_lockstep);
+        next_id[pair + 2] = next_id[pair] + 6'd32;
+        push(pair, line_address, 0, 0, acts);
+        push(pair + 2, line_address, 0, 0, acts);
+      end
+    join
+    check(last_accept_cycle[pair] == acts && last_accept_cycle[pair + 2] == acts,
+          $sformatf("%s: requests taken in cycles %0d and %0d, planted for cycle %0d", what, last_accept_cycle[pair],
+                    last_accept_cycle[pair + 2], acts));
+    expected = selftest_model.injected();
+    check(expected == (target == target_of(GROUP_PORT, pair)), $sformatf("%s: the model reads INJECTED %b", what, expected));
+    injected_reads(selftest_reads, expected ? acts + injected_delay(target) : -1, 1'b0, expected, what);
+    void'(fault_rise_ok(edge_cycle, what));
+
+    // Let the reads go: the returns differ later and clear INJECTED, the fault stays
+    l2.manual = 0;
+    l2.release_all();
+    drain(what);
+    check(!selftest_model.injected(), $sformatf("%s: no return difference seen after the injection", what));
+    ring_settle();
+    reg_expect(REG_SELFTEST, 16'h1f, 16'(target), $sformatf("%s, after the returns", what));
+    check(fault_lockstep === 1'b1, $sformatf("%s: fault_lockstep low after the returns differed", what));
+    align_ids();
+    clear_faults(2'b01);
+    lockstep_fault_allowed = 0;
+    reg_expect(REG_SELFTEST, 16'h10, 16'h0, $sformatf("%s, after the clear", what));
+  endtask
+
+  // Lockstep run: every target without and with traffic, and INJECT meeting real differences,
+  // a set fault, a refusal and a clear
+  task automatic selftest_lockstep();
+    bit flagged [SELFTEST_TARGETS];
+    bit passed;
+    int count;
+    meeting_outcome_t outcome;
+    logic [15:0] data;
+    logic [35:0] line_address;
+    $display("[%0d] selftest: every target without traffic", cycle);
+    selftest_watch = 1;
+    set_mode(1);
+    flush_quiet();
+    align_ids();
+    set_gaps(0, 0, 0, 0);
+    l2_settings(2, 20, 100, 100, 1, 1);
+    reg_expect(REG_SELFTEST, 16'h1f, 16'h0, "selftest, reset value");
+
+    // Each target without traffic, then with mirrored traffic and misses running through the injection
+    for (int run = 0; run < 2 * selftest_targets; run++) begin
+      int unsigned failures_before;
+      int target;
+      bit traffic;
+      string what;
+      target = run % selftest_targets;
+      traffic = run >= selftest_targets;
+      failures_before = failures;
+      if (traffic) begin
+        if (target == 0)
+          $display("[%0d] selftest: every target with mirrored traffic", cycle);
+        pair_gate = 1;
+        mirror_check = 1;
+        set_gaps(20, 10, 20, 10);
+        l2_settings(2, 30, 80, 80, 1, 1);
+        random_traffic(80, 28'h5c00 + 28'h10 * target, 6, 8 * target, 8, 1);
+        cycles(30);
+      end
+      what = traffic ? $sformatf("selftest target %0d with traffic", target) : $sformatf("selftest target %0d", target);
+      inject_target(target, 0, what, passed);
+      drain($sformatf("selftest target %0d", target));
+      flagged[target] = (traffic ? flagged[target] : 1'b1) && passed && failures == failures_before;
+    end
+    mirror_check = 0;
+    pair_gate = 0;
+    set_gaps(0, 0, 0, 0);
+    count = 0;
+    foreach (flagged[target])
+      count += flagged[target];
+    $display("FIGURE selftest_targets_flagged %0d", count);
+    check(count == SELFTEST_TARGETS, $sformatf("%0d of %0d self-test targets flagged", count, SELFTEST_TARGETS));
+
+    // Real differences planted in the injection cycle. One on the injected target reads as injected, one
+    // elsewhere leaves INJECTED low, and the later return difference clears INJECTED in every case.
+    for (int i = 0; i < planted_count; i++)
+      inject_planted(planted_target[i], planted_pair[i], planted_what[i]);
+
+    // An INJECT sent before the ring's copy of the fault rises acts with the fault set
+    $display("[%0d] selftest: INJECT just after a real divergence", cycle);
+    lockstep_fault_allowed = 1;
+    mirror_check = 0;
+    l2.manual = 0;
+    line_address = selftest_line(2);
+    next_id[2] = next_id[0] + 6'd32;
+    push(0, line_address);
+    push(2, line_address);
+    for (int waited = 0; waited < 100 && fault_lockstep !== 1'b1; waited++)
+      @(negedge core_clk);
+    check(fault_lockstep === 1'b1, "divergence before INJECT: fault_lockstep not raised");
+    outcome = meeting_outcome(MEET_FAULT_SET_UNSEEN);
+    ring.write(REG_SELFTEST, 16'hd);
+    wait_command_done("INJECT just after a divergence");
+    reg_expect(REG_STATUS, 16'h2, outcome.sent ? 16'h0 : 16'h2, "INJECT just after a divergence");
+    drain("INJECT just after a divergence");
+    ring_settle();
+    reg_expect(REG_SELFTEST, 16'h1f, {11'b0, outcome.injected, 4'h5}, "INJECT just after a divergence");
+    check(fault_lockstep === outcome.fault, "INJECT just after a divergence: fault_lockstep changed");
+
+    // Once the ring sees the fault, INJECT is refused and the stored target stays
+    outcome = meeting_outcome(MEET_FAULT_SET);
+    ring.write(REG_SELFTEST, 16'hb);
+    ring.read(REG_STATUS, data);
+    check(data[1:0] === {!outcome.sent, 1'b0}, $sformatf("INJECT with the fault seen: STATUS %h, expected refused", data));
+    reg_expect(REG_SELFTEST, 16'h1f, 16'h5, "INJECT with the fault seen");
+    align_ids();
+    clear_faults(2'b01);
+    lockstep_fault_allowed = 0;
+
+    // A refused write sends nothing: INJECT behind a clear, then a clear behind an INJECT
+    $display("[%0d] selftest: INJECT refused while a command is busy", cycle);
+    outcome = meeting_outcome(MEET_REFUSED);
+    ring.write_pair(REG_FAULT, 16'h1, REG_SELFTEST, 16'hc);
+    ring.read(REG_STATUS, data);
+    check(data[1] === 1'b1, $sformatf("INJECT behind a clear not refused (STATUS %h)", data));
+    wait_command_done("INJECT behind a clear");
+    cycles(40);
+    reg_expect(REG_SELFTEST, 16'h1f, 16'h5, "INJECT behind a clear");
+    reg_expect(REG_STATUS, 16'h3, 16'h2, "INJECT behind a clear");
+    lockstep_fault_allowed = 1;
+    ring.write_pair(REG_SELFTEST, 16'he, REG_FAULT, 16'h1);
+    wait_command_done("clear behind an INJECT");
+    ring_settle();
+    reg_expect(REG_STATUS, 16'h2, 16'h2, "clear behind an INJECT");
+    reg_expect(REG_SELFTEST, 16'h1f, 16'h16, "clear behind an INJECT");
+    check(fault_lockstep === 1'b1, "clear behind an INJECT: the refused clear acted");
+    clear_faults(2'b01);
+    lockstep_fault_allowed = 0;
+    reg_expect(REG_SELFTEST, 16'h10, 16'h0, "clear behind an INJECT, cleared");
+    selftest_watch = 0;
+    flush_quiet();
+    set_mode(0);
+  endtask
+
+  // Misses held in both pairs, or in all four ports in split mode
+  task automatic held_misses(bit mirrored, string what);
+    l2.manual = 1;
+    for (int i = 0; i < 3; i++)
+      for (int p = 0; p < (mirrored ? 2 : 4); p++)
+        if (mirrored)
+          push_pair(p, selftest_line(i));
+        else
+          push(p, selftest_line(i));
+    wait_outstanding(mirrored ? 6 : 12, 300, what);
+  endtask
+
+  task automatic release_misses();
+    l2.manual = 0;
+    l2.release_all();
+  endtask
+
+  // Flush run: INJECT kept through a flush and a mode switch, and flushes after a passing self-test
+  task automatic selftest_flush();
+    longint unsigned hold;
+    longint released;
+    meeting_outcome_t outcome;
+    $display("[%0d] selftest: two INJECTs during one flush", cycle);
+    selftest_watch = 1;
+    set_mode(1);
+    flush_quiet();
+    align_ids();
+    l2_settings(2, 10, 100, 100, 1, 1);
+    set_gaps(0, 0, 0, 0);
+    pair_gate = 1;
+    mirror_check = 1;
+
+    // The later INJECT replaces the kept one, and acts in the cycle after the flush ends
+    outcome = meeting_outcome(MEET_FLUSH);
+    held_misses(1, "INJECT during a flush");
+    ring.write(REG_FLUSH, 16'h1);
+    wait_command_done("FLUSH before INJECT", 8, 0);
+    hold = cycle;
+    check(req_ready === 4'b0, $sformatf("INJECT during a flush: ready %b, no hold", req_ready));
+    lockstep_fault_allowed = 1;
+    ring.write(REG_SELFTEST, 16'h8);
+    wait_command_done("first INJECT during a flush", 8, 0);
+    ring.write(REG_SELFTEST, 16'hf);
+    wait_command_done("second INJECT during a flush", 8, 0);
+    reg_expect(REG_FLUSH, 16'h1, 16'h1, "INJECT during a flush");
+    cycles(20);
+    check(first_fault(hold) < 0, "INJECT during a flush: acted before the flush ended");
+    release_misses();
+    wait_command_done("flush with INJECT kept");
+    drain("flush with INJECT kept");
+    released = release_cycle(hold);
+    check(released > 0, "INJECT during a flush: no release of ready seen");
+    selftest_model.reset();
+    selftest_model.inject(7, released, 1'b0);
+    void'(fault_rise_ok(hold, "INJECT kept through a flush"));
+    ring_settle();
+    reg_expect(REG_SELFTEST, 16'h1f, {11'b0, outcome.injected, 4'h7}, "INJECT kept through a flush");
+    check(fault_lockstep === outcome.fault, "INJECT kept through a flush: fault_lockstep low");
+
+    // A flush after a passing self-test drains and returns every request
+    $display("[%0d] selftest: FLUSH and SET_SPLIT with misses outstanding after a passing self-test", cycle);
+    held_misses(1, "FLUSH after a self-test");
+    ring.write(REG_FLUSH, 16'h1);
+    wait_command_done("FLUSH after a self-test", 8, 0);
+    cycles(30);
+    release_misses();
+    wait_command_done("FLUSH after a self-test");
+    drain("FLUSH after a self-test");
+    l2.version++;
+    held_misses(1, "SET_SPLIT after a self-test");
+    fork
+      set_mode(0);
+      begin
+        cycles(40);
+        release_misses();
+      end
+    join
+    drain("SET_SPLIT after a self-test");
+    pair_gate = 0;
+    mirror_check = 0;
+    held_misses(0, "split FLUSH after a self-test");
+    ring.write(REG_FLUSH, 16'h1);
+    wait_command_done("split FLUSH after a self-test", 8, 0);
+    cycles(30);
+    release_misses();
+    wait_command_done("split FLUSH after a self-test");
+    drain("split FLUSH after a self-test");
+    l2.version++;
+    ring_settle();
+    reg_expect(REG_SELFTEST, 16'h1f, 16'h17, "flushes after a self-test");
+    check(fault_lockstep === 1'b1, "flushes after a self-test: fault_lockstep lost");
+    clear_faults(2'b01);
+    lockstep_fault_allowed = 0;
+    reg_expect(REG_SELFTEST, 16'h10, 16'h0, "flushes after a self-test, cleared");
+
+    // INJECT during a switch to split is dropped
+    $display("[%0d] selftest: INJECT during mode switches", cycle);
+    set_mode(1);
+    align_ids();
+    pair_gate = 1;
+    outcome = meeting_outcome(MEET_SET_SPLIT);
+    held_misses(1, "INJECT during a switch to split");
+    lockstep_mode = 0;
+    ring.write(REG_MODE, 16'h0);
+    wait_command_done("SET_SPLIT before INJECT", 8, 0);
+    ring.write(REG_SELFTEST, 16'hb);
+    wait_command_done("INJECT during a switch to split", 8, 0);
+    reg_expect(REG_STATUS, 16'h2, outcome.sent ? 16'h0 : 16'h2, "INJECT during a switch to split");
+    cycles(20);
+    release_misses();
+    wait_command_done("switch to split with INJECT");
+    drain("switch to split with INJECT");
+    cycles(40);
+    ring_settle();
+    reg_expect(REG_MODE, 16'h3, {14'b0, 1'b0, outcome.lockstep}, "INJECT during a switch to split");
+    reg_expect(REG_SELFTEST, 16'h1f, {11'b0, outcome.injected, 4'h3}, "INJECT during a switch to split");
+    reg_expect(REG_FAULT, 16'h1, {15'b0, outcome.fault}, "INJECT during a switch to split");
+    pair_gate = 0;
+
+    // INJECT during a switch to lockstep acts after it
+    outcome = meeting_outcome(MEET_SET_LOCKSTEP);
+    held_misses(0, "INJECT during a switch to lockstep");
+    ring.write(REG_MODE, 16'h1);
+    wait_command_done("SET_LOCKSTEP before INJECT", 8, 0);
+    hold = cycle;
+    lockstep_fault_allowed = 1;
+    ring.write(REG_SELFTEST, 16'hc);
+    wait_command_done("INJECT during a switch to lockstep", 8, 0);
+    cycles(20);
+    check(first_fault(hold) < 0, "INJECT during a switch to lockstep: acted before the switch");
+    release_misses();
+    wait_command_done("switch to lockstep with INJECT");
+    drain("switch to lockstep with INJECT");
+    lockstep_mode = 1;
+    released = release_cycle(hold);
+    check(released > 0, "INJECT during a switch to lockstep: no release of ready seen");
+    selftest_model.reset();
+    selftest_model.inject(4, released, 1'b0);
+    void'(fault_rise_ok(hold, "INJECT kept through a switch to lockstep"));
+    ring_settle();
+    reg_expect(REG_MODE, 16'h3, {14'b0, 1'b1, outcome.lockstep}, "INJECT during a switch to lockstep");
+    reg_expect(REG_SELFTEST, 16'h1f, {11'b0, outcome.injected, 4'h4}, "INJECT during a switch to lockstep");
+    clear_faults(2'b01);
+    lockstep_fault_allowed = 0;
+    selftest_watch = 0;
+    set_mode(0);
+  endtask
+
+  // Ring run: the SELFTEST register in split mode
+  task automatic selftest_ring();
+    logic [15:0] data;
+    $display("[%0d] selftest: SELFTEST register", cycle);
+    reg_expect(REG_SELFTEST, 16'hffff, 16'h0, "SELFTEST after reset");
+
+    // A write with bit 3 clear is no command
+    ring.access(1, REG_SELFTEST, 16'hfff7, data);
+    check(data === 16'h0, $sformatf("SELFTEST write answered %h", data));
+    reg_expect(REG_STATUS, 16'h1f, 16'h0, "SELFTEST write without INJECT");
+    reg_expect(REG_SELFTEST, 16'hffff, 16'h0, "SELFTEST write without INJECT");
+
+    // INJECT in split mode is acknowledged and changes nothing but the stored target
+    ring.access(1, REG_SELFTEST, 16'h000d, data);
+    check(data === 16'h0, $sformatf("SELFTEST INJECT answered %h", data));
+    wait_command_done("INJECT in split mode");
+    cycles(40);
+    ring_settle();
+    reg_expect(REG_SELFTEST, 16'hffff, 16'h5, "INJECT in split mode");
+    reg_expect(REG_FAULT, 16'h3, 16'h0, "INJECT in split mode");
+    reg_expect(REG_STATUS, 16'h1f, 16'h0, "INJECT in split mode");
+    ring.access(1, REG_SELFTEST, 16'h000a, data);
+    check(data === 16'h5, $sformatf("SELFTEST write answered %h, expected the target before it", data));
+    wait_command_done("second INJECT in split mode");
+    ring.access(1, REG_SELFTEST, 16'hfff0, data);
+    reg_expect(REG_SELFTEST, 16'hffff, 16'h2, "write with bit 3 clear after an INJECT");
+
+    // A SELFTEST command behind a busy handshake is refused, and one in front refuses the next
+    ring.write_pair(REG_FAULT, 16'h0002, REG_SELFTEST, 16'h000f);
+    ring.read(REG_STATUS, data);
+    check(data[1] === 1'b1, $sformatf("INJECT behind a busy handshake not refused (STATUS %h)", data));
+    wait_command_done("INJECT refused");
+    reg_expect(REG_SELFTEST, 16'hffff, 16'h2, "INJECT refused");
+    ring.write_pair(REG_SELFTEST, 16'h0009, REG_MODE, 16'h0001);
+    wait_command_done("mode write behind an INJECT");
+    reg_expect(REG_STATUS, 16'h13, 16'h02, "mode write behind an INJECT");
+    reg_expect(REG_MODE, 16'h3, 16'h0, "mode write behind an INJECT");
+    reg_expect(REG_SELFTEST, 16'hffff, 16'h1, "mode write behind an INJECT");
+    ring.write(REG_FLUSH, 16'h1);
+    wait_command_done("write after an INJECT refusal");
+    reg_expect(REG_STATUS, 16'h2, 16'h0, "write after an INJECT refusal");
+    l2.version++;
+  endtask
+
+  // Core reset run: minimum core resets across the handshake of an INJECT, and a kept INJECT
+  task automatic selftest_reset_core();
+    int acted;
+    meeting_outcome_t outcome;
+    $display("[%0d] selftest: core resets across an INJECT", cycle);
+    outcome = meeting_outcome(MEET_CORE_RESET);
+    acted = 0;
+    for (int point = 0; point < reset_points; point++) begin
+      longint unsigned edge_cycle;
+      int target;
+      int k;
+      k = point <= 5 ? point : 4 * point - 15;
+      target = k % 8;
+      set_mode(1);
+      lockstep_fault_allowed = 1;
+      wait_ring_phase();
+      fork
+        begin
+          logic [15:0] value;
+          ring.access(1, REG_SELFTEST, 16'h8 | 16'(target), value);
+        end
+        begin
+          @(ring.packet_taken);
+          edge_cycle = cycle;
+          #(core_period * (k + 0.3));
+          core_reset_assert();
+          repeat (4) @(posedge core_clk);
+          #(core_period * 0.5);
+          core_rst_n = 1'b1;
+        end
+      join
+      l2.version++;
+      lockstep_mode = 0;
+      acted += first_fault(edge_cycle) >= 0;
+      cycles(2);
+      lockstep_fault_allowed = outcome.fault;
+      wait_command_done($sformatf("core reset %0d cycles into an INJECT", k));
+      cycles(30);
+      ring_settle();
+      reg_expect(REG_MODE, 16'h1, {15'b0, outcome.lockstep}, "core reset across an INJECT");
+      reg_expect(REG_FAULT, 16'h3, {15'b0, outcome.fault}, "core reset across an INJECT");
+      reg_expect(REG_SELFTEST, 16'h1f, {11'b0, outcome.injected, 1'b0, 3'(target)}, "core reset across an INJECT");
+    end
+    $display("[%0d] selftest: the fault rose before the core reset in %0d of %0d points", cycle, acted, reset_points);
+
+    // A kept INJECT is lost with the core reset, and a later switch to lockstep does not run it
+    $display("[%0d] selftest: core reset with an INJECT kept during a flush", cycle);
+    set_mode(1);
+    align_ids();
+    pair_gate = 1;
+    held_misses(1, "kept INJECT and core reset");
+    ring.write(REG_FLUSH, 16'h1);
+    wait_command_done("FLUSH before a kept INJECT", 8, 0);
+    ring.write(REG_SELFTEST, 16'he);
+    wait_command_done("INJECT kept in a flush", 8, 0);
+    cycles(10);
+    core_reset(4);
+    pair_gate = 0;
+    l2.manual = 0;
+    cycles(10);
+    set_mode(1);
+    cycles(100);
+    reg_expect(REG_SELFTEST, 16'h1f, 16'h6, "kept INJECT and core reset");
+    set_mode(0);
+    first_access("first access after a kept INJECT and a core reset");
+  endtask
+
+  // Ring reset run: minimum ring resets across the handshake of an INJECT, and one after a self-test
+  task automatic selftest_reset_ring();
+    int acted;
+    meeting_outcome_t outcome;
+    logic [15:0] data;
+    bit passed;
+    $display("[%0d] selftest: ring resets across an INJECT", cycle);
+    outcome = meeting_outcome(MEET_RING_RESET);
+    selftest_watch = 1;
+    set_mode(1);
+    acted = 0;
+    for (int point = 0; point < reset_points; point++) begin
+      longint unsigned edge_cycle;
+      longint first;
+      int target;
+      int k;
+      k = point <= 5 ? point : 4 * point - 15;
+      target = k % 8;
+      lockstep_fault_allowed = 1;
+      selftest_model.reset();
+      wait_ring_phase();
+      fork
+        begin
+          logic valid;
+          logic [31:0] out;
+          ring.exchange({2'b10, 6'd0, REG_SELFTEST, 16'h8 | 16'(target)}, valid, out);
+        end
+        begin
+          @(ring.packet_taken);
+          edge_cycle = cycle;
+          selftest_model.inject(target, edge_cycle + COMMAND_ACT_CYCLES, 1'b0);
+          #(core_period * (k + 0.3));
+          ring_rst_n = 1'b0;
+          #0.001;
+          check(ring_out_valid === 1'b0, "ring_out_valid not low as the ring reset is asserted");
+        end
+      join
+      repeat (4) @(posedge ring_clk);
+      #(ring_period * 0.2);
+      ring_rst_n = 1'b1;
+      repeat (4) @(posedge ring_clk);
+      cycles(20);
+
+      // Completed: the flags rise on the schedule and the ring reads them again; dropped: nothing changes
+      first = first_fault(edge_cycle);
+      if (first >= 0) begin
+        acted++;
+        void'(fault_rise_ok(edge_cycle, $sformatf("ring reset %0d cycles into an INJECT", k)));
+      end
+      wait_command_done($sformatf("ring reset %0d cycles into an INJECT", k));
+      ring_settle();
+      ring.read(REG_SELFTEST, data);
+      check(data[3:0] === 4'h0 && data[4] === (first >= 0),
+            $sformatf("ring reset %0d cycles into an INJECT: SELFTEST reads %h with fault_lockstep %b", k, data, fault_lockstep));
+      reg_expect(REG_FAULT, 16'h1, {15'b0, first >= 0}, "ring reset across an INJECT");
+      reg_expect(REG_MODE, 16'h3, {14'b0, 1'b0, outcome.lockstep}, "ring reset across an INJECT");
+      if (first >= 0)
+        clear_faults(2'b01);
+      lockstep_fault_allowed = 0;
+    end
+    $display("[%0d] selftest: INJECT completed in %0d of %0d ring reset points", cycle, acted, reset_points);
+
+    // The core keeps the flags of a passing self-test through a ring reset
+    $display("[%0d] selftest: ring reset after a passing self-test", cycle);
+    lockstep_fault_allowed = 1;
+    selftest_model.reset();
+    inject_target(3, 1, "ring reset after a self-test", passed);
+    ring_reset(4);
+    repeat (4) @(posedge ring_clk);
+    reg_expect(REG_SELFTEST, 16'h1f, 16'h10, "ring reset after a self-test");
+    reg_expect(REG_FAULT, 16'h1, 16'h1, "ring reset after a self-test");
+    check(fault_lockstep === 1'b1, "ring reset after a self-test: fault_lockstep lost");
+    clear_faults(2'b01);
+    lockstep_fault_allowed = 0;
+    reg_expect(REG_SELFTEST, 16'h10, 16'h0, "ring reset after a self-test, cleared");
+    selftest_watch = 0;
+    set_mode(0);
+  endtask
+
+  // Both resets at their minimum lengths across the handshake of an INJECT, and after a self-test
+  task automatic selftest_reset_both();
+    meeting_outcome_t outcome;
+    bit passed;
+    $display("[%0d] selftest: both resets across an INJECT", cycle);
+    outcome = meeting_outcome(MEET_BOTH_RESETS);
+    for (int point = 0; point < reset_points; point++) begin
+      int k;
+      k = point <= 5 ? point : 4 * point - 15;
+      set_mode(1);
+      lockstep_fault_allowed = 1;
+      wait_ring_phase();
+      fork
+        begin
+          logic valid;
+          logic [31:0] out;
+          ring.exchange({2'b10, 6'd0, REG_SELFTEST, 16'h8 | 16'(k % 8)}, valid, out);
+        end
+        begin
+          @(ring.packet_taken);
+          #(core_period * (k + 0.3));
+          ring_rst_n = 1'b0;
+          core_reset_assert();
+          fork
+            begin
+              repeat (4) @(posedge core_clk);
+              #(core_period * 0.5);
+              core_rst_n = 1'b1;
+            end
+            begin
+              repeat (4) @(posedge ring_clk);
+              #(ring_period * 0.2);
+              ring_rst_n = 1'b1;
+            end
+          join
+        end
+      join
+      l2.version++;
+      lockstep_mode = 0;
+      cycles(2);
+      lockstep_fault_allowed = outcome.fault;
+      repeat (4) @(posedge ring_clk);
+      wait_command_done($sformatf("both resets %0d cycles into an INJECT", k));
+      cycles(30);
+      ring_settle();
+      reg_expect(REG_MODE, 16'h3, {14'b0, 1'b0, outcome.lockstep}, "both resets across an INJECT");
+      reg_expect(REG_FAULT, 16'h3, {15'b0, outcome.fault}, "both resets across an INJECT");
+      reg_expect(REG_SELFTEST, 16'h1f, {11'b0, outcome.injected, 4'h0}, "both resets across an INJECT");
+      reg_expect(REG_STATUS, 16'h1f, 16'h0, "both resets across an INJECT");
+    end
+
+    // Both resets after a passing self-test clear everything
+    $display("[%0d] selftest: both resets after a passing self-test", cycle);
+    set_mode(1);
+    selftest_watch = 1;
+    lockstep_fault_allowed = 1;
+    selftest_model.reset();
+    inject_target(6, 1, "both resets after a self-test", passed);
+    selftest_watch = 0;
+    fork
+      core_reset(4);
+      ring_reset(4);
+    join
+    lockstep_fault_allowed = 0;
+    repeat (4) @(posedge ring_clk);
+    reg_expect(REG_MODE, 16'h3, 16'h0, "both resets after a self-test");
+    reg_expect(REG_FAULT, 16'h3, 16'h0, "both resets after a self-test");
+    reg_expect(REG_SELFTEST, 16'h1f, 16'h0, "both resets after a self-test");
+    first_access("first access after both resets and a self-test");
+  endtask
+
+  // Packets around the release of a ring reset
+  // The pin rises well after a ring edge, so the synchronizer releases at the second ring edge after it. Packets
+  // taken at the first two edges are dropped, and the packet taken at the third is answered.
+  task automatic ring_release_edges();
+    logic answered [4];
+    $display("[%0d] reset_ring: packets at the first ring edges after the release", cycle);
+    @(posedge ring_clk);
+    #(ring_period * 0.3);
+    ring_rst_n = 1'b0;
+    repeat (4) @(posedge ring_clk);
+    #(ring_period * 0.2);
+    ring_rst_n = 1'b1;
+    @(negedge ring_clk);
+    ring.ring_in_valid = 1'b1;
+    ring.ring_in_data = {2'b01, 6'd0, REG_ID, 16'h0};
+    for (int i = 0; i < 4; i++) begin
+      @(negedge ring_clk);
+      answered[i] = ring_out_valid;
+      if (ring_out_valid === 1'b1)
+        check(ring_out_data === {2'b11, 6'd0, REG_ID, 16'h7c11}, $sformatf("read at ring edge %0d after the release answered %h", i + 1, ring_out_data));
+    end
+    ring.ring_in_valid = 1'b0;
+    ring.ring_in_data = '0;
+    check(answered[0] === 1'b0 && answered[1] === 1'b0 && answered[2] === 1'b1 && answered[3] === 1'b1,
+          $sformatf("reads at the first four ring edges after the release answered %b%b%b%b, expected 0011",
+                    answered[0], answered[1], answered[2], answered[3]));
+  endtask
+
+  // A FLUSH after a refused switch to lockstep keeps split mode, since only a mode command switches
+  task automatic flush_after_refusal();
+    $display("[%0d] flush: FLUSH after a refused switch", cycle);
+    set_gaps(0, 0, 0, 0);
+    for (int i = 0; i < 400; i++)
+      push(0, address(28'h5e00, $urandom_range(63), $urandom_range(3)));
+    cycles(10);
+    set_mode(1, 1);
+    drain("FLUSH after a refused switch");
+    ring.write(REG_FLUSH, 16'h1);
+    wait_command_done("FLUSH after a refused switch");
+    reg_expect(REG_MODE, 16'h3, 16'h2, "FLUSH after a refused switch");
+    reg_expect(REG_STATUS, 16'h14, 16'h4, "FLUSH after a refused switch");
+    set_mode(0);
+    l2.version++;
+  endtask
+
+  // A read address waits for arready with its valid high, and a beat for its ID before the address is
+  // taken has no read waiting for data
+  task automatic ar_waiting();
+    logic [35:0] miss;
+    int waited;
+    $display("[%0d] axi_error: read address held by a low arready, and a beat for its ID", cycle);
+    l2_settings(2, 8, 0, 100, 1, 1);
+    set_gaps(0, 0, 0, 0);
+    cycles(10);
+    miss = address(28'h5f00, 12, 1);
+    push(0, miss);
+    waited = 0;
+    while (axi_arvalid !== 1'b1 && waited < 40) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    check(axi_arvalid === 1'b1, "read address valid not raised while arready is low");
+    axi_fault_allowed = 1;
+    l2.stray_cycle = 0;
+    l2.stray_id = int'(axi_arid);
+    waited = 0;
+    while (l2.stray_cycle == 0 && waited < 40) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    cycles(4);
+    check(l2.stray_cycle != 0, "beat for the waiting read address not taken");
+    check(fault_axi_history[(l2.stray_cycle + 1) % 4096] === 1'b1 || fault_axi_history[(l2.stray_cycle + 2) % 4096] === 1'b1,
+          "fault_axi not raised by a beat whose read address is still waiting");
+    check(axi_arvalid === 1'b1, "read address dropped before arready");
+    l2.ar_ready_pct = 100;
+    drain("read address held by a low arready");
+    clear_faults(2'b10);
+    axi_fault_allowed = 0;
+  endtask
+
+  // First cycle from 'from' on with ready low on all four ports, -1 if none up to now
+  function automatic longint hold_cycle(longint unsigned from);
+    for (longint unsigned c = from; c < cycle; c++)
+      if (ready_history[c % 4096] === 4'b0000)
+        return longint'(c);
+    return -1;
+  endfunction
+
+  // A mode command still raised when the core reset ends acts as one raised at the synchronizer's release
+  // The command crossing's synchronizer is reset with the core, so its first stage samples the raised bit at
+  // the first core edge after the release, the third edge after the pin rises. The command then acts in the
+  // second cycle after that edge, and its flush withholds ready as many cycles after the act as a command
+  // written in normal operation, which the case measures first.
+  task automatic command_across_core_reset();
+    longint unsigned edge_cycle;
+    longint unsigned rise_cycle;
+    longint hold;
+    longint delay;
+    $display("[%0d] reset_core: a mode command raised across a core reset", cycle);
+    timed_write(REG_MODE, 16'h1, edge_cycle);
+    wait_command_done("SET_LOCKSTEP in normal operation");
+    hold = hold_cycle(edge_cycle);
+    delay = hold - longint'(edge_cycle + COMMAND_ACT_CYCLES);
+    check(hold > 0 && delay > 0, $sformatf("SET_LOCKSTEP: ready withheld from cycle %0d, the command acted in cycle %0d", hold,
+                                           edge_cycle + COMMAND_ACT_CYCLES));
+    lockstep_mode = 1;
+    set_mode(0);
+
+    // Raise SET_LOCKSTEP and reset the core before it acts
+    wait_ring_phase();
+    fork
+      ring.write(REG_MODE, 16'h1);
+      begin
+        @(ring.packet_taken);
+        #(core_period * 1.3);
+        core_reset_assert();
+        repeat (4) @(posedge core_clk);
+        #(core_period * 0.5);
+        core_rst_n = 1'b1;
+        rise_cycle = cycle;
+      end
+    join
+    l2.version++;
+    lockstep_mode = 0;
+    wait_command_done("SET_LOCKSTEP raised across a core reset");
+    reg_expect(REG_MODE, 16'h3, 16'h3, "SET_LOCKSTEP raised across a core reset");
+    lockstep_mode = 1;
+    hold = hold_cycle(rise_cycle + 3);
+    check(hold == longint'(rise_cycle + 2 + COMMAND_ACT_CYCLES) + delay,
+          $sformatf("SET_LOCKSTEP raised across a core reset: ready withheld from cycle %0d, expected %0d (pin rose in cycle %0d)",
+                    hold, longint'(rise_cycle + 2 + COMMAND_ACT_CYCLES) + delay, rise_cycle));
+    set_mode(0);
+  endtask
+
+  // Window divergence: one real difference between the controller's read of SELFTEST and its clear
+  // For each target, a passing self-test, then a real difference of one cycle on the port registers of the target's
+  // pair, or on its return registers for the return targets, and the clear that the controller sends after reading
+  // INJECTED high. The divergence is flagged when FAULT bit 0 and fault_lockstep are still set after that clear.
+
+  // Send one line on both ports of a pair with IDs that differ, and hold its read at L2
+  // The port registers differ in the cycle after the two requests are taken, and the returns once the read lands.
+  task automatic plant_id_difference(int pair, string what);
+    logic [35:0] line_address;
+    l2.manual = 1;
+    line_address = selftest_line(pair);
+    next_id[pair + 2] = next_id[pair] + 6'd32;
+    push(pair, line_address);
+    push(pair + 2, line_address);
+    wait_outstanding(1, 200, what);
+  endtask
+
+  task automatic wait_fault(string what);
+    for (int waited = 0; waited < 200 && fault_lockstep !== 1'b1; waited++)
+      @(negedge core_clk);
+    check(fault_lockstep === 1'b1, $sformatf("%s: fault_lockstep not raised", what));
+  endtask
+
+  // Wait for the first real difference that the ports show after the self-test, and give its cycle and group
+  task automatic wait_difference(string what, output longint difference, output int group);
+    difference = -1;
+    group = -1;
+    for (int waited = 0; waited < 300 && selftest_model.difference_cycle.size() == 0; waited++)
+      @(negedge core_clk);
+    check(selftest_model.difference_cycle.size() > 0, $sformatf("%s: no real difference seen", what));
+    if (selftest_model.difference_cycle.size() > 0) begin
+      difference = selftest_model.difference_cycle[0];
+      group = group_of(selftest_model.difference_target[0]);
+    end
+  endtask
+
+  // Clear the lockstep fault as the safety controller does: write the clear, wait until STATUS bit 0 reads 0, then
+  // read FAULT. Gives the cycle in which the clear acts and FAULT bit 0.
+  task automatic controller_clear(string what, output longint unsigned acts, output logic fault_read);
+    longint unsigned edge_cycle;
+    logic [15:0] data;
+    timed_write(REG_FAULT, 16'h1, edge_cycle);
+    acts = edge_cycle + COMMAND_ACT_CYCLES;
+    wait_command_done(what, 400, 0);
+    ring.read(REG_FAULT, data);
+    fault_read = data[0];
+  endtask
+
+  // Clear a fault left set, then let a held read return and clear the fault that its returns raise
+  task automatic window_recover(string what);
+    if (fault_lockstep === 1'b1)
+      clear_faults(2'b01);
+    l2.manual = 0;
+    l2.release_all();
+    drain(what);
+    cycles(4);
+    if (fault_lockstep === 1'b1)
+      clear_faults(2'b01);
+    align_ids();
+  endtask
+
+  task automatic window_divergence();
+    int flagged;
+    $display("[%0d] window divergence: a real difference after each passing self-test", cycle);
+    selftest_watch = 1;
+    set_mode(1);
+    flush_quiet();
+    align_ids();
+    set_gaps(0, 0, 0, 0);
+    l2_settings(2, 20, 100, 100, 1, 1);
+    mirror_check = 0;
+    lockstep_fault_allowed = 1;
+    flagged = 0;
+    for (int target = 0; target < selftest_targets; target++) begin
+      bit passed;
+      bit return_group;
+      int group;
+      longint difference;
+      longint unsigned acts;
+      logic fault_read;
+      logic pin;
+      string what;
+      return_group = group_of(target) == GROUP_RETURN;
+      what = $sformatf("window divergence, target %0d", target);
+
+      // Hold a read whose returns differ before the self-test, and clear the fault of its requests
+      if (return_group) begin
+        plant_id_difference(pair_of(target), what);
+        wait_fault(what);
+        cycles(4);
+        clear_faults(2'b01);
+      end
+      inject_target(target, 1, what, passed);
+
+      // Plant the difference: two requests that differ, or the held read let go
+      if (return_group) begin
+        l2.manual = 0;
+        l2.release_all();
+      end else begin
+        plant_id_difference(pair_of(target), what);
+      end
+      wait_difference(what, difference, group);
+      check(group == (return_group ? GROUP_RETURN : GROUP_PORT),
+            $sformatf("%s: first real difference in group %0d", what, group));
+      cycles(2);
+      controller_clear(what, acts, fault_read);
+      pin = fault_lockstep;
+      check(acts >= difference + 2, $sformatf("%s: the clear acted in cycle %0d, less than two cycles after the difference in cycle %0d",
+                                              what, acts, difference));
+      if (passed && fault_read === 1'b1 && pin === 1'b1)
+        flagged++;
+      $display("[%0d] %s: difference in cycle %0d, clear acted in cycle %0d, then FAULT bit 0 %b and fault_lockstep %b", cycle,
+               what, difference, acts, fault_read, pin);
+      window_recover(what);
+    end
+    lockstep_fault_allowed = 0;
+    selftest_watch = 0;
+    $display("FIGURE window_divergences_flagged %0d", flagged);
+    check(flagged == SELFTEST_TARGETS, $sformatf("%0d of %0d window divergences flagged after the clear", flagged, SELFTEST_TARGETS));
+    flush_quiet();
+    set_mode(0);
+  endtask
+
+  // Cases that join each run
+  task automatic selftest_cases(string name);
+    case (name)
+      "lockstep": selftest_lockstep();
+      "flush": begin
+        selftest_flush();
+        flush_after_refusal();
+      end
+      "axi_error": ar_waiting();
+      "ring": selftest_ring();
+      "reset_core": begin
+        selftest_reset_core();
+        command_across_core_reset();
+      end
+      "reset_ring": begin
+        selftest_reset_ring();
+        ring_release_edges();
+      end
+      "reset_both": selftest_reset_both();
+      default: ;
+    endcase
+  endtask
diff -ruN a/tb/tl1_top_tb.sv b/tb/tl1_top_tb.sv
--- a/tb/tl1_top_tb.sv
+++ b/tb/tl1_top_tb.sv
@@ -1870,7 +1870,7 @@
     logic valid;
     logic [31:0] out;
     logic [15:0] data;
-    logic [7:0] unknown [4] = '{8'h05, 8'h10, 8'h80, 8'hff};
+    logic [7:0] unknown [4] = '{8'h06, 8'h10, 8'h80, 8'hff};
 
     // Reset values
     $display("[%0d] ring: reset values", cycle);
@@ -1981,7 +1981,8 @@
     ring.write(REG_FAULT, 16'h0000);
     ring.write(REG_ID, 16'hffff);
     ring.write(REG_STATUS, 16'hffff);
-    ring.write(8'h05, 16'hffff);
+    // Leave bit 3 clear, since a write to SELFTEST with bit 3 set is a command
+    ring.write(8'h05, 16'hfff7);
     reg_expect(REG_STATUS, 16'h0003, 16'h0002, "refusal bit after writes that are not commands");
     ring.write(REG_FLUSH, 16'h0001);
     wait_command_done("write after refusal");
@@ -2328,6 +2329,8 @@
     set_mode(0);
   endtask
 
+  `include "tl1_selftest_cases.svh"
+
   // Run selection
 
   initial begin
@@ -2355,8 +2358,10 @@
       "reset_core": test_reset_core();
       "reset_ring": test_reset_ring();
       "reset_both": test_reset_both();
+      "window_divergence": window_divergence();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    selftest_cases(test_name);
     cycles(20);
     check(quiet(), "requests left at the end of the run");
     $display("[%0d] %0d requests taken, %0d returns checked, %0d L2 reads", cycle,
