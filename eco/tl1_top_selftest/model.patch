--- a/tb/tl1_ref_pkg.sv
+++ b/tb/tl1_ref_pkg.sv
@@ -210,4 +210,150 @@
     endfunction
   endclass
 
+  // Self-test of the lockstep alarm path, revision selftest
+  // A target names a pair in bit 0 and a compared group in bits 2:1. The return group's difference
+  // goes straight into the sticky bit, the other groups pass one more register stage first.
+  localparam int SELFTEST_TARGETS = 8;
+  localparam int GROUP_PORT = 0;
+  localparam int GROUP_LOOKUP = 1;
+  localparam int GROUP_MISS = 2;
+  localparam int GROUP_RETURN = 3;
+
+  // Core cycles from the one holding the ring edge that raises a command to the one in which it acts
+  localparam int COMMAND_ACT_CYCLES = 2;
+
+  function automatic int group_of(int target);
+    return target / 2;
+  endfunction
+
+  function automatic int pair_of(int target);
+    return target % 2;
+  endfunction
+
+  function automatic int target_of(int group, int pair);
+    return 2 * group + pair;
+  endfunction
+
+  // Cycles from the act of INJECT to the first cycle of each flag high
+  function automatic int fault_delay(int target);
+    return group_of(target) == GROUP_RETURN ? 2 : 3;
+  endfunction
+
+  function automatic int injected_delay(int target);
+    return fault_delay(target) + 1;
+  endfunction
+
+  // Cycles from a difference of the compared registers to the first cycle of the fault high
+  function automatic int difference_fault_delay(int target);
+    return group_of(target) == GROUP_RETURN ? 1 : 2;
+  endfunction
+
+  // Events that an INJECT can meet, and what follows each
+  typedef enum int {
+    MEET_NOTHING, MEET_FLUSH, MEET_SET_SPLIT, MEET_SET_LOCKSTEP, MEET_CLEAR, MEET_FAULT_SET,
+    MEET_FAULT_SET_UNSEEN, MEET_REFUSED, MEET_CORE_RESET, MEET_RING_RESET, MEET_BOTH_RESETS
+  } meeting_t;
+
+  typedef struct {
+    bit sent;          // the ring accepts the write and raises INJECT
+    bit acts;          // INJECT acts in the core and loads the marker
+    bit fault;         // fault_lockstep high afterwards
+    bit injected;      // INJECTED high afterwards
+    bit lockstep;      // the core is in lockstep mode afterwards
+    bit target_kept;   // SELFTEST bits 2:0 hold the target written last
+  } meeting_outcome_t;
+
+  // Outcome of an INJECT issued in lockstep mode from a clear fault, unless the meeting says otherwise.
+  // A ring reset completes or drops the command, so its outcome gives only the ring's side.
+  function automatic meeting_outcome_t meeting_outcome(meeting_t meeting);
+    meeting_outcome_t outcome;
+    outcome = '{sent: 1, acts: 1, fault: 1, injected: 1, lockstep: 1, target_kept: 1};
+    case (meeting)
+      MEET_SET_SPLIT: outcome = '{sent: 1, acts: 0, fault: 0, injected: 0, lockstep: 0, target_kept: 1};
+      MEET_CLEAR: outcome = '{sent: 1, acts: 1, fault: 0, injected: 0, lockstep: 1, target_kept: 1};
+      MEET_FAULT_SET: outcome = '{sent: 0, acts: 0, fault: 1, injected: 0, lockstep: 1, target_kept: 0};
+      MEET_FAULT_SET_UNSEEN: outcome = '{sent: 1, acts: 1, fault: 1, injected: 0, lockstep: 1, target_kept: 1};
+      MEET_REFUSED: outcome = '{sent: 0, acts: 0, fault: 0, injected: 0, lockstep: 1, target_kept: 0};
+      MEET_CORE_RESET: outcome = '{sent: 1, acts: 0, fault: 0, injected: 0, lockstep: 0, target_kept: 1};
+      MEET_RING_RESET: outcome = '{sent: 1, acts: 0, fault: 0, injected: 0, lockstep: 1, target_kept: 0};
+      MEET_BOTH_RESETS: outcome = '{sent: 1, acts: 0, fault: 0, injected: 0, lockstep: 0, target_kept: 0};
+      default: ;
+    endcase
+    return outcome;
+  endfunction
+
+  // Fault and INJECTED after one INJECT that acts in lockstep mode in cycle act_cycle, with the real
+  // differences of the compared registers that the bench planted or saw around it. A real difference
+  // is recorded with the cycle in which the compared registers differ, and its difference flop holds
+  // it in the next cycle. The marker inverts a valid bit in the injection cycle, act_cycle + 1.
+  class tl1_selftest_model;
+    int target = -1;
+    longint act_cycle = 0;
+    bit fault_before = 0;
+    longint difference_cycle [$];
+    int difference_target [$];
+
+    // Forget the last self-test and its differences
+    function void reset();
+      target = -1;
+      difference_cycle.delete();
+      difference_target.delete();
+    endfunction
+
+    function void inject(int injected_target, longint unsigned cycle, bit fault_set);
+      target = injected_target;
+      act_cycle = longint'(cycle);
+      fault_before = fault_set;
+    endfunction
+
+    function void difference(int differing_target, longint unsigned cycle);
+      difference_cycle.push_back(longint'(cycle));
+      difference_target.push_back(differing_target);
+    endfunction
+
+    // First cycle of fault_lockstep high, from the injection or a real difference. A real difference of
+    // the control compares may reach the pin one cycle early, so the rise lies in a window. Both ends
+    // are -1 when the fault was set before.
+    function void fault_window(output longint earliest, output longint latest);
+      earliest = -1;
+      latest = -1;
+      if (fault_before)
+        return;
+      earliest = act_cycle + fault_delay(target);
+      latest = earliest;
+      foreach (difference_cycle[i]) begin
+        longint late;
+        late = difference_cycle[i] + difference_fault_delay(difference_target[i]);
+        if (late < latest)
+          latest = late;
+        if (group_of(difference_target[i]) != GROUP_RETURN)
+          late--;
+        if (late < earliest)
+          earliest = late;
+      end
+    endfunction
+
+    // INJECTED once every recorded difference has passed
+    function bit injected();
+      longint injection;
+      injection = act_cycle + 1;
+      if (fault_before || target < 0)
+        return 0;
+      foreach (difference_cycle[i]) begin
+        // The sticky fault set before the marked difference could set it
+        if (difference_cycle[i] < injection)
+          return 0;
+
+        // Another target's flop beside the marked one
+        if (difference_cycle[i] == injection && difference_target[i] != target)
+          return 0;
+
+        // A difference in a later cycle, without a marker
+        if (difference_cycle[i] > injection)
+          return 0;
+      end
+      return 1;
+    endfunction
+  endclass
+
 endpackage
