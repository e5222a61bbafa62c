Svishtov-TL1 design review
==========================

The plan was reviewed by readers who had no part in it. They worked concrete cases through it step
by step and reported only faults that they could show with a failing case. Findings 1 to 10 come
from the review of the first plan, and findings 11 to 16 from a second review of the changed plan.
The plan was changed for every finding, and the specification holds the result. Findings S1 to S6
come from a review of revision ``selftest`` against the specification, the interface and the RTL
as built, in its own table below. Findings M1 to M6 come from the review of the plan for revision
``metal_fix``, in the last table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Misses to five lines of one set pend all four ways and the fifth lookup stalls at e2. Fills
       could land only through a bubble that never passes the stall, and a full miss tracker
       stalled e2 the same way, so the bank deadlocked.
     - serious
     - A fill has priority for the data SRAMs in every cycle and never waits for the lookup. A held
       lookup repeats its SRAM reads. Misses that the tracker cannot take wait in the bank's slot
       table, so e2 never waits for the tracker.
     - ``model/pipeline.m``, ``model/messages.m``, run misses
   * - 2
     - Beat 0 of a line lands and a request for chunk 1 reaches e2 before beat 1 and is queued as
       waiting. Beat 1 frees the slot with the entry still waiting, so the queue head hangs or
       takes another line's data. A lookup at e2 in the cycle of a beat is missed the same way.
     - serious
     - The line is written whole in one cycle from both staging SRAMs, and the fill also serves the
       entry written at e3 in its cycle.
     - ``model/pipeline.m``, run fill_race
   * - 3
     - After split traffic the flush cleared only the valid bits. Banks 0 and 2 kept different
       pseudo-LRU bits and slot pointers, picked different victims on the first lockstep miss and
       raised ``fault_lockstep`` on healthy traffic.
     - serious
     - The flush returns every bank register to its reset value.
     - run flush
   * - 4
     - L2 answers beat 0 with SLVERR. The entries it served left with the error bit clear, and the
       error branch neither cleared the pending bit nor freed the slot, so four errors in a set
       blocked it for good.
     - serious
     - The line's status is the OR of both beats' responses and goes to every entry it serves. The
       fill clears pending and frees the slot in both outcomes and sets valid only without error.
     - ``model/messages.m``, run axi_error
   * - 5
     - ``core_rst_n`` falls between edges while a request valid and ready (or ``axi_arvalid`` and
       ``axi_arready``) are high. The synchronously reset registers keep ready or arvalid high to
       the next edge, so the neighbour sees a transfer taken by logic that is being reset.
     - serious
     - Request ready, ``axi_arvalid``, ``axi_rready``, ``ret_XP_valid`` and ``ring_out_valid`` are
       gated by their domain's asynchronously asserted reset.
     - runs reset_core, reset_ring, reset_both
   * - 6
     - A mismatched return lasts one core cycle. A sticky bit in the 100 MHz ring domain caught it
       about one time in ten, late, and a ring reset alone cleared it. ``fault_axi`` had the same
       fault.
     - serious
     - The sticky fault bits live in the core domain, are set at the edge of the mismatch register
       and drive the pins. The ring reads them through synchronizers and clears them by command.
     - runs lockstep, axi_error
   * - 7
     - The kit's model of ``fakeram_256x128`` ORs a write into the old word and the other two
       models are empty, so every refill reads back wrong in simulation.
     - minor
     - Own models that replace the word on a write, and no stage relies on an SRAM output past the
       cycle after its read.
     - runs misses and fill_race on RTL and netlist
   * - 8
     - The hit latency was counted as 5, but a separate bypass register returned a request of cycle
       n in cycle n + 6, with no stage left in reserve.
     - minor
     - The rotation loads the bank return register directly when the queue is empty, so a hit
       returns in cycle n + 5.
     - run workload, figure ``hit_latency_cycles``
   * - 9
     - The bank area was summed as 8,950 um2 where it is about 9,120 um2, and hold buffers on the 696
       SRAM inputs add about 100 um2, so a 103 x 168 um outline was over 52 %.
     - minor
     - First outline about 105.5 x 168 um and top about 462 x 231 um, re-derived from the counted
       netlist.
     - utilization of the placed bank
   * - 10
     - An ECO round may touch 4 % of a level's instances, so a base held at 20 % SLVT could never
       use the rest of the 32 % cap.
     - minor
     - The base may use SLVT up to about 28 % and repairs setup with a margin toward 1.0 GHz.
     - 1.0 GHz slack from the first placement, SLVT share report; runs eco-bank-1 and eco-top-1
       (``make check-vt-eco``)
   * - 11
     - A fill that fails lands in a full set whose victim way held another valid line. If the failed
       line were made valid, the next request to it would hit on bad data.
     - serious
     - A failed fill leaves the way invalid with its new tag, so the next request misses, reads the
       line again and returns good data with ``ret_err`` low.
     - run axi_error
   * - 12
     - In lockstep only bank 0's miss offer is taken, so a divergence in bank 2's slot table or miss
       offer was seen by no comparator.
     - serious
     - The miss offers of each pair are compared as well.
     - ``tests/fault_inject_tb.sv``
   * - 13
     - In lockstep, bank 2 misses where bank 0 hits. Bank 2's miss is never granted, bank 2 never
       becomes idle and the flush waits for ever, so no mode command or FLUSH completes.
     - serious
     - With the lockstep fault set, the flush waits only for the reads already made and discards
       the requests still inside the banks.
     - run flush, ``model/messages.m``
   * - 14
     - A core reset alone while the ring's MODE register says lockstep. MODE kept reading lockstep
       while the core had returned to split.
     - serious
     - MODE bit 0 reads the core's mode through a synchronizer, and bit 1 keeps the last requested
       mode.
     - run reset_core
   * - 15
     - A request is held on ``a0`` while ``b0`` is idle and a switch to lockstep is commanded. After
       the release bank 0 takes the request alone and ``fault_lockstep`` rises on healthy cores.
     - minor
     - The switch to lockstep is refused while a request valid is high, the mode stays split and
       STATUS bit 2 is set.
     - run flush
   * - 16
     - The 4 % ECO touch limit was read as a limit per round, so several rounds together could touch
       more and raise SLVT by more than 4 points.
     - minor
     - The limit covers all rounds together, counted against the base database after every round.
       The timing plan was changed to match.
     - touch count of every ECO round (``make touch-count``, runs eco-bank-1 and eco-top-1)

