Svishtov-TL1 specification
==========================

Function
--------

Svishtov-TL1 is the texture L1 cache of one shader-core pair. Four bank partitions
(``tl1_bank``, instances ``u_bank0`` to ``u_bank3``) each hold 16 KB as a four-way cache
of 64 sets with 64-byte lines. The top (``tl1_top``) holds the port registers, the miss
tracker, the AXI4 read master to L2, the fill staging memories and crossbar, the lockstep
comparators, the flush sequencer and the node of the chip's register ring.

Core A uses ports ``a0`` and ``a1``, which are wired to banks 0 and 1. Core B uses ports
``b0`` and ``b1``, wired to banks 2 and 3. Each bank is a separate cache over the whole
address space, so one line can be held in several banks at once. On hits every bank takes
one request and returns one 16-byte chunk a cycle.

The block runs in one of two modes, selected through the ring.

* In split mode the four banks hold independent lines (64 KB in all) and return up to four
  chunks a cycle.
* In lockstep mode both cores send identical request streams in the same cycles. Banks 2
  and 3 mirror banks 0 and 1 (32 KB of distinct lines), only banks 0 and 1 send misses,
  every fill is written to both banks of the pair in the same cycle, and the top compares
  the two banks of each pair every cycle.

The mode resets to split. The shared parameters (queue depth, widths, register addresses,
command numbers) are held in the package ``tl1_pkg``. Every memory, clock gate and
synchronizer sits behind a wrapper.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contains
     - Where
   * - ``tl1_sram_data``
     - ``fakeram_256x128`` data SRAM
     - four in each bank
   * - ``tl1_sram_tag``
     - ``fakeram7_64x28`` tag SRAM
     - four in each bank
   * - ``tl1_sram_stage``
     - ``fakeram7_64x256`` staging SRAM
     - two in the top
   * - ``tl1_clock_gate``
     - ASAP7 integrated clock gate, test enable on ``scan_en``
     - wide enabled registers
   * - ``tl1_sync``
     - two-flop synchronizer
     - every crossing between the clocks
   * - ``tl1_reset_sync``
     - reset synchronizer, asynchronous assertion
     - one per clock

The simulation models of the three macros in ``models/`` replace the word on a write and give
X on ``rd_out`` after a cycle in which the macro was not read (``ce_in`` low or ``we_in``
high), as the kit's model does. No stage may use an SRAM output later than the cycle after
its read.

Address mapping and way rotation
--------------------------------

