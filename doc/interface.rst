Svishtov-TL1 interface
======================

Ports
-----

Every input of the core domain is taken into a register at the port, and every output is driven
from a register. The only logic after an output register is the gating of ready and valid by the
synchronized reset. The budget is the share of the clock period used outside the block, as input
or output delay, given in ps at 960 MHz and at 1.0 GHz. Hold at every port is checked with a zero
minimum delay outside, as if the neighbour changed its data at the clock edge. ``XP`` stands for
``a0``, ``a1``, ``b0`` or ``b1``, and port ``a0`` is served by bank 0, ``a1`` by bank 1, ``b0`` by
bank 2 and ``b1`` by bank 3.

.. list-table:: Requests and returns (``core_clk``, south edge)
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Budget
     - Meaning
   * - ``req_XP_valid``
     - 1
     - in
     - 35 % (365 ps, 350 ps)
     - A request is on the port.
   * - ``req_XP_ready``
     - 1
     - out
     - 35 % (365 ps, 350 ps)
     - The block takes a request at the end of this cycle if valid is high.
   * - ``req_XP_addr``
     - 36
     - in
     - 35 % (365 ps, 350 ps)
     - Chunk address (byte address ``{addr, 4'b0}``).
   * - ``req_XP_id``
     - 6
     - in
     - 35 % (365 ps, 350 ps)
     - Request ID, returned unchanged with the data.
   * - ``ret_XP_valid``
     - 1
     - out
     - 40 % (417 ps, 400 ps)
     - One return is on the port in this cycle.
   * - ``ret_XP_id``
     - 6
     - out
     - 40 % (417 ps, 400 ps)
     - ID of the returned request.
   * - ``ret_XP_data``
     - 128
     - out
     - 40 % (417 ps, 400 ps)
     - The requested 16-byte chunk. Not defined when ``ret_XP_err`` is high.
   * - ``ret_XP_err``
     - 1
     - out
     - 40 % (417 ps, 400 ps)
     - The line's read from L2 failed.

.. list-table:: AXI4 read (``core_clk``, south edge, 55 %, 573 ps at 960 MHz, 550 ps at 1.0 GHz)
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``axi_arvalid``
     - 1
     - out
     - Read address valid.
   * - ``axi_arready``
     - 1
     - in
     - Read address ready.
   * - ``axi_araddr``
     - 40
     - out
     - Line byte address ``{line, 6'b0}``, 64-byte aligned.
   * - ``axi_arid``
     - 4
     - out
     - Miss tracker entry, 0 to 15.
   * - ``axi_arlen``
     - 8
     - out
     - Always 1 (two beats).
   * - ``axi_arsize``
     - 3
     - out
     - Always 5 (32-byte beats).
   * - ``axi_arburst``
     - 2
     - out
     - Always ``2'b01`` (INCR).
   * - ``axi_rvalid``
     - 1
     - in
     - Read data valid.
   * - ``axi_rready``
     - 1
     - out
     - Read data ready.
   * - ``axi_rdata``
     - 256
     - in
     - Beat 0 carries chunks 0 and 1 (chunk 0 in ``[127:0]``), beat 1 chunks 2 and 3.
   * - ``axi_rid``
     - 4
     - in
     - ID of the beat.
   * - ``axi_rresp``
     - 2
     - in
     - Any value other than OKAY (``2'b00``) fails the line.
   * - ``axi_rlast``
     - 1
     - in
     - Not used. The second beat of an ID ends its burst.

.. list-table:: North edge
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - 1
     - in
     - 
     - 
     - Core clock, 960 MHz base, 1.0 GHz after the ECO.
   * - ``ring_clk``
     - 1
     - in
     - 
     - 
     - Ring clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     - bounded delay to the synchronizer
     - Core reset, active low.
   * - ``ring_rst_n``
     - 1
     - in
     - asynchronous
     - bounded delay to the synchronizer
     - Ring reset, active low.
   * - ``ring_in_valid``
     - 1
     - in
     - ``ring_clk``
     - 50 % (5,000 ps)
     - A packet is on the ring input.
   * - ``ring_in_data``
     - 32
     - in
     - ``ring_clk``
     - 50 % (5,000 ps)
     - Ring packet.
   * - ``ring_out_valid``
     - 1
     - out
     - ``ring_clk``
     - 50 % (5,000 ps)
     - A packet is on the ring output.
   * - ``ring_out_data``
     - 32
     - out
     - ``ring_clk``
     - 50 % (5,000 ps)
     - Ring packet, one ring cycle after it came in.
   * - ``fault_lockstep``
     - 1
     - out
     - ``core_clk``
     - 50 % (521 ps, 500 ps)
     - Sticky lockstep mismatch.
   * - ``fault_axi``
     - 1
     - out
     - ``core_clk``
     - 50 % (521 ps, 500 ps)
     - Sticky AXI error or unexpected beat.
   * - ``scan_en``
     - 1
     - in
     - static
     - held constant in each mode, not timed
     - Scan shift enable. Held low in functional mode and high in shift mode, set by the tester
       before the first shift clock.
   * - ``test_mode``
     - 1
     - in
     - static
     - held constant in each mode, not timed
     - Test mode, gives the tester the resets. Held low in functional mode and high in shift mode.
   * - ``scan_in``
     - 24
     - in
     - shift clock
     - 50 % of 10 ns in shift
     - Scan chain inputs, not used in functional mode.
   * - ``scan_out``
     - 24
     - out
     - shift clock
     - 50 % of 10 ns in shift
     - Scan chain outputs, without meaning in functional mode.

The fault pins are read by a safety controller in another clock domain through its own
synchronizers. They stay high until cleared, so a mismatch of a single cycle is never lost.

Handshakes
----------

A request is transferred at a ``core_clk`` edge at which ``req_XP_valid`` and ``req_XP_ready``
are both high. Ready is registered and never depends on valid in the same cycle. You may raise
valid without waiting for ready and may drop it without a transfer. The ID is not interpreted,
and several requests with the same ID may be in the block at once. Ready is low while the bank has
no credit left, while a flush holds the ports and while the core reset is asserted.

A return is one cycle of ``ret_XP_valid`` high. The return ports have no back-pressure, so the
receiver must take every return in the cycle in which it is on the port. Each port carries at most
one return a cycle.

No output depends combinationally on an input. The only path from an input pin to an output pin
in the same cycle is the asynchronous assertion of a reset, which clears ready and valid outputs
through the reset synchronizer.

The AXI4 port uses the read address and read data channels only. The block does not drive the
write channels or ``ARLOCK``, ``ARCACHE``, ``ARPROT``, ``ARQOS``, ``ARREGION`` and ``ARUSER``,
which you tie at the L2 side as the chip requires. At most 16 reads are outstanding, each with its
own ID, and an ID is used again only after both beats of its read have arrived. ``axi_arvalid``
is held with its payload until ``axi_arready``. L2 may answer the reads in any order, interleave
the beats of different IDs and stall ``axi_rvalid`` for any time. ``axi_rready`` can be low in a
cycle in which the crossbar reads the staging memories and while the core reset is asserted.

The ring carries one packet a ``ring_clk`` cycle with no back-pressure. A packet on ``ring_in``
in one cycle leaves on ``ring_out`` in the next, changed only as the specification's section Ring
node describes. ``ring_in_data`` is looked at only when ``ring_in_valid`` is high.

In lockstep mode the two cores must drive the same ``valid`` on ports ``a0`` and ``b0`` and on
ports ``a1`` and ``b1`` in every cycle, and the same ``addr`` and ``id`` while valid is high. Any
difference in a request that the block takes is reported as a lockstep fault. The mirrored
ports then show the same ready and the same returns in the same cycles.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Hit latency, request on its port in cycle n, bank empty, no hold
     - return in cycle n + 5
     - n + 6 at most
   * - Requests taken on hits, each port
     - one a cycle
     - 
   * - Returns on hits in split mode, four ports
     - four chunks a cycle
     - 3.96 a cycle at least, averaged over the workload

Requests that meet
------------------

The table gives the outcome, or says that the order is free, wherever requests can meet on one
address or resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two ports request one line (for example ``a0`` and ``a1``, or ``a0`` and ``b0`` in split
       mode)
     - The ports use separate banks. Each bank misses and fetches the line on its own, so L2 sees
       two reads of the same address in either order. Each request returns on its own port.
   * - Two requests to one line in one bank
     - The first allocates a way and a fill slot. The second finds the line pending and waits on
       the same slot. One AXI read is made, and both return in request order with the same line
       data and error bit.
   * - A request to a line whose read is in flight (read address sent, beats arriving or staged)
     - As above. No new read is made, and the request returns the data of the fill in flight.
   * - A fill and a lookup in the same cycle
     - The fill writes first. The lookup is held, repeats its reads and is evaluated in the next
       cycle against the updated valid and pending bits, so a lookup of the filled line then hits.
       A lookup evaluated one cycle before the fill cycle of its line waits on the slot and is
       served by that fill in the cycle its queue entry is written.
   * - A lookup (hit or miss) of a set whose four ways are all pending
     - The lookup is held until a fill for that set lands. Requests behind it in that bank wait.
       Other banks are not affected.
   * - Sixteen misses in one bank (no free fill slot)
     - Every lookup of that bank, hits included, is held until a fill frees a slot.
   * - Miss tracker full
     - Misses wait in their bank's fill slots. Hits and new misses go on while the bank has free
       slots.
   * - A flush with fills outstanding
     - Ready is low from the start of the flush until its release. The flush waits until every
       outstanding fill has landed and every accepted request has returned, then clears the banks.
       This holds while the banks of each pair agree, also after a lockstep fault that was cleared
       (a passed self-test, or a return difference that left the banks in step).
   * - A flush while the lockstep fault is set, or after the miss offers of a pair differed in
       lockstep since the last flush or core reset, whether or not the fault was cleared since
     - The block stops sending new misses, waits for the reads already made, and discards every
       request still inside the banks. Those requests never return. The flush then clears the
       banks and releases the ports as any other flush does.
   * - A command write (mode, flush or fault clear) while the command handshake is busy
     - The write is refused and sets STATUS bit 1. The running command goes on unchanged. Write
       again once STATUS bit 0 is low.
   * - A mode or FLUSH write accepted while a flush runs
     - The running flush completes as it started. One more flush then follows, and it switches to
       the mode of the last mode write if there was one. Ready can be high for a cycle between the two flushes, and a request taken
       then returns before the second clear.
   * - A switch to lockstep while a request valid is high
     - The flush is completed, the switch is refused, the mode stays split and STATUS bit 2 is set.
       The valids two cycles before the first cycle of high ready after the flush decide, so a
       valid held high throughout the flush always gives a refusal. From the MODE write until MODE
       bit 0 reads 1 (or STATUS bit 2 shows the refusal), both cores must keep their request valids
       low, or drive identical requests on ``a0`` and ``b0`` and on ``a1`` and ``b1``.
   * - Return order
     - In request order on each port. There is no order between ports, including the two ports of
       one core.
   * - Order of AXI reads
     - Free. It is not tied to request order, not even within one bank, because a bank offers its
       lowest-numbered waiting slot first.
   * - Beats of different IDs interleaved on R
     - Accepted in any order. The beats of one ID come in burst order (beat 0, then beat 1).
   * - An error response on either beat of a line
     - Every request served by that fill returns with ``ret_XP_err`` high. The line is not made
       valid, so the next request to it misses and reads it again. ``fault_axi`` is set.
   * - A beat whose ID has no read waiting for data
     - The beat is dropped and ``fault_axi`` is set. Nothing else changes. A read waits for data
       from the edge that takes its AR to the edge that takes its second beat, and each beat is
       judged as of its handshake, also when it then waits in the R input register behind a
       staging read. A beat in the cycle right after the AR handshake is therefore taken, and a
       beat right behind the second beat of its ID is dropped.
   * - A lockstep mismatch
     - ``fault_lockstep`` is set, and the block does not stop by itself. The returns of the
       diverged pair can differ or stall until a flush or a core reset.

Register ring
-------------

A read or write packet is handled by the node whose hop count is 0 when the packet reaches it, and
the response replaces the packet in the same place on the ring. A write's response carries the
register's value before the write. Status bits from the core domain reach the registers within
three ``ring_clk`` cycles of changing. Unlisted bits and addresses read 0, and writes to them are
ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bit
     - Read
     - Write
   * - ``8'h00``
     - ID
     - 15:0
     - ``16'h7C11``, or ``16'h7C12`` in revision ``metal_fix``. Bits 3:0 are the revision code.
     - ignored
   * - ``8'h01``
     - MODE
     - 0
     - Current mode of the core (0 split, 1 lockstep)
     - Requested mode. Sends SET_SPLIT for 0, SET_LOCKSTEP for 1.
   * - ``8'h01``
     - MODE
     - 1
     - Last requested mode, kept by the ring domain and changed only by an accepted MODE write
     - ignored
   * - ``8'h02``
     - FLUSH
     - 0
     - Flush in progress
     - Any write sends FLUSH.
   * - ``8'h03``
     - FAULT
     - 0
     - Sticky lockstep fault
     - 1 sends CLEAR_LOCKSTEP, or CLEAR_BOTH with bit 1.
   * - ``8'h03``
     - FAULT
     - 1
     - Sticky AXI fault
     - 1 sends CLEAR_AXI, or CLEAR_BOTH with bit 0. A write with both bits 0 sends nothing.
   * - ``8'h04``
     - STATUS
     - 0
     - Command busy, from the accepted write until the core's acknowledge has been seen low again
     - ignored
   * - ``8'h04``
     - STATUS
     - 1
     - The last command write was refused because a command was busy. Cleared by the next
       accepted command write.
     - ignored
   * - ``8'h04``
     - STATUS
     - 2
     - A switch to lockstep was refused (SWITCH_REFUSED). Cleared by the next mode command.
     - ignored
   * - ``8'h04``
     - STATUS
     - 3
     - Flush in progress
     - ignored
   * - ``8'h04``
     - STATUS
     - 4
     - Current mode of the core
     - ignored
   * - ``8'h05``
     - SELFTEST
     - 2:0
     - Target of the last accepted INJECT (revisions ``selftest`` and ``metal_fix`` only)
     - Target of an INJECT: bit 0 the pair, bits 2:1 the group
   * - ``8'h05``
     - SELFTEST
     - 3
     - 0
     - 1 sends INJECT to the target in bits 2:0. A write with bit 3 clear is ignored.
   * - ``8'h05``
     - SELFTEST
     - 4
     - INJECTED: the lockstep fault was set by the last INJECT alone
     - ignored

A command write is a write to MODE or FLUSH, a write to FAULT with bit 0 or 1 set, or, in revisions
``selftest`` and ``metal_fix``, a write to SELFTEST with bit 3 set. The core acknowledges a
command as soon as it acts on it or, for a FLUSH, mode or INJECT command that reaches it while a
flush runs, as soon as it keeps it. STATUS bit 0 is therefore high for a few ring cycles and not
for the whole flush, which STATUS bit 3 shows. A write to FAULT with both bits 0 is not a command
and changes nothing.

In revisions ``selftest`` and ``metal_fix`` a SELFTEST command write is also refused, and STATUS
bit 1 set, while FAULT bit 0 reads 1. The base, the 1.0 GHz revision and the 1.05 GHz grade have
no SELFTEST register, and address ``8'h05`` reads 0 there. The specification's section Revision
selftest gives the targets, the cycles at which ``fault_lockstep`` and INJECTED rise, and what
happens when INJECT meets other events.

The table gives the ID and the lockstep features of each revision.

.. list-table::
   :header-rows: 1

   * - Revision
     - ID
     - SELFTEST
     - Clear held by DIVERGED
   * - base, 1.0 GHz, 1.05 GHz grade
     - ``16'h7C11``
     - no, address ``8'h05`` reads 0
     - no
   * - ``selftest``
     - ``16'h7C11``
     - yes
     - no
   * - ``metal_fix``
     - ``16'h7C12``
     - yes
     - yes

Where ID reads ``16'h7C11``, you can tell revision ``selftest`` by a probe. While MODE reads 0,
FAULT bit 0 reads 0 and STATUS bit 0 reads 0, write SELFTEST with 9 (INJECT to target 1), wait
until STATUS bit 0 reads 0 and read SELFTEST. Bits 2:0 read 1 only where SELFTEST exists. In split
mode the core acknowledges that INJECT and changes nothing. Where SELFTEST does not exist, the
write is ignored.

Clearing the lockstep fault
---------------------------

A clear (a FAULT write with bit 0 set) leaves FAULT bit 0 set if a mismatch is registered into the
sticky fault in the cycle in which the clear acts. In revision ``metal_fix`` a clear can also be
held by DIVERGED, a core register that no ring address reads. DIVERGED is set when, after a passed
self-test, a real difference clears INJECTED. A clear that acts while DIVERGED is set, or in the
cycle in which it is being set, leaves FAULT bit 0 and ``fault_lockstep`` set and clears DIVERGED,
and the next clear acts as usual. An INJECT that acts and a core reset also clear DIVERGED, and a
flush, a mode switch and a ring reset alone leave it as it is.

Clear the lockstep fault with this sequence in every revision.

1. Wait until STATUS bit 0 reads 0.
2. Write FAULT with 1 (CLEAR_LOCKSTEP), or with 3 (CLEAR_BOTH).
3. Wait until STATUS bit 0 reads 0. If STATUS bit 1 is set in that read, the clear was refused, so
   go back to step 1.
4. Read FAULT. If bit 0 is set, the cores have diverged.

The FAULT read of step 4 shows the fault as it stands after the clear, because the ring sees the
acknowledge of the clear fall more than two ring cycles after the fault took its new value. In
revision ``metal_fix``, FAULT bit 0 set in step 4 after a passed self-test also shows a divergence
of a single cycle that came between the pass and the clear. If you had already read FAULT bit 0
set with SELFTEST bit 4 clear before the clear, you see that same divergence once more after the
first clear, and the next clear acts as usual. The specification's section Revision metal_fix
gives the derivation and what each event does when it meets DIVERGED.

Resets
------

.. list-table:: What the ports show around each reset
   :header-rows: 1

   * - Port
     - While ``core_rst_n`` is low
     - After ``core_rst_n`` is released
     - While ``ring_rst_n`` is low
   * - ``req_XP_ready``
     - low from the fall of ``core_rst_n``
     - high from the third ``core_clk`` edge after the pin rises (the fourth if the
       synchronizer's first sample is late), one cycle after the synchronizer releases. A
       request presented earlier waits for ready.
     - unchanged
   * - ``ret_XP_valid``
     - low from the fall of ``core_rst_n``
     - low until a request returns
     - unchanged
   * - ``axi_arvalid``
     - low from the fall of ``core_rst_n``
     - low until a miss is sent
     - unchanged
   * - ``axi_rready``
     - low from the fall of ``core_rst_n``
     - as in normal operation
     - unchanged
   * - ``fault_lockstep``, ``fault_axi``
     - low from the first ``core_clk`` edge after the fall
     - low until a new fault
     - unchanged
   * - ``ring_out_valid``
     - unchanged
     - unchanged
     - low from the fall of ``ring_rst_n``, and packets that arrive are dropped
   * - ring register reads
     - core status reads its reset values (split, no flush, no faults, INJECTED 0) within three
       ring cycles
     - as in normal operation
     - no response. After release MODE bit 1, STATUS bits 0 and 1 and SELFTEST bits 2:0 are 0,
       except that STATUS bit 0 can read 1 until the core's acknowledge is seen low.

After ``ring_rst_n`` rises, the ring synchronizer releases at the second ``ring_clk`` edge (the
third if its first sample is late), and a packet in the cycle that follows is handled. A core reset
abandons the AXI reads in flight and loses every request inside the block. The L2 side of the AXI
link must be reset with ``core_rst_n``, since a beat that arrives after the release for an
abandoned read is dropped and sets ``fault_axi``. A command that is still raised by the ring when
the core leaves reset is executed again, so a SET_LOCKSTEP written just before a core reset can
switch the block to lockstep after it.

Fault pin timing
----------------

.. list-table::
   :header-rows: 1

   * - Event in cycle m
     - Pin
     - Effect
   * - The two bank return registers of a pair differ (the returns are on the ports in cycle m + 1)
     - ``fault_lockstep``
     - high from cycle m + 1, the cycle in which the mismatched returns are on the ports
   * - The port registers, lookup results or miss offers of a pair differ
     - ``fault_lockstep``
     - high from cycle m + 1 or m + 2 (for requests on the ports in cycle n, from n + 2 or n + 3)
   * - Handshake of a beat with ``axi_rresp`` other than OKAY
     - ``fault_axi``
     - high from cycle m + 1
   * - Handshake of a beat with no read waiting for data on its ID
     - ``fault_axi``
     - high from cycle m + 1 or m + 2
   * - A clear command acts in the core
     - the cleared pin
     - low from cycle m + 1, unless a new fault sets it in cycle m
   * - CLEAR_LOCKSTEP or CLEAR_BOTH acts in the core while DIVERGED is set or being set (revision
       ``metal_fix``)
     - ``fault_lockstep``
     - stays high. DIVERGED is cleared, and the next clear acts as in the row above.
   * - INJECT to a return target (6 or 7) acts in the core in lockstep mode (revisions ``selftest``
       and ``metal_fix``)
     - ``fault_lockstep``
     - high from cycle m + 2, if it was clear; INJECTED from m + 3
   * - INJECT to a port, lookup or miss target (0 to 5) acts in the core in lockstep mode
       (revisions ``selftest`` and ``metal_fix``)
     - ``fault_lockstep``
     - high from cycle m + 3, if it was clear; INJECTED from m + 4
   * - ``core_rst_n`` falls
     - both
     - low from the first ``core_clk`` edge after the fall
   * - ``ring_rst_n`` falls
     - both
     - unchanged