Revision selftest
-----------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - In lockstep with misses waiting in the banks, a self-test sets the sticky fault and a FLUSH
       or SET_SPLIT is accepted before the clear. The flush sequencer takes the fault as a
       divergence, stops misses and discards the requests in the banks, which never return.
     - serious
     - The flush sequencer takes the lockstep fault as a divergence only while INJECTED is low.
     - run flush of the revision's bench (FLUSH, SET_SPLIT and a split FLUSH with misses outstanding after a passing self-test)
   * - S2
     - INJECT to target 0 passes, and INJECT to target 7 follows without a clear while pair 1's
       return OR is stuck at 0. The fault and INJECTED are still high, so the controller reads a
       pass for a target that was never tested.
     - serious
     - A SELFTEST command write is refused (STATUS bit 1) while the ring's copy of FAULT bit 0 is
       high, and the core clears INJECTED whenever an INJECT acts.
     - run lockstep of the revision's bench (a second INJECT with the fault set is refused), ``make selftest-coverage``
   * - S3
     - Deriving INJECTED from the return difference in the same cycle puts another AND-OR level and
       a second load behind the return OR tree, which has about 10 ps of slack at 952.38 ps.
     - serious
     - Each group and pair's difference is registered in a flop with no gate after the OR tree,
       and INJECTED is derived one cycle later.
     - whole sign-off and flat timing of the revision at 952.38 ps, run signoff-top-selftest-2
   * - S4
     - Pair 0's payload OR tree is stuck at 0. Inverting bank 2's valid still raises the flag, so
       the self-test passes while a data divergence with both valids high is never flagged.
     - serious
     - The coverage is stated as the valid terms, the group and pair ORs after them, the sticky
       bit, the pin and the control logic. The payload terms are outside it.
     - the specification's coverage table, ``make selftest-coverage``
   * - S5
     - An injection on target 0 and a single-cycle real return difference on pair 1 meet at one
       edge. With the set rule of INJECTED winning, the controller clears a real fault.
     - minor
     - Differences are registered per group and pair, and a difference of any other group or pair
       in that cycle clears INJECTED, with priority.
     - run lockstep of the revision's bench (an injection and a real difference on the other pair in one cycle)
   * - S6
     - The eight one-hot commands alone take about 55 cells and the whole change about 155 before
       scan, hold buffers and repair, against 165 for 1 % of the top.
     - minor
     - At most one INJECT is kept during a flush. The new logic is counted from a synthesis of the
       patched RTL first, and the touch limit is 2 % beyond the grade, within 4 % since the base.
     - touch count of the revision (``make touch-count-selftest``), runs selftest-layout-4 and mend-selftest-6. It misses the 2 % and stands in ``signoff/pending``.