A request carries a 36-bit chunk address ``A`` (the byte address is ``{A, 4'b0}``).

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - chunk ``c``
     - ``A[1:0]``
     - 16-byte chunk within the line
   * - set ``s``
     - ``A[7:2]``
     - 64 sets
   * - tag ``t``
     - ``A[35:8]``
     - 28 bits, the width of the tag SRAM
   * - line ``L``
     - ``A[35:2]``
     - 34 bits, equal to ``{t, s}``
   * - AXI address
     - ``{L, 6'b0}``
     - 40-bit byte address of the line

Tag SRAM ``w`` holds the tag of way ``w`` at address ``s``. The data is rotated across the
four data SRAMs so that one read gives the same chunk of all four ways. Data SRAM ``k`` holds,
at address ``{s, c}``, chunk ``c`` of way ``(k - c) mod 4``. The chunk of way ``w`` is
therefore found in SRAM ``(w + c) mod 4``. A fill writes a whole line in one cycle, with SRAM
``k`` written at ``{s, (k - w) mod 4}`` with chunk ``(k - w) mod 4`` of the line. The valid
bits (64 x 4), pending bits (64 x 4) and pseudo-LRU bits (64 x 3) are flops.

As an example, take ``A = 36'h1_2345_6789``. Then ``c = 1``, ``s = 6'h22``,
``t = 28'h123_4567``, ``L = 34'h0_48D1_59E2`` and the AXI address is ``40'h12_3456_7880``.
A lookup reads every data SRAM at ``{s, c} = 8'h89``, where SRAM 0 holds way 3, SRAM 1
way 0, SRAM 2 way 1 and SRAM 3 way 2. If the line hits in way 2, the chunk is taken from
SRAM 3. When that line was filled into way 2, SRAM 0 was written at ``8'h8A`` with chunk 2,
SRAM 1 at ``8'h8B`` with chunk 3, SRAM 2 at ``8'h88`` with chunk 0 and SRAM 3 at ``8'h89``
with chunk 1.

Bank pipeline
-------------

Edges are counted from e0, the edge at which the top's port register takes the request
(valid and ready both high in the cycle before it).

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Action
   * - e0
     - top
     - The port register captures ``{addr, id}``.
   * - e1
     - bank
     - The four tag SRAMs are read at ``s`` (straight from the port register when the bank
       is flowing) and the request enters stage S2.
   * - e2
     - bank
     - S2 compares the four tags with the valid and pending bits, updates the pseudo-LRU,
       allocates on a miss and registers its result into S3 and the lookup outputs. The
       data SRAMs are read at ``{s, c}``.
   * - e3
     - bank
     - S3 selects the hit way's chunk from SRAM ``(w + c) mod 4`` and loads it into the bank
       return register if the queue is empty, or else writes a queue entry. An allocation
       writes its tag into the tag SRAM at this edge.
   * - e4
     - top
     - The return port register and the lockstep return compare register are loaded.

A hit that is on its port in cycle n returns on its port in cycle n + 5 when its bank is
empty and nothing holds it. The limit is 6, so one stage is kept in reserve. The rotation
select is computed from registered values, so no tag compare is in series with the data
SRAM output.

S2 is held when any of the following holds. A held S2 commits nothing and is evaluated again
in the next cycle.

1. Its tag read is not fresh, because the tag SRAMs did not read its set in the previous
   cycle.
2. A fill writes the data SRAMs in this cycle (fill priority).
3. No fill slot is free.
4. All four ways of its set are pending.
5. S3 holds an allocation to the same set, whose tag write lands at the end of this cycle.

Every condition comes from flops, none from the tag SRAM output, so the hold is known early
in the cycle. Conditions 3 and 4 also hold a hit, which costs little and keeps the hold
early. While S2 is held the tag SRAMs read its set again. If they write a tag in that cycle
instead, S2 is not fresh in the next cycle and stays held. The data SRAMs are read only in a
cycle in which S2 advances and no fill writes. S3 never stalls, because the credit ready
guarantees it room in the queue.

Input skid and credit ready
---------------------------

The request in the port register enters S2 at e1 only when the tag SRAMs read its set in that
cycle, S2 is empty or advancing, and no older request waits in the bank's two-entry input
skid. Otherwise it goes into the skid. The tag SRAM address in each cycle is chosen in this
order of priority:

1. the tag write of S3,
2. the set of S2 while S2 is held,
3. the head of the skid,
4. the port register.

The bank's ``req_ready`` is registered and is high in cycle n + 1 exactly when two conditions
hold. First, the requests in the port register, skid, S2, S3 and queue must number at most
``QUEUE_DEPTH`` when every request that may have been accepted up to the end of cycle n is
counted (each cycle of high ready counts as one) together with one more at the end of cycle
n + 1. Second, the skid must be empty. The skid thus never holds more than two requests. The top drives
``req_XP_ready`` as the bank's ready, cleared while the flush sequencer holds the ports and
while the synchronized core reset is asserted.

In-order queue
--------------

Each bank returns its requests in the order it accepted them. The queue has ``QUEUE_DEPTH``
entries (20, set in the package from the synthesis counts below; 12 to 24 are allowed). An entry holds the request ID
(6 bits), the chunk (128 bits), an error bit, the state (PRESENT or WAITING), a fill slot
number (4 bits) and the chunk number (2 bits).

At e3, S3 loads a valid hit straight into the bank return register when the queue is empty.
Otherwise it writes a new entry at the tail, PRESENT with its chunk for a valid hit, or
WAITING on the slot for a miss or for a hit on a pending line. A fill for slot n sets every
entry that waits on slot n to PRESENT with its chunk of the line and the fill's error bit.
This includes the entry that S3 writes in the same cycle. The head leaves when it is PRESENT,
one entry a cycle, into the bank return register, which holds each return for exactly one
cycle.

Pointer range
~~~~~~~~~~~~~

``head`` and ``tail`` are five bits wide, so synthesis warns that the reads of the entries at
``head`` could pass entry 19. Neither pointer can reach 20 to 31. Reset and the clear of a
flush set both to 0, and each pointer steps by one and wraps to 0 at the last entry
(``QUEUE_DEPTH - 1``). ``make formal`` proves this bound on the queue module alone at the
depth of 20, from reset and from every later clear.

Fill slots and pseudo-LRU
-------------------------

The pseudo-LRU of a set is a tree of three bits. The root ``plru[0]`` names the side from which
the victim is taken (0 for ways 0 and 1, 1 for ways 2 and 3), ``plru[1]`` names the way within
ways 0 and 1 (0 for way 0), and ``plru[2]`` names the way within ways 2 and 3 (0 for way 2).
The bits reset to 0.

A touch of way ``w`` happens on a valid hit, on a hit on a pending line and on an allocation.
It sets the root to 1 if ``w`` is 0 or 1 and to 0 otherwise. For ``w`` of 0 or 1 it sets
``plru[1]`` to 1 if ``w`` is 0 and to 0 if ``w`` is 1. For ``w`` of 2 or 3 it sets ``plru[2]``
to 1 if ``w`` is 2 and to 0 if ``w`` is 3. The other bit of the lower level is kept.

The victim is chosen among the eligible ways, which are those whose pending bit is clear. The
side is the one the root names, or the other side if no way of that side is eligible. Within
the side the victim is the way that the side's bit names, or the other way if that one is not
eligible. With all four ways pending there is no victim and S2 is held. As an example, a set
fresh from reset picks way 0. After way 0 is touched it picks way 2, and after way 2 is then
touched it picks way 1 (or way 0 if way 1 is pending).

An allocation clears the victim's valid bit and sets its pending bit at e2, writes the new tag
into tag SRAM ``victim`` at ``s`` at e3, and takes the lowest-numbered free fill slot. Each bank
has 16 fill slots. A slot holds its state (FREE, TO_SEND or SENT), set, way and tag. It is
allocated as TO_SEND. The bank offers the lowest-numbered TO_SEND slot to the miss tracker
through a registered offer (``miss_valid``, ``miss_line``, ``miss_slot``), and the slot becomes
SENT when the tracker takes it (``miss_grant`` high while the slot is offered). The offer
register is loaded with the next candidate without the slot being taken, so a taken slot is
never offered again. A miss that the tracker cannot take yet waits as TO_SEND, so a full
tracker never holds the lookup.

The bank registers the fill bus at its pins (``fill_valid``, ``fill_slot``, ``fill_err``,
``fill_data``). In the next cycle, the fill cycle, it writes the whole line into the four data
SRAMs, frees the slot, clears the pending bit of the slot's set and way, serves the waiting
queue entries, and sets the valid bit only when the fill has no error. After a failed fill the
line's tag is in the tag SRAM but the way is not valid, so the next request to that line misses
and reads it again.

Miss tracker and grant
----------------------

The miss tracker has 16 entries. An entry holds the bank (2 bits), slot (4 bits), line address
(34 bits), its state, a flag for each beat taken and the line's error bit. The entry number is
the AXI ID, so an ID is in use by at most one read at a time. An entry is free, waiting to send
its read address, waiting for data, or staged, and it becomes free when its fill is driven to
the bank.

The tracker registers one grant a cycle at most. It goes round robin over the banks that offered
in the previous cycle, and only while an entry will still be free after the take of the current
cycle. The tracker takes an offer in a cycle in which that bank's grant and ``miss_valid`` are
both high, at most one a cycle. In lockstep mode only banks 0 and 1 are granted. The grant of
bank ``b`` is also driven to bank ``b + 2``, so the mirror marks its own slot SENT in the same
cycle, and the tracker takes the offer of bank ``b`` only. While the pair agrees, both offers name
the same line and slot. A mirror whose offer differs marks a slot SENT for which no read is made,
and its requests waiting on that slot never drain, which the flush allows for (section Mode-switch
flush).

AXI4 read master
----------------

The read master uses the AR and R channels only. Each read is a two-beat INCR burst of 32-byte
beats (``arlen = 1``, ``arsize = 5``, ``arburst = 2'b01``) with ``arid`` equal to the entry and
``araddr = {line, 6'b0}``. The read addresses go out in the order in which the entries were
allocated. ``axi_arvalid`` is registered and is held with its payload until ``axi_arready``.
``axi_rready`` is registered, and a beat is captured into the R input register at its handshake.

The second beat of an ID ends its burst, and ``axi_rlast`` is not used. Beats of different IDs
may interleave. A beat with ``axi_rresp`` other than OKAY marks its line failed and sets the
sticky AXI fault at its handshake edge. A beat whose ID has no entry waiting for data is dropped
and also sets the sticky AXI fault.

An entry waits for data from the edge that takes its AR to the edge that takes its second beat.
The tracker judges each beat in its first cycle in the R input register, whose state is still that
of the handshake cycle, and keeps the verdict, and whether the beat is the first or the second of
its ID, while a staging read holds the beat in the register. A beat taken in the cycle right after
its AR handshake is therefore taken, and a beat that meets no waiting entry at its handshake is
dropped even if its ID's AR is taken while the beat is held. Such a beat sets the sticky AXI fault
at the end of its first cycle in the register, so ``fault_axi`` is high from cycle m + 2 after a
handshake in cycle m. The beats of an entry are counted at their handshakes, so the entry and its
ID stay in use until both of its own beats have arrived.

Fill staging and crossbar
-------------------------

The two staging SRAMs are striped by beat. SRAM 0 holds beat 0 and SRAM 1 holds beat 1, both at
row ``{bank, slot}`` of the entry, so the 64 rows cover four banks of 16 slots. The line's error
bit stays in the tracker entry. A beat in the R input register is written into its staging SRAM
in the cycle after its handshake.

Once both beats of an entry are staged, the crossbar reads both SRAMs at that row in one cycle.
That read has priority over the R channel. ``axi_rready`` is low in the read cycle, and a beat
taken in the cycle before waits in the R input register. In the next cycle the crossbar loads
the fill register with the valid bit, bank, slot, error bit and the 512-bit line
(``fill_data = {beat 1, beat 0}``, with chunk ``c`` in ``fill_data[128*c +: 128]``). The fill
register drives one fill bus shared by all banks, with ``fill_valid`` raised to bank ``b`` only
in split mode and to banks ``b`` and ``b + 2`` in lockstep mode. The tracker entry is freed when
its fill is driven.

Lockstep compare
----------------

In lockstep mode the top compares pair P0 (banks 0 and 2) and pair P1 (banks 1 and 3) every
cycle. The comparators are idle in split mode.

.. list-table::
   :header-rows: 1

   * - Compared
     - Signals
     - Registered into the sticky bit
   * - port registers
     - ``{valid, addr, id}``
     - within one more register stage
   * - lookup results
     - ``{lookup_valid, lookup_hit, lookup_way}``
     - within one more register stage
   * - miss offers
     - ``{miss_valid, miss_line, miss_slot}``
     - within one more register stage
   * - bank return registers
     - ``{ret_valid, ret_id, ret_data, ret_err}``
     - at e4, directly

The valid bits are always compared, and the other fields only while valid is high, because an
idle register holds stale bits. The return compare is computed from the two bank return registers
and registered at e4, the edge
that loads the return port registers, straight into the sticky lockstep fault bit. The pin
``fault_lockstep`` is therefore high in the same cycle in which the mismatched returns are on the
return ports. The sticky lockstep and AXI fault bits are registers in the core domain that drive
``fault_lockstep`` and ``fault_axi`` directly. They are cleared only by a core reset or a clear
command from the ring. A mismatch in the cycle in which a clear command acts leaves the bit set.
In revision ``metal_fix`` DIVERGED can also hold a clear (section Revision metal_fix).

Mode-switch flush
-----------------

A FLUSH, SET_SPLIT or SET_LOCKSTEP command starts a flush. The flush sequencer runs these steps.

1. Hold. Ready is withheld on all four request ports.
2. Drain. The sequencer waits until every bank reports ``idle``, the tracker is empty and no
   fill is in flight. Every request accepted before the hold returns in this step.
3. Clear. ``flush_clear`` is pulsed for one cycle and returns every bank register to its reset
   value (valid, pending, pseudo-LRU, slot table, queue and its pointers, skid, S2, S3,
   credits, return register and fill input register), so the two banks of each pair start
   lockstep in the same state.
4. Switch and release. The mode is set as the command asks, and ready is released.

If the sticky lockstep fault is set when the flush starts or becomes set while it drains, the
pair's banks can no longer agree, and a mirror bank may hold a miss that is never granted. The
tracker then stops taking misses, the drain waits only until the tracker is empty and no fill is
in flight, and the clear discards every request still inside the banks. Those requests are never
returned. This also applies to a FLUSH in split mode while the lockstep fault is still set from
earlier.

A clear command can remove the fault while a mirror bank still holds requests that no fill will
serve (section Miss tracker and grant). The compare therefore also keeps a note, ``offer_mismatch``,
set in any lockstep cycle in which the miss offers of a pair differ, and cleared only by
``flush_clear`` and a core reset. A flush that starts with the note set, or sees it set while it
drains, drains as after a lockstep fault, whether or not the fault was cleared since. A flush
whose banks still agree keeps the normal drain, in which every accepted request returns, also after
a cleared fault (a passed self-test, or a return difference that left the banks in step). The
injection of revisions ``selftest`` and ``metal_fix`` never sets the note, because it changes only
the compare's own copy of the mirror's valid bit.

A switch to split is always made. A switch to lockstep is refused when any of the four
``req_XP_valid`` pins is high in the cycle in which ``flush_clear`` is pulsed. The pins are
sampled into a register at the end of that cycle, and the mode changes at the end of the next one,
when ready is released. A request waiting on one core alone would otherwise be taken by one bank
of a pair only. On a refusal the mode stays split and the sticky status bit SWITCH_REFUSED is set,
which the next mode command clears. The flush itself is completed in either case.

A FLUSH or mode command that reaches the core while a flush runs is kept, and one more flush
follows the current one. Several such commands give a single further flush, which takes the mode
of the last mode command among them.

Ring node
---------

The ring node runs on ``ring_clk`` and passes one 32-bit packet a ring cycle with one ring cycle
of latency (``ring_out_valid`` follows ``ring_in_valid``). The packet fields are as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - ``[31:30]``
     - kind
     - 00 idle, 01 read, 10 write, 11 response
   * - ``[29:24]``
     - hop count
     - number of nodes still to pass
   * - ``[23:16]``
     - register address
     - see the register map
   * - ``[15:0]``
     - data
     - write data, or read data in a response

A read or write with a hop count other than 0 is forwarded with the hop count less one. A read or
write with a hop count of 0 is handled by this node and leaves as the response
``{2'b11, 6'd0, addr, value}``, where ``value`` is the register's read value before any effect of
the write. Idle and response packets are forwarded unchanged. Since a node is chosen by its
position on the ring, every instance of the block is identical.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``8'h00``
     - ID
     - read only
     - ``16'h7C11``, or ``16'h7C12`` in revision ``metal_fix`` (section Revision metal_fix)
   * - ``8'h01``
     - MODE
     - read and write
     - requested and current mode
   * - ``8'h02``
     - FLUSH
     - write, read
     - flush command, flush in progress
   * - ``8'h03``
     - FAULT
     - read and write
     - sticky faults and their clear commands
   * - ``8'h04``
     - STATUS
     - read only
     - command handshake and core status
   * - others
     - none
     - none
     - read 0, writes ignored

The bits of each register are given in the interface specification, section Register ring.

Command and status crossings
----------------------------

Commands cross from the ring domain to the core domain as a one-hot vector of six requests
(SET_SPLIT, SET_LOCKSTEP, FLUSH, CLEAR_LOCKSTEP, CLEAR_AXI, CLEAR_BOTH) with one bit high per
transfer. Each bit has its own two-flop synchronizer. The transfer is a four-phase handshake.

1. The ring raises the command's bit.
2. The core acts once on the rising edge of the synchronized bit and raises its acknowledge.
3. The ring drops the bit when it sees the synchronized acknowledge.
4. The core drops the acknowledge when the synchronized vector is all zero.

The ring takes a new command only when the synchronized acknowledge is low and no bit is raised.
A command write that arrives while the handshake is busy is refused. Status levels (current mode,
flush in progress, SWITCH_REFUSED, the two sticky faults and the acknowledge) cross from core to
ring through two-flop synchronizers.

A reset of either side during a transfer either completes the command or drops it, and never
turns it into another command. After a core reset alone, a command that is still raised is
executed again, which is safe because every command is idempotent.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted asynchronously and released
through its own reset synchronizer (``tl1_reset_sync``, two flops). The reset synchronizers are
the only flops with an asynchronous reset. Every other register takes a synchronous reset from
the synchronized reset of its domain, and the banks take the synchronized core reset from the
top.

A core reset alone clears the whole core domain, the banks included. Afterwards the mode is split,
both faults are clear and the cache is empty. Requests that were inside the block are lost, and
reads outstanding on AXI are abandoned, so the L2 side of the AXI link must be reset with
``core_rst_n``. The ring domain keeps its registers, and its reads of core status show the reset
values after the synchronizers.

A ring reset alone clears the ring node and the ring side of the crossings only. The core keeps
its mode, its faults and its contents, and traffic on the request, return and AXI ports goes on.

Each reset must stay low for at least 4 cycles of its clock (``core_rst_n`` 4 ``core_clk`` cycles,
``ring_rst_n`` 4 ``ring_clk`` cycles) with both clocks running. The synchronized reset stays
asserted for two further edges after the pin rises, so every synchronous register sees several
reset edges. Both resets together follow the same two minimums.

The synchronized reset also gates the outputs that can start a transfer, so that no port accepts
a transfer on an edge at which its logic is being reset. ``req_XP_ready``, ``ret_XP_valid``,
``axi_arvalid`` and ``axi_rready`` are cleared as soon as ``core_rst_n`` falls, and
``ring_out_valid`` as soon as ``ring_rst_n`` falls. The synchronizer releases at the second clock
edge after the pin rises (the third if its first sample is late). A request may be presented from
the first ``core_clk`` cycle after the release, and ready rises one cycle later, once the banks'
credit registers have loaded. The first ring packet is handled in the first ``ring_clk`` cycle
after the release.

Clocking
--------

``core_clk`` runs at 960 MHz (1041.666 ps) in the base revision and at 1.0 GHz (1000 ps) after the
timing ECO. ``ring_clk`` runs at 100 MHz (10 ns) and is asynchronous to ``core_clk``. Every path
between the two clocks goes through a two-flop synchronizer and is bounded in delay.

Setup uncertainty is 3 % of the period (31.25 ps at 960 MHz, 30 ps at 1.0 GHz, 300 ps on
``ring_clk``) and hold uncertainty is 8 ps. Cells and nets carry 5 % early and late derates. The
SRAMs have only a typical view, so they carry 10 %.

``core_clk`` enters at the centre of the north edge. Its trunk runs down the central channel into
the south strip, which feeds the strip's registers and each partition's clock pin. Delay buffers
ahead of each partition's clock pin bring the partition's registers, at the mean latency that its
timing view gives, to between 8 ps and one buffer before the strip's mean arrival, because the
partitions' scan outputs need that lead at 1.05 GHz. The SRAM clock pins hang on the register tree,
with no separate macro tree. A bank's SRAMs are fed from the nearest inner net above the register
leaves, and each staging SRAM from the inner net whose arrival is nearest the mean arrival of its
write registers, so that hold on its write data needs few buffers. The port skew check judges the
registers behind each port group (each request port, each return port and the AXI ports) against
the group's own mean arrival. After the tree is built, the clock tree stage upsizes the buffers
above a group's latest top register, one size at a time from the buffer above its leaf, until every
top register of the group arrives within 20 ps of their mean at the slow corner. The remaining
10 ps of the 30 ps limit is left for the routed wires. Clock gates gate the queue entries and the
other wide enabled registers.

Floorplan
---------

The four partitions sit in one row along the north edge of the top in the order bank 0, bank 2,
bank 1, bank 3, so that each mirrored pair is adjacent and its comparator and broadcast fill stay
short. Banks 2 and 3 are placed mirrored about the Y axis (MY), so the request and return pins of
each pair meet at the pair's shared boundary, directly above the pair's interleaved port group.
The channels between partitions are 10 um wide (12 um at most).

The top's own logic lies in a strip along the south edge. The port registers and comparators of
each pair lie under that pair. The miss tracker, AXI master, staging SRAMs and crossbar lie at the
centre, under the boundary between bank 2 and bank 1. The strip also carries the crossing of each
pair's returns that the interleaved pin order causes and the fill buses from the centre to each
pair, so its congestion map is read first.

Inside a bank, the four data SRAMs stand in the north part with their pin edges (all pins on one
side, M4) facing the logic between them. The tag SRAMs sit near the south edge beside the request
pins, and the queue and rotation logic lie between the data SRAMs and the south pins. Every bank
signal pin is on the south edge, with the request and return pins toward the east end so that the
pins of mirrored neighbours meet at the pair boundary.

The first outline follows from the size estimates. Utilization counts standard cells and macros
over the core area and is 52 % in a partition.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Result
   * - bank cells
     - 21,000 cells of about 0.15 um2
     - 3,150 um2
   * - bank macros
     - 4 x 16.72 x 84.0 um plus 4 x 14.63 x 6.0 um
     - 5,969 um2
   * - hold buffers
     - on the 696 SRAM input pins
     - about 100 um2
   * - bank core
     - 9,220 um2 at 52 %
     - 17,730 um2
   * - bank outline
     - 17,730 um2 with width = height / 2 + 21.5 um, which makes the top 2:1
     - 105.5 x 168 um
   * - top width
     - 4 x 105.5 + 3 x 10 um channels + 2 x 5 um margins
     - 462 um
   * - top height
     - 5 um margin + 168 um banks + 58 um south strip
     - 231 um
   * - south strip
     - holds the 46.8 um tall staging SRAMs (33.25 x 46.8 um each)
     - 58 um

The outline is re-derived from the counted netlist, with its hold and clock buffers, once the
partition and the top have been synthesized. The queue depth moves the bank's size most and is set
at the first synthesis to bring the partition nearest 21,000 cells.

**Counted sizes.** The bank was synthesized with the project's synthesis script at four queue
depths, with the SS libraries of three Vt flavours and every register kept. Synthesis counts the
SRAMs among its cells and their Liberty area among its area (5,804.8 um2 for the bank's eight SRAMs,
3,034.8 um2 for the top's two), so the table gives both totals and the standard cells alone. A depth
of 20 brings the bank nearest 21,000 standard cells, so the package sets 20.

.. list-table::
   :header-rows: 1

   * - Level
     - ``QUEUE_DEPTH``
     - Instances, SRAMs included
     - Standard cells
     - Registers
     - Area, SRAMs included (um2)
     - Standard-cell area (um2)
   * - bank
     - 12
     - 16,441
     - 16,433
     - 3,929
     - 8,395
     - 2,590
   * - bank
     - 16
     - 19,096
     - 19,088
     - 4,502
     - 8,811
     - 3,006
   * - bank
     - 20
     - 20,879
     - 20,871
     - 5,076
     - 9,179
     - 3,374
   * - bank
     - 24
     - 24,369
     - 24,361
     - 5,648
     - 9,609
     - 3,804
   * - top, banks as black boxes
     - any
     - 9,159
     - 9,153
     - 2,468
     - 4,327
     - 1,292

The top's instances also count its four bank partitions, which add no area here. Placement,
scan, the clock tree and repair add to the standard-cell area: the routed bank of the base
revision has 4,200.7 um2 of standard cells, 24 % over its synthesized 3,374 um2, and the SRAMs
lie outside that figure, as they do in the sign-off's ``cell_area_um2``.

The top's own logic comes to about 9,200 cells against the estimate of 15,000, because its
wide data (return, fill and R registers) is held in flops with little logic around them. The
figures come from runs of the project's synthesis script at the commit that set the depth,
on copies of the package with each depth. The outlines that the flow derives from them are listed
with the placement runs in ``runs/``.

The south edge carries 1,044 signal pins (176 request, 544 return, 59 AXI read address and 265 AXI
read data pins) over 462 um, one pin per 0.44 um. A bank has about 760 signal pins on its 105.5 um
south edge, one per 0.14 um, which is about one pin in three tracks of M5 (48 nm pitch).

Power grid
----------

Each partition has its own grid, with M6 straps as its supply pins and M5 straps over the M4 supply
pins of its SRAMs. The top's grid ends on M7 and joins the partitions' M6 pins. Partitions route
signals on M1 to M6, and the top on M1 to M7, which is its only layer over the partitions.

The static IR drop limit of 3 % of the supply is shared between the levels, because their drops
add. A partition may drop 1.0 % and the top 2.0 %. IR analysis uses these SRAM figures at 1.0 GHz.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power
     - Count
     - Total
   * - ``fakeram_256x128``
     - 6 mW
     - 4 a bank
     - 24 mW a bank
   * - ``fakeram7_64x28``
     - 1 mW
     - 4 a bank
     - 4 mW a bank
   * - ``fakeram7_64x256``
     - 8 mW
     - 2 in the top
     - 16 mW

Scan
----

Scan uses the ASAP7 SDFH scan flops. Their only output is QN, so every chain inverts at each flop,
and a pattern comes out of a chain inverted when the chain length is odd. There are 24 chains, each
of at most about 1,200 flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
   * - ``scan_in[5*b + k]``, ``scan_out[5*b + k]`` (b = 0 to 3, k = 0 to 4)
     - ``core_clk``
     - chain k of bank b, ports on the partition
   * - 20, 21, 22
     - ``core_clk``
     - the top's core-domain flops
   * - 23
     - ``ring_clk``
     - the ring-domain flops

The flops are swapped for scan flops after the floorplan and stitched by location after the first
global placement. The asynchronous-reset flops of the reset synchronizers are not scanned, and no
chain ends on the first stage of a synchronizer. Clock gates take ``scan_en`` as test enable. In test
mode (``test_mode`` high) each reset synchronizer's output follows its reset pin, so the tester
controls the resets. Shift runs every clock at 100 MHz with ``scan_en`` and ``test_mode`` high. In
functional mode both are held low.

Timing and Vt plan
------------------

Setup is signed off at SS, 0.63 V, 100 C, and hold at SS and FF, with extracted parasitics and the
derates of the clocking section. The two timed modes are func (split and lockstep together, since
the mode is a register) and shift. The port budgets are listed in the interface specification,
section Ports.

Raising the clock from 960 MHz to 1.0 GHz takes 41.7 ps of period and gives back 1.25 ps of
uncertainty, so every path loses about 40 ps. The tightest paths are expected from the data SRAM
read through the rotation into the return register or a queue entry. The kit's typical view gives
the data SRAM a clock-to-output of 218 ps, or about 240 ps with the 10 % derate. At 1.0 GHz this
leaves about 730 ps for the rotation, the wire and the setup of the return register (an estimate
that rests on the typical-only SRAM view).

SLVT cells may make up at most 32 % of the cells of each level, and LVT is free. The cap holds after
every ECO round. The ECO rounds may only resize, swap Vt, add buffers and move cells, with RTL,
macro placement, pins, power grid and clock tree frozen. All rounds together may touch at most 4 %
of the instances of any partition or of the top. The count is made after every round by comparing
the round's database with the base database, so the SLVT share can rise by at most 4 points over
all rounds together. The base revision is therefore signed off at 960 MHz while its flow repairs
setup with a margin toward 1.0 GHz, and its SLVT share may reach about 28 %. From the first
placement on, the flow reports the slack at 1.0 GHz beside the slack at 960 MHz. Each ECO round is
proved equivalent to the base and signed off with the same limits.

**ECO as built.** The 1.0 GHz revision took one round at each level. Each round is a script in
``eco/`` that make runs on the routed base layout and saves as a layout of its own, and a later
round would start from it. A round reads the functional constraints with ``core_period`` at the
revision's period, which make takes from the revision's sign-off configuration, and times the level
on the router's extraction before and after its changes.

The bank's round changes nothing. The base flow repaired setup against 1.0 GHz, so the routed
bank meets it with 60 ps to spare, and hold is the base's. The top's round changes nothing either.
The top meets 1.0 GHz by 24.6 ps in the router's extraction and by 23.7 ps in flat timing across
the levels, which counts the port budgets from the mean clock arrival over the banks' registers as
well, and hold by 6.4 ps. A repair to a 40 ps setup margin changed no cell on an earlier layout but
took the wires off 162 nets, and routing them again rewired clock nets above the leaves, which a
round may not do, so the round keeps the routed base as the revision's layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Touched
     - Share of the 4 %
     - SLVT share
     - Setup at 1.0 GHz
     - Hold at FF
   * - bank
     - 26,180
     - 0
     - 0 of 1,047
     - 0.24 %
     - +60.1 ps
     - +7.1 ps
   * - top
     - 17,556
     - 0
     - 0 of 702
     - 8.07 %
     - +24.6 ps
     - +6.4 ps

The slack figures in the table are the router's, at SS for setup and FF for hold. The touch count
compares the base's and the last round's databases (``make touch-count``), and leaves out taps and
fillers. The RTL, macro places, pins, power grid and clock tree are those of the base, which the
touch count's own comparison shows at both levels. The layouts of both levels equal the base's byte
for byte, and the frozen check refuses to compare a layout with itself, so it compares the logic,
ports and clock tree of the base's routed netlist, and the touch count holds the pins, outline,
macros and grid. Every round is proved equal to the base's routed netlist, register by register,
and at the top with the partitions' netlists included.

**The 1.05 GHz grade.** The grade runs ``core_clk`` at 952.38 ps with the same limits, and is built by one more
round at each level on the 1.0 GHz revision's final layout. Its rounds obey the rules above, and the 4 % counts
the rounds of both revisions together, compared with the routed base after every round. The bank keeps +13.9 ps
at 952.38 ps and its round changes nothing. The top starts at +2.2 ps alone. On the 1.0 GHz layout of run
mend-top-10, flat timing gave +0.7 ps on ``axi_rdata`` into ``u_axi_read.beat_data`` where the top with the banks'
views gave +5.3 ps, so the top's round adds to every input budget a second one 6 ps later, so that the repair sees the paths as flat timing does, and
repairs setup to a margin of 10 ps with sizes and Vt swaps only, then hold where an endpoint lies under its margin.
It holds every cell that drives a clock net in place and untouched, and its routing stops on a changed clock net
that feeds another clock buffer. Buffers are left out, because in a trial their routing rewired clock nets above
the leaves.

.. list-table::
   :header-rows: 1

   * - Level
     - Touched since the base, of the 4 %
     - SLVT share
     - Setup at 1.05 GHz, before and after
     - Setup with the flat input budgets, after
     - Hold at FF, before and after
   * - bank
     - 0 of 1,047
     - 0.24 %
     - +13.9 ps, unchanged
     - (no input budget changed)
     - +7.1 ps, unchanged
   * - top
     - 4 of 702 (2 Vt-swapped, 2 resized; 1 of them also moved)
     - 8.08 %
     - +2.2 ps to +10.7 ps
     - +10.7 ps
     - +6.4 ps, unchanged

The figures in this table are the router's, at SS for setup and FF for hold. The top's worst endpoint after the
round is ``scan_out[16]``, the output of scan chain 1 of bank 3, whose port buffer sits in the channel between
banks 1 and 3, 81 um from both the bank's pin and the port, because the top has no rows above the partitions. The
round's routing changed no clock wire. The sign-off figures of the grade are in the README
and in the run records.

RTL freeze
----------

The RTL is frozen at commit a3149f2, which set the queue depth to 20. The first full pass took
both levels from that RTL through scan, clock trees, routing and GDS to a whole sign-off run, and
none of its reports called for another RTL change. Any later change to ``rtl/`` needs a reason
from a sign-off report, a review finding or a failing test, and is listed in this section with
that reason. The 1.0 GHz revision and the 1.05 GHz grade leave the RTL as it is. Revision
``selftest`` changes it only by a patch that make applies to a copy (section Revision selftest),
and revision ``metal_fix`` by one more patch applied after it (section Revision metal_fix).

Two changes to the top's RTL followed, each for a testbench case that failed on the frozen RTL. The
three speed revisions and revisions ``selftest`` and ``metal_fix`` are built again from the changed
RTL, to which the patches of revisions ``selftest`` and ``metal_fix`` apply.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Failing case
     - Testbench case (run)
   * - The miss tracker judges each R beat as of its handshake (section AXI4 read master).
     - A beat on an ID whose AR waited was held in the R input register by two staging reads while
       the AR was taken. It was then taken as the read's first beat, the line returned another
       read's data with no error, and ``fault_axi`` rose nine cycles later.
     - stray beat while its read address waits (axi_error)
   * - The compare keeps the ``offer_mismatch`` note, and the flush drains as after a lockstep
       fault while it is set (section Mode-switch flush).
     - A request that one core alone sent left the mirror bank with a slot that no fill names. After
       the fault was cleared, a FLUSH or a switch to split held the request ports low until a core
       reset.
     - flush after a cleared divergence (flush)

Revision selftest
-----------------

Revision ``selftest`` adds a self-test of the lockstep alarm path and groups of spare cells to the
1.05 GHz grade's routed top. A latent fault in the alarm path (a valid difference stuck at 0, a
broken group or pair OR, a sticky bit that never sets) would stay hidden until the divergence that
it should catch. With the self-test, the safety controller plants a difference in one compared
group of one pair and watches ``fault_lockstep`` rise. The banks, the frozen RTL and the released
revisions are unchanged. The RTL and testbench changes are patches that make applies to a copy of
the sources, and the layout change is a functional ECO on the grade's routed database.

The grade's routing fills the band between each staging SRAM and the partitions, where the fill
buses leave the SRAMs' pin edges. The netlist update's new cells are therefore kept out of the
corners beside both pin edges while they are legalized, and the update's new loads of an input
port are moved behind the port's buffer.

Register and command
~~~~~~~~~~~~~~~~~~~~

SELFTEST is ring address ``8'h05``. Bits [2:0] of a write name the target: bit 0 the pair (0 for
banks 0 and 2, 1 for banks 1 and 3) and bits [2:1] the compared group.

.. list-table::
   :header-rows: 1

   * - Target
     - Group
     - Pair
     - Valid bit inverted on the comparator's branch
   * - 0, 1
     - 0, port registers
     - 0, 1
     - ``req_valid`` of bank 2, bank 3
   * - 2, 3
     - 1, lookup results
     - 0, 1
     - ``lookup_valid`` of bank 2, bank 3
   * - 4, 5
     - 2, miss offers
     - 0, 1
     - ``miss_valid`` of bank 2, bank 3
   * - 6, 7
     - 3, bank return registers
     - 0, 1
     - ``ret_valid`` of bank 2, bank 3

A write with bit 3 set is a command write and sends INJECT for the target in bits [2:0]. It is
refused, and STATUS bit 1 is set, while the handshake is busy or while the ring's synchronized
copy of the sticky lockstep fault (FAULT bit 0) is high, so that a self-test always starts from a
clear fault. A refused write sends nothing and leaves the stored target as it was. A write with
bit 3 clear is not a command and changes nothing. A read returns the target of the last accepted
INJECT in bits [2:0], 0 in bit 3, and the core status level INJECTED in bit 4.

INJECT adds eight one-hot command bits to the command crossing, one a target, so the vector is 14
bits wide. Each bit has its own two-flop synchronizer and uses the existing four-phase handshake,
so no multi-bit value crosses, and the rules of the command crossing hold unchanged. INJECTED
crosses back to the ring through a two-flop synchronizer like the other status levels.

Core action
~~~~~~~~~~~

When INJECT acts in lockstep mode, the core clears INJECTED and loads a one-hot injection marker
register beside the comparators. In the next cycle, the injection cycle, the marker inverts the
named valid bit of the mirror bank (bank 2 or 3) on the comparator's input only. Valid bits are
compared in every lockstep cycle, so the injected difference exists with or without traffic. It
passes through that group's valid term, its group and pair OR and the sticky bit exactly as a real
difference would. Returned data, the banks and every port but ``fault_lockstep`` are unchanged.

An INJECT that reaches the core while a flush runs (FLUSH bit 0 high) is kept as a flag and a
target, and acts in the cycle after the flush ends, if the block is then in lockstep mode. At most
one INJECT is kept, and a later one during the same flush replaces it. In split mode the core
acknowledges INJECT and changes nothing, INJECTED included. After a core reset alone, an INJECT
that the ring still raises runs again, finds the block in split mode and changes nothing, so the
safety controller repeats a self-test that met a core reset.

Flag and INJECTED schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles are counted from the core cycle m in which INJECT acts. The marker is high in cycle m + 1,
the injection cycle. A command acts in the ``core_clk`` cycle that begins at the second
``core_clk`` edge after the ``ring_clk`` edge at which the ring raises it (the third when the first
synchronizer stage samples late).

.. list-table::
   :header-rows: 1

   * - Group
     - ``fault_lockstep`` high from
     - INJECTED high in the core from
   * - 0, 1, 2 (port registers, lookup results, miss offers)
     - m + 3
     - m + 4
   * - 3 (bank return registers)
     - m + 2
     - m + 3

The return group's difference is registered straight into the sticky bit at the edge that ends
the injection cycle, as a real return difference is. The other groups pass the one extra register
stage of the control compares first. Both flags stay high until a clear command, and INJECTED can
fall earlier under the rules below.

Injected or real
~~~~~~~~~~~~~~~~

Each group and pair's difference is also registered in a difference flop fed straight from the OR
tree of that group and pair, with no gate between, and the marker is delayed by one cycle to line
up with it. In cycle m + 2 the difference flops hold the differences of the injection cycle. The
core sets INJECTED when the injected group and pair's difference set the sticky fault from clear
and nothing else did, that is, at the end of cycle m + 2 for a return target and of cycle m + 3
for the other targets, when all of the following hold.

- In cycle m + 2 the difference flop of the marked target is set, and no other difference flop is
  set while the block is in lockstep mode.
- For a return target, the sticky fault was clear in the injection cycle and no control compare
  was registered into it then. For the other targets, the sticky fault is still clear in cycle
  m + 2.
- For the other targets, no difference flop is set in cycle m + 3.

INJECTED is cleared, with priority over setting it, by a set difference flop of any other group or
pair and by any set difference flop in a later cycle without a marker, both while the block is in
lockstep mode, by an INJECT that acts, by CLEAR_LOCKSTEP or CLEAR_BOTH, and by a core reset.

A real difference in the injected group and pair in the injection cycle itself cannot be told
apart from the injection. A payload difference (both valid bits high, other data) is read as
injected. A valid difference is cancelled by the inversion where the mirror bank is the valid one,
or where the mirror's idle register holds the same payload. Otherwise it is read as injected too,
because the payload is compared while the valid of bank 0 or 1 is high. A divergence that lasts is
caught by the compares that follow. They set the fault where the difference was cancelled, and
otherwise clear INJECTED in a later cycle and, in revision ``metal_fix``, set DIVERGED. A real
difference of that one cycle only is lost in the self-test's result, and a cancelled one makes the
self-test read as failed.

The flush sequencer takes the lockstep fault as a divergence only while INJECTED is low, so a
flush after a passing self-test drains and returns every request as on a healthy block. Between
the rise of ``fault_lockstep`` and the rise of INJECTED (one cycle) no flush can start, because
the INJECT's handshake is still busy.

INJECT meeting other events
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - INJECT meets
     - Outcome
   * - A flush (FLUSH, or a flush already running)
     - INJECT is kept and acts in the cycle after the flush ends, if the block is in lockstep mode
       then. The flush drains normally.
   * - A mode switch (SET_SPLIT or SET_LOCKSTEP)
     - The switch is a flush, so INJECT waits for it. After a switch to split, INJECT is dropped
       with no effect. After a switch to lockstep, it acts.
   * - A clear (CLEAR_LOCKSTEP or CLEAR_BOTH) after the flag has risen
     - The fault and INJECTED are cleared together in the cycle after the clear acts. A clear and
       an INJECT never act in the same cycle, because they share one handshake.
   * - A real difference on the same target in the injection cycle
     - A payload difference, and a valid difference in which bank 0 or 1 is the valid one and the
       mirror's idle register holds another payload, are read as injected: the fault rises and
       INJECTED is set. A divergence that lasts clears INJECTED in a later cycle and, in revision
       ``metal_fix``, sets DIVERGED. A valid difference in which the mirror bank is the valid one,
       or in which the mirror's idle register holds the same payload, cancels the injection, so the
       fault rises only if the divergence shows again later, which leaves INJECTED low.
   * - A real difference on another target or group in the same cycle
     - The fault rises and INJECTED stays low.
   * - A real difference in a later cycle
     - The fault stays set and INJECTED is cleared.
   * - The lockstep fault already set
     - The ring refuses the write (STATUS bit 1) while its copy of FAULT bit 0 is high. An INJECT
       sent in the three ring cycles before the copy rises acts with the fault already set, and
       INJECTED stays low.
   * - A refused write
     - Nothing is sent, the stored target stays, STATUS bit 1 is set until the next accepted
       command write.
   * - A core reset alone
     - The fault, INJECTED, the marker and a kept INJECT are cleared, and the block is in split
       mode. An INJECT still raised by the ring runs again and changes nothing.
   * - A ring reset alone
     - The stored target reads 0, and a raised INJECT is completed or dropped by the crossing's
       rules. The core keeps the fault and INJECTED, and the ring reads them again after the
       reset.
   * - Both resets
     - Everything is cleared. The block is in split mode with no fault.

Coverage
~~~~~~~~

A self-test of all eight targets detects a fault of the alarm path below that stops a difference
from reaching the pin. A fault that raises the flag without a difference (a stuck-at-1) shows as a
lockstep fault that cannot be cleared, and is found by the clear that follows every self-test.

.. list-table::
   :header-rows: 1

   * - Stuck-at fault
     - Detected by the self-test
   * - Valid difference term of a group and pair, stuck at 0
     - yes, by that target
   * - Group OR and pair OR after the valid terms, stuck at 0
     - yes
   * - Extra register stage of the control compares, stuck at 0
     - yes, by targets 0 to 5
   * - Lockstep gate of the compares, stuck at 0
     - yes
   * - Sticky bit and ``fault_lockstep`` pin, stuck at 0
     - yes
   * - Command crossing, marker and INJECTED logic
     - yes, as a missing flag or a wrong INJECTED
   * - Payload difference bits (address, ID, hit, way, line, slot, data, error) and their OR trees
     - no
   * - Valid bit of bank 0 or 1 before the comparator's branch
     - no (the injection acts on the mirror's valid only)

The payload terms are outside the self-test because an injection on a payload bit would add a
gate to the return data compare, the top's tightest path. The safety analysis covers them by
another means.

Spare cells
~~~~~~~~~~~

Spare cells let a later fix of the top be made in the metal layers alone. A fix should find a
spare within about 30 um of any cell of the top, so that the spare adds only a few picoseconds of
wire to the path that it joins, and the groups therefore stand at a pitch of 60 um in the top's
standard-cell area. That area is the south strip, 468.3 by 50.4 um (23,592 um2, of which the
staging SRAMs take 3,637 um2 and the top's cells 2,034 um2), and the three channels between the
partitions, each 6.0 by 178.3 um between the partitions' halos. The pitch gives seven groups
along the strip, one of them in the gap between the staging SRAMs, and three up each channel, 16
in all.

.. list-table::
   :header-rows: 1

   * - Cells of one group
     - Count
     - For
   * - ``INVx2``, ``BUFx4``
     - 2, 1
     - inversion and drive
   * - ``NAND2xp5``, ``NOR2xp33``, ``AND2x2``, ``OR2x2``
     - 2, 2, 1, 1
     - enables and reductions
   * - ``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``
     - 1 each
     - compares and selects
   * - ``SDFHx1``
     - 1
     - a register, as a scan flop
   * - ``TIELOx1``
     - 1
     - holds the group's inputs low

.. figure:: selftest_layout.png

   The revision's top: partitions and staging SRAMs in grey, the grade's cells in dark grey, the
   492 new cells (blue) and the 16 spare groups (red) drawn as 2.4 um markers. The picture is
   made by ``make tl1_top-selftest-picture`` from the final layout of run mend-selftest-6.

The 224 cells take about 21 um2, 0.1 % of the free area. Their names begin with ``spare_``, their
outputs are open, and the gates and tie cells are dont-touch. The flops are not, because a
dont-touch flop stops the clock tree builder, and their clock pins are tied low, so they are no
clock sinks and stand on no scan chain. The hand-off lists every spare with its cell, place and
group. The banks have no spare cells, so a fix inside a bank needs all layers.

ECO rules
~~~~~~~~~

The change keeps the ports, pins, pin order, outline, macros, power grid and the clock tree above
the leaves. New flops hang on existing leaf nets of their clock. The new logic and its timing
repair touch at most 2 % of the top's instances (351 of 17,556) beyond the grade, spare cells
counted apart, and the top stays within 4 % (702) since the base with the timing rounds included.
The SLVT cap, the port clock check, flat timing, the IR share and the equivalence of the final
netlist to the synthesis of the patched RTL hold as for the speed revisions.

Revision metal_fix
------------------

Revision ``metal_fix`` is a metal-only stepping of revision ``selftest``. It keeps a real
divergence visible when it comes between a passed self-test target and the clear that ends the
test, and its ID register reads a new revision code. Everything else is as the section Revision
selftest gives it. The RTL change is a patch that make applies to a copy of the sources after
revision ``selftest``'s patches, and the layout change connects spare cells of revision
``selftest`` in the metal layers.

The window after a pass
~~~~~~~~~~~~~~~~~~~~~~~

After target t passes, FAULT bit 0 and INJECTED are both high until the clear that ends the test
acts in the core. A real difference in that time finds the sticky fault already set and only
clears INJECTED. In revision ``selftest`` the clear then clears the fault and INJECTED together,
so a difference of a single cycle leaves no trace. This happens for a difference compared in
cycle c when the clear acts in cycle c + 1 for a return difference, or in c + 2 or later for any
group. A divergence that lasts past the clear sets the fault again and is seen.

The window opens when the ring samples the INJECTED level that the controller reads as a pass,
and it closes when the clear acts in the core. In between, the response of that read travels the
rest of the ring to the controller, the controller writes FAULT, the write travels to the node,
and the command crosses to the core. The window is therefore at least one ring round trip long,
and it opens once for each target of a self-test.

DIVERGED
~~~~~~~~

DIVERGED is a one-bit register in the core domain beside the sticky lockstep fault. It follows
these rules.

- It is set at the end of a cycle in which INJECTED is high and, in lockstep mode, the difference
  flop of a group and pair that the marker does not name is set. That registered difference is
  the one that clears INJECTED at the same edge. A clear or an INJECT that acts in that cycle keeps
  DIVERGED from setting.
- A clear (CLEAR_LOCKSTEP or CLEAR_BOTH) that acts while DIVERGED is set, or in the cycle in which
  it is being set, leaves the sticky fault and ``fault_lockstep`` set and clears DIVERGED. The next
  clear acts as in revision ``selftest``.
- Besides such a clear, an INJECT that acts and a core reset clear DIVERGED, and nothing else
  does.
- Nothing new crosses to the ring. No register bit reads DIVERGED, and the controller sees it only
  as FAULT bit 0 still set after a clear.

A real difference of one cycle, compared in cycle c, reaches the registers at these edges.

.. list-table::
   :header-rows: 1

   * - Group
     - Sticky fault set at the end of
     - Difference flop high in
     - DIVERGED set at the end of
     - INJECTED low from
   * - 3 (bank return registers)
     - c
     - c + 1
     - c + 1
     - c + 2
   * - 0, 1, 2 (port registers, lookup results, miss offers)
     - c + 1, after the extra register of the control compares
     - c + 1
     - c + 1
     - c + 2

DIVERGED can be seen in simulation from cycle c + 2. The ring never reads it.

Meeting a window difference
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the state after each event for a real difference of one cycle compared in cycle c
while INJECTED is high. The last column gives what the controller reads once STATUS bit 0 reads 0
after its command, as the next section derives.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 14 26

   * - Event
     - FAULT bit 0 and ``fault_lockstep`` after
     - DIVERGED after
     - INJECTED after
     - The controller reads
   * - A clear acts in c, return difference
     - Set. The return difference is registered into the sticky bit at the clear's edge and wins.
     - 0. INJECTED falls with the clear, so DIVERGED never sets.
     - 0 from c + 1
     - FAULT bit 0 set after the first clear, a real divergence. A second clear clears it.
   * - A clear acts in c, port register, lookup or miss difference
     - Set. The pin is low in cycle c + 1 only, and the extra register of the control compares
       sets the fault again at the end of c + 1.
     - 0, never set
     - 0 from c + 1
     - As above
   * - A clear acts in c + 1
     - Set. DIVERGED is being set and holds the clear.
     - 0. The clear keeps it from setting.
     - 0 from c + 2
     - As above
   * - A clear acts in c + 2 or later
     - Set. DIVERGED holds the clear.
     - 0 from the cycle after the clear
     - 0
     - As above
   * - A second clear after any of these, with no new difference
     - 0 from the cycle after it acts
     - 0
     - 0
     - FAULT bit 0 clear
   * - INJECT acts while DIVERGED is set
     - Set. The injection cannot raise INJECTED while the fault is set.
     - 0
     - 0
     - FAULT bit 0 set and SELFTEST bit 4 clear, a real divergence. One clear then clears it.
   * - A flush (FLUSH, or a flush already running)
     - Set
     - Unchanged
     - 0
     - FAULT bit 0 set. The flush takes the fault as a divergence because INJECTED is low, and
       discards the requests in the banks.
   * - A mode switch (SET_SPLIT or SET_LOCKSTEP)
     - Set
     - Unchanged. In split mode the compares count no difference, and a clear while DIVERGED is
       set is still held.
     - 0
     - FAULT bit 0 set. Two clears clear it, as in lockstep mode.
   * - A core reset alone
     - 0 from the first ``core_clk`` edge after the fall
     - 0
     - 0
     - FAULT bit 0 clear and split mode, within three ring cycles
   * - A ring reset alone
     - Set. The core keeps it.
     - Unchanged
     - 0
     - FAULT bit 0 set once the ring's synchronizers have sampled it after the release. A clear
       that was raised at the reset is completed or dropped by the crossing's rules, and DIVERGED
       holds it if it acts.
   * - Both resets
     - 0
     - 0
     - 0
     - FAULT bit 0 clear

The ring refuses INJECT while its synchronized copy of FAULT bit 0 is high, and DIVERGED is set
only while the fault is set. An INJECT can therefore meet DIVERGED only if the ring accepted it
before its copy of the fault rose, such as a write in the first two ring cycles after a ring reset
alone, before the status synchronizer has sampled the fault again.

Reading the fault after a clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After each clear, wait until STATUS bit 0 reads 0, then read FAULT. If STATUS bit 1 is set in the
read that shows bit 0 clear, the clear was refused, and you write it again. FAULT bit 0 still set
after an accepted clear is a real divergence.

The read of FAULT is current. Take the clear acting in core cycle k.

1. At the end of cycle k the core registers the fault's new value and raises its acknowledge at
   the same edge. The only later change that the clear's case can bring is the extra register of
   the control compares setting the fault again at the end of k + 1. The fault holds its final
   value from cycle k + 2.
2. The ring sees the acknowledge through the status synchronizer at the second or third ring edge
   after it rises, and drops the command bit at the next ring edge.
3. The core sees the command bit low at the second or third ``core_clk`` edge after that, and
   drops its acknowledge at the next edge.
4. The ring sees the acknowledge low at the second or third ring edge after it falls. Only from
   then does STATUS bit 0 read 0.

The acknowledge therefore falls more than two ring cycles after the fault took its final value.
The write raises the command bit at the end of its own ring cycle, so no read of STATUS after the
write can show a 0 from before the clear. In the ring cycle in which STATUS bit 0 first reads 0,
the ring's copy of FAULT bit 0 comes from a sample of the core's fault taken at the same ring edge
as the acknowledge's low sample, after the acknowledge fell. Each bit has its own synchronizer
flops, so a bit that changes close to that edge can be taken one edge late. The fault had its
final value more than two ring cycles before, so its sample cannot come from before the clear.
The FAULT read is a packet of its own after the STATUS read and shows a later sample still. The
controller therefore reads the fault as it stands after the clear.

A controller that read FAULT bit 0 set with SELFTEST bit 4 clear before its clear has already
seen the divergence. If DIVERGED was set by then, the first clear is held and the controller sees
the same divergence once more. The next clear acts as usual.

Revision code
~~~~~~~~~~~~~

Bits [3:0] of the ID register carry a revision code. The base, the 1.0 GHz revision, the
1.05 GHz grade and revision ``selftest`` read ``16'h7C11`` (code 1), and revision ``metal_fix``
reads ``16'h7C12`` (code 2). Code 1 does not tell you whether SELFTEST exists. While MODE reads
0, FAULT bit 0 reads 0 and STATUS bit 0 reads 0, a SELFTEST write of 9 (INJECT to target 1) is
accepted where SELFTEST exists, and bits [2:0] read 1 after it. The core acknowledges that INJECT
in split mode and changes nothing. Where SELFTEST does not exist, address ``8'h05`` reads 0 and
the write is ignored.

Layout
~~~~~~

DIVERGED is held in one of revision ``selftest``'s spare ``SDFHx1`` flops. Its clock pin moves
from its group's tie net to an ungated ``core_clk`` leaf net. A flop on a gated leaf net would miss
the edge at which a difference arrives whenever its gate is closed. The flop joins the ungated leaf
net nearest to it, and the clock slew at its pin must meet the sign-off's limit at every corner
before routing. Its scan input and scan enable stay tied low, so it stands on no
scan chain and loads its functional input at every clock edge, shift clocks included. Apart from
the reset synchronizers' flops, which no revision scans, it is the one flop of the revision's
logic outside the chains.

The logic of DIVERGED, of the held clear and of the new revision code is built from the cells of
revision ``selftest``'s spare groups, joined by new wires and vias. No cell is added,
removed, resized or moved, fill included, so the base layers equal revision ``selftest``'s. The
clock tree keeps its buffers and its wires above the leaves. The core logic taps nets on the
self-test's paths from the INJECT synchronizers to the marker flops, which have little slack at
1.05 GHz. Its group is therefore the one whose taps cost those paths least at SS, each group being
connected, timed from the cells' places and disconnected in turn, and the ring logic takes the
nearest other group. The spare flop joins ``clknet_leaf_75_clock_trunk_net_3``, 12.2 um from its
nearest pin, and its clock slew at every corner lies within 0.4 ps of the worst of the leaf's
other sinks. The sign-off's frozen check names the spare flop as the clock tree's one exception,
with its reason. The port clock is measured after each layout stage, and the final netlist must
prove equal to the synthesis of the RTL with both revisions' patches.

.. figure:: metal_fix_layout.png

   Revision ``metal_fix``'s top: the 13 spare cells that it uses (green) over revision
   ``selftest``'s spare groups (red), drawn as 2.4 um markers. The core logic is in group 10 and the
   ID logic in group 12, both in the channel between partitions 2 and 1. The picture is made by
   ``make tl1_top-metal-fix-picture`` from the final layout of run metal-fix-layout-4.

What stays
~~~~~~~~~~

The self-test covers the same terms as in revision ``selftest``. The payload difference bits and
their OR trees stay outside it, and the safety analysis covers them by another means (section
Revision selftest, Coverage). The self-test does not exercise DIVERGED either, because setting it
needs a real difference in the window. Revision ``metal_fix`` keeps every cell of revision
``selftest``, so revision ``selftest``'s touch count beyond the grade, which misses the
specification's 2 %, stays listed and holds for revision ``metal_fix`` too.

Protocol models
---------------

Two Murphi models in ``model/`` check the ordering rules of the miss path at the smallest sizes at
which its events collide. ``make model`` translates each with Rumur, compiles it and runs it with
two threads under a limit of 300 s, and fails on an error, a crash or the limit. It is not part of
CI. Both models check these properties in every reachable state.

- Ownership: a fill slot belongs to one tracker entry, a pending way has exactly one live slot, and
  a line is never in two ways.
- Data: every return carries its own line (and, in the pipeline model, its own chunk), and the
  error bit is set exactly when a beat of the line came back with an error response.
- Order: each bank returns its requests in request order.
- Progress: from every reachable state, a state can be reached in which every request has returned
  or been discarded by a flush and no flush runs. This also catches every deadlock.

A message that a state does not expect, such as a fill for a slot that did not ask or an R beat for
an ID with no entry waiting, fails an assertion.

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 16 20

   * - Model
     - Follows
     - Size
     - Last run (Rumur 2025.02.02)
     - Leaves out
   * - ``messages.m``
     - The messages between the banks, the miss tracker, the AXI read channel and the fill
       crossbar, the flush with its drain and clear, the mode switch with its refusal, and a
       lockstep fault, modelled as the mirror taking another request than its bank.
     - Two banks (split, or one pair), two fill slots a bank, two tracker entries, one set of two
       ways, two lines, a queue of three and at most three requests in the banks.
     - 2,502,656 states, 10,301,696 rules fired, 210 s, no error
     - The core reset, the ring, the command handshake, the lookup's timing and a second fill on
       its way to a bank. No request follows a lockstep fault before the flush that recovers from
       it, and the fault is cleared at the end of that flush. A flush in split mode with a stale
       fault and a fault cleared from the ring while the pair is still out of step are therefore
       not explored. A fill for a free slot, which only a diverged mirror sees, writes nothing in
       the model, whereas the RTL writes the line into the slot's last set and way and updates
       that way's valid and pending bits.
   * - ``pipeline.m``
     - One bank cycle by cycle: the port register, the skid, the credit ready, S2 with its five
       hold conditions, S3, the tag write at e3, the fill input register and fill cycle, the slot
       table with the miss offer, the queue, the return register and the data rotation. An SRAM
       output is defined only in the cycle after its read.
     - One set of two ways, two lines of two chunks, two fill slots, a queue of three and the
       two-entry skid.
     - 136,561 states, 477,469 rules fired, 13 s, no error, all ten covers reached
     - The flush clear, a second set, and the rule that a grant follows an offer of the previous
       cycle (any offer may be granted).

Neither model found a counterexample against the rules of this specification. Each rule in the next
table was undone in turn to show that a check catches its failing case, and each failing case
became a directed case of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 12 33 25

   * - Rule undone
     - Model
     - Failure
     - Testbench case (run)
   * - A fill has priority for the data SRAMs
     - pipeline
     - Progress fails: a fill waits behind a lookup held with all ways pending.
     - overloaded set, tracker full (misses)
   * - The fill serves the entry that S3 writes in the fill cycle
     - pipeline
     - That entry waits on a freed slot.
     - fill race (fill_race)
   * - S2 is held in the fill cycle
     - pipeline
     - A lookup that advances in the fill cycle waits on a freed slot.
     - fill race (fill_race), and a request around a failing fill (axi_error)
   * - S2 is held while its tag read is not fresh
     - pipeline
     - S2 uses a stale tag output.
     - every set of every bank (misses), fill order (fill_race)
   * - S2 is held while S3 allocates in its set
     - pipeline
     - S2 compares the old tag of the way being allocated.
     - every set of every bank (misses), fill order (fill_race)
   * - The offer register leaves out the slot being taken
     - messages
     - A slot taken in one cycle is offered and taken again in the next.
     - random misses (misses), fill race (fill_race)
   * - The line's error bit is the OR of both beats
     - messages
     - An error on beat 0 only reaches the waiting entry with the error bit clear.
     - error on one or both beats (axi_error)
   * - A failed fill frees its slot and clears the pending bit
     - messages
     - The slot stays sent with no owner, so the way stays pending.
     - error on one or both beats, errors do not block a set (axi_error)
   * - The line is filled whole in one cycle
     - messages
     - A fill after beat 0 frees the entry, and beat 1 arrives for an ID with no entry.
     - fill race (fill_race)
   * - The flush returns every bank register to its reset value
     - messages
     - After split traffic the pair enters lockstep with different pseudo-LRU bits.
     - split to lockstep (flush)

Where this specification leaves a choice, the models take these rules. A fill frees its slot
whatever the slot's state, as the RTL does, so in a diverged pair a fill of bank 0's slot also
frees the mirror's slot of that number, even one that waits to be sent. The command of a flush
(FLUSH, SET_SPLIT or SET_LOCKSTEP) changes nothing before the clear, so the messages model chooses
it there.
