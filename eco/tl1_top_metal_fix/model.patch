--- a/tb/tl1_ref_pkg.sv
+++ b/tb/tl1_ref_pkg.sv
@@ -356,4 +356,50 @@
     endfunction
   endclass
 
+  // Revision metal_fix
+  // The block ID carries the revision code 2 in bits 3:0, where every earlier revision has 1.
+  localparam logic [15:0] BLOCK_ID = 16'h7C12;
+
+  // DIVERGED keeps a real difference that arrives while INJECTED is high. The clear that meets it, in the cycle after
+  // the difference or later, leaves the fault set and clears DIVERGED, so the clear after it acts as before.
+  // The cycles below count from the cycle c in which the compared registers differ. A clear that acts in cycle c or
+  // before clears the fault and INJECTED, and the difference sets the fault again at the end of cycle c, or of c + 1
+  // for the groups that pass the extra register stage. Gives the first and last cycle, counted from c, in which
+  // fault_lockstep is low after a clear that acts in cycle c + offset, first above last when the pin stays high.
+  function automatic void window_pin_low(int group, int offset, output int first, output int last);
+    first = offset + 1;
+    last = group == GROUP_RETURN ? 0 : 1;
+    if (offset >= 1) begin
+      first = 1;
+      last = 0;
+    end
+  endfunction
+
+  // Events that meet DIVERGED set, with the fault set and INJECTED low in lockstep mode
+  typedef enum int {
+    DIVERGED_MEETS_INJECT, DIVERGED_MEETS_FLUSH, DIVERGED_MEETS_SET_SPLIT,
+    DIVERGED_MEETS_SET_LOCKSTEP, DIVERGED_MEETS_CORE_RESET, DIVERGED_MEETS_RING_RESET, DIVERGED_MEETS_BOTH_RESETS
+  } diverged_meeting_t;
+
+  typedef struct {
+    bit fault;       // fault_lockstep high afterwards
+    bit held;        // the next clear leaves the fault set
+    bit lockstep;    // the core is in lockstep mode afterwards
+  } diverged_outcome_t;
+
+  // A flush, a mode switch and a ring reset leave DIVERGED as it is. An INJECT that acts clears it, and a core reset
+  // clears it with the fault.
+  function automatic diverged_outcome_t diverged_outcome(diverged_meeting_t meeting);
+    diverged_outcome_t outcome;
+    outcome = '{fault: 1, held: 1, lockstep: 1};
+    case (meeting)
+      DIVERGED_MEETS_INJECT: outcome = '{fault: 1, held: 0, lockstep: 1};
+      DIVERGED_MEETS_SET_SPLIT: outcome = '{fault: 1, held: 1, lockstep: 0};
+      DIVERGED_MEETS_CORE_RESET: outcome = '{fault: 0, held: 0, lockstep: 0};
+      DIVERGED_MEETS_BOTH_RESETS: outcome = '{fault: 0, held: 0, lockstep: 0};
+      default: ;
+    endcase
+    return outcome;
+  endfunction
+
 endpackage