Revision metal_fix
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Moving the clock pin of a req_b0 port register to a nearer leaf net takes a sink from one
       leaf net and gives it to another. The clock tree that the stepping keeps frozen changes, and
       the frozen check fails.
     - serious
     - Leaf nets that the router rewires are routed again with their sinks unchanged. A register
       moves to another leaf net only as an exception named in the frozen check with its reason.
     - the revision's whole sign-off (its frozen check of the clock tree, with the spare flop as its
       one named exception), and the port clock after each layout stage and in ``make port-clock-metal-fix``
       (records metal-fix-layout-1 and -2)
   * - M2
     - The spare flop of DIVERGED hangs on a gated leaf net. In a cycle in which that gate is
       closed the flop misses the edge at which the difference arrives, DIVERGED stays clear, and
       the final netlist is not equivalent to the patched RTL.
     - serious
     - The flop hangs on an ungated ``core_clk`` leaf net.
     - equivalence of the final netlist with the synthesis of the RTL with both revisions' patches
       (the sign-off's equiv and ``make tl1_top-metal-fix-equiv``), and the bench's ``window divergence,
       target 0`` to ``7`` in the lockstep run on the final netlist in the sign-off's gate simulation
   * - M3
     - DIVERGED crosses to the ring through a synchronizer of its own. Its two ring-domain flops
       would be spare flops far from a ``ring_clk`` leaf net, and their long clock wires break the
       clock slew limit, as a far synchronizer flop did in revision ``selftest``'s layouts
       selftest-layout-2 and -3 (78.8 and 64.1 ps at TT against 60 ps).
     - serious
     - Nothing new crosses to the ring, and the controller reads FAULT. DIVERGED takes one spare
       flop in the core domain, chosen by its distance to an ungated leaf net, and the clock slew
       at it is checked at every corner before routing.
     - the clock slew at the used spare flop in the revision's whole sign-off, and the map stage's
       report of the slew at every corner before routing (record metal-fix-layout-1)
   * - M4
     - With DIVERGED and the other status bits in separate synchronizers, the controller can read
       a pair of bits that the core held in different cycles and take a stale pair for the state
       after the clear.
     - minor
     - Removed with M3. The controller reads FAULT once STATUS bit 0 reads 0 after a clear, which
       the specification derives to be current.
     - the bench's ``window divergence, target 0`` to ``7`` in the lockstep run, whose controller
       clear reads FAULT through the ring once STATUS bit 0 reads 0 after each clear
   * - M5
     - Releases 1.0 to 1.2 all read ID ``16'h7C11``, in the speed revisions and in revision
       ``selftest`` alike, so code 1 does not tell the controller whether SELFTEST exists.
     - minor
     - Revision ``metal_fix`` reads ``16'h7C12``. Where the code is 1, a SELFTEST write of 9 in
       split mode reads back 1 in bits 2:0 only where SELFTEST exists, and changes nothing else.
     - ``make id-probe`` on the frozen RTL, revision ``selftest`` and revision ``metal_fix``, and the
       bench's ``ID of revision metal_fix`` and ``SELFTEST probe`` in the ring run
   * - M6
     - The difference flops lag the sticky compare by one cycle. With a clear held only while
       DIVERGED is set, a clear that acts in cycle c + 1 after a return difference of cycle c
       finds DIVERGED still clear, clears the fault and INJECTED, and the divergence is lost.
     - serious
     - The clear is also held in the cycle in which DIVERGED is being set.
     - the bench's ``clear in cycle c + 0``, ``c + 1`` and ``c + 2 after a window difference`` in the
       lockstep run, on the port path and the return path, each with a second clear
