Svishtov-TL1 integration
========================

Instances
---------

The chip carries four instances of ``tl1_top``, one for each shader-core pair of the GPU. Every
instance is the same hardened block with the same views, because a node on the register ring is
chosen by its position and not by a strap. Place each instance with its south edge toward its
shader-core pair (texture address unit and filter) and its L2 link, and its north edge toward the
register ring, the clocks and the safety controller.

Three revisions are delivered. The base revision runs ``core_clk`` at 960 MHz, the 1.0 GHz
revision is made from the routed base by timing ECO rounds, and the 1.05 GHz grade by one more
round on the 1.0 GHz revision. All three have the same outline, pins and abstract, so one chip
floorplan serves every revision.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Signal pins
     - Supply pins
   * - ``tl1_top``
     - 479.088 x 239.490
     - 1,044 on the south edge and 122 on the north edge, all on M5
     - ``VDD`` and ``VSS``, 47 shapes each on M7
   * - ``tl1_bank`` (four inside the top)
     - 109.566 x 176.310
     - 746 on the south edge and 11 on the north edge, all on M5
     - ``VDD`` and ``VSS``, 33 shapes each on M6

The south edge of the top carries every request, return and AXI pin, at a pitch of 0.432 to
0.480 um and in the order of the shader-core neighbour's pins. Core A and core B bits are interleaved bit by bit
(``req_a0_addr[0]``, ``req_b0_addr[0]``, ``req_a0_addr[1]`` and so on), so that the neighbour's own
checker stays short. From west to east the edge holds three groups, given here by the centres of
their first and last pins.

.. list-table::
   :header-rows: 1

   * - Group
     - x (um)
     - Order
   * - port 0
     - 5.244 to 166.524
     - ``req_a0`` and ``req_b0`` interleaved (valid, ready, addr, id), then ``ret_a0`` and
       ``ret_b0`` interleaved (valid, id, data, err)
   * - AXI
     - 166.956 to 312.108
     - the read address channel (arvalid, arready, araddr, arid, arlen, arsize, arburst), then the
       read data channel (rvalid, rready, rdata, rid, rresp, rlast)
   * - port 1
     - 312.540 to 473.868
     - as port 0, for ``a1`` and ``b1``

The north edge carries the clock, reset, ring, fault and scan pins. ``core_clk`` is at x = 239.820 um,
at the centre of the edge, with ``ring_clk``, both resets, the ring pins, the fault pins, ``scan_en``,
``test_mode`` and the scan pins of chains 20 to 23 around it between x = 218.796 and 260.268 um. The
scan pins of each bank lie above that bank. The exact coordinates are in the LEF.

Clocks
------

``core_clk`` runs at 960 MHz (1041.666 ps) in the base revision, at 1.0 GHz (1000 ps) in the
1.0 GHz revision and at 1.05 GHz (952.38 ps) in the 1.05 GHz grade. ``ring_clk`` runs at 100 MHz in
every revision and is asynchronous to ``core_clk``. In shift
mode both clocks run at 100 MHz from the tester.

The port budgets below count from the mean clock arrival at the block's registers, not from the
clock pin. Deliver ``core_clk`` to the block's pin earlier than to the neighbours' registers by the
insertion delay in this table, so that both sides see the same edge. The figures are the mean
arrival at the registers of each level, measured by the whole sign-off run of each revision from
the input of the BUFx4 cell that the constraints place on each clock pin.

.. list-table:: Mean clock insertion delay (ps)
   :header-rows: 1

   * - Clock
     - Level
     - Base, SS
     - Base, FF
     - 1.0 GHz, SS
     - 1.0 GHz, FF
     - 1.05 GHz, SS
     - 1.05 GHz, FF
   * - ``core_clk``
     - ``tl1_top``
     - 507.4
     - 318.8
     - 507.4
     - 318.8
     - 507.4
     - 318.8
   * - ``ring_clk``
     - ``tl1_top``
     - 161.7
     - 101.8
     - 161.7
     - 101.8
     - 161.7
     - 101.8
   * - ``core_clk``
     - ``tl1_bank``
     - 175.3
     - 102.7
     - 175.3
     - 102.7
     - 175.3
     - 102.7

In every revision the top's ``core_clk`` registers lie within 31.8 ps of each other at SS, and
every port register within 15.0 ps of the mean. The Liberty views carry the insertion delay as
clock tree path tables on each clock pin. Each corner's view is written in a session of its own, so
each keeps its own delays. Both levels' views are written without a driving cell on their ports,
so that your timer adds the driver of your own clock net and reads the same arcs as flat timing.

Port budgets
------------

A budget is the share of its clock's period that is used outside the block, as input or output
delay. The budgets assume that the neighbours sit next to the block (requests and returns) and that
L2 is on the far side of the GPU (AXI). In shift mode every functional port keeps its share of the
10 ns shift period. Hold at every port is checked with a minimum delay of 0 outside, as if the
neighbour changed its data at the clock edge, so the chip's clock skew between the block and its
neighbours must stay within the block's hold margin. Every port and its behaviour are given in the
interface specification, section Ports.

.. list-table:: Maximum delay outside the block (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Share
     - func, 960 MHz
     - func, 1.0 GHz
     - func, 1.05 GHz
     - shift
   * - requests (``req_XP_valid``, ``addr``, ``id`` in, ``req_XP_ready`` out)
     - ``core_clk``
     - 35 %
     - 365
     - 350
     - 333
     - 3,500
   * - returns (``ret_XP_*`` out)
     - ``core_clk``
     - 40 %
     - 417
     - 400
     - 381
     - 4,000
   * - AXI read channels (``axi_*``, both directions)
     - ``core_clk``
     - 55 %
     - 573
     - 550
     - 524
     - 5,500
   * - fault pins (``fault_lockstep``, ``fault_axi``)
     - ``core_clk``
     - 50 %
     - 521
     - 500
     - 476
     - 5,000
   * - register ring (``ring_in_*``, ``ring_out_*``)
     - ``ring_clk``
     - 50 %
     - 5,000
     - 5,000
     - 5,000
     - 5,000
   * - ``scan_in`` and ``scan_out`` of chains 0 to 22
     - ``core_clk``
     - 50 %
     - 521
     - 500
     - 476
     - 5,000
   * - ``scan_in[23]`` and ``scan_out[23]``
     - ``ring_clk``
     - 50 %
     - 5,000
     - 5,000
     - 5,000
     - 5,000

``scan_en`` and ``test_mode`` are held constant in each mode (0 in func, 1 in shift), so neither
mode times them. The path from each reset pin into the block is bounded to one period of its own
clock in func mode and to 10 ns in shift mode.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``core_rst_n``
     - Active low, asserted asynchronously, low for at least 4 ``core_clk`` cycles. The release is
       synchronized inside the block and may come at any time.
   * - ``ring_rst_n``
     - Active low, asserted asynchronously, low for at least 4 ``ring_clk`` cycles. The release is
       synchronized inside the block and may come at any time.

Both clocks must run while either reset is applied. Connect the reset of the L2 side of the AXI
link to ``core_rst_n``, because a core reset abandons the reads in flight. A ring reset alone keeps
the cache, its mode and its faults. Requesters need only follow ``req_XP_ready``, which rises at the
third ``core_clk`` edge after ``core_rst_n`` rises (the fourth if the synchronizer's first sample
is late).

Register ring
-------------

Connect ``ring_out_valid`` and ``ring_out_data`` of each node to ``ring_in_valid`` and
``ring_in_data`` of the next node on the chip's ring. The ring controller addresses a node by the
hop count of its packet, which is the number of nodes between the controller and the target. Each
node passes the packet on with one ``ring_clk`` cycle of latency, and the target's response travels
the rest of the ring unchanged. The registers are listed in the interface specification, section
Register ring.

Revision code
-------------

Read the ID register (ring address ``8'h00``) to tell the revisions apart. Bits 3:0 carry the
revision code.

.. list-table::
   :header-rows: 1

   * - ID
     - Code
     - Revisions
   * - ``16'h7C11``
     - 1
     - base, 1.0 GHz, 1.05 GHz grade and ``selftest``
   * - ``16'h7C12``
     - 2
     - ``metal_fix``

Code 1 does not tell you whether the block has the SELFTEST register. Where ID reads
``16'h7C11``, probe for it with this sequence.

1. Make sure that the block is in split mode, with MODE reading 0 and FLUSH bit 0 reading 0. The
   block is in split mode after a core reset, so the probe fits right after one. A switch to split
   is a flush that holds the request ports.
2. Read FAULT. If bit 0 is set, clear it as the interface specification, section Clearing the
   lockstep fault, describes.
3. Wait until STATUS bit 0 reads 0, then write SELFTEST with 9 (INJECT to target 1).
4. Wait until STATUS bit 0 reads 0, then read SELFTEST. Bits 2:0 read 1 only where SELFTEST
   exists. A block without it ignores the write and reads 0 at this address.

No lockstep fault can rise in split mode, so the write of step 3 is accepted where SELFTEST exists
as long as no other command is sent meanwhile. The core acknowledges that INJECT in split mode and
changes nothing, so the write disturbs neither the traffic nor the faults.

Fault pins
----------

``fault_lockstep`` and ``fault_axi`` are driven by registers on ``core_clk``. The safety controller
reads them through its own synchronizers. Both pins stay high until a clear command on the ring or
a core reset, so a single-cycle event is never lost. In revision ``metal_fix`` a real divergence
that follows a passed self-test also keeps ``fault_lockstep`` high through the first clear after it
(section Lockstep self-test). Their timing is given in the interface specification, section Fault
pin timing.

After a lockstep divergence, recover the pair with a FLUSH or a mode switch, or with a core reset.
A flush after a divergence of the pair's miss offers discards the requests still inside the banks,
also where the fault was cleared before it, and the cores must treat those requests as lost (the
interface specification, section Requests that meet).

Lockstep self-test
------------------

Revisions ``selftest`` and ``metal_fix`` let the safety controller test the lockstep alarm path in
the field, in lockstep mode, with or without traffic. Each of the eight targets plants a difference
in one compared group of one pair, which must raise ``fault_lockstep`` and set INJECTED (SELFTEST
bit 4). Run the self-test with this sequence.

1. Switch the block to lockstep (MODE write 1) and wait until MODE bit 0 reads 1 and FLUSH bit 0
   reads 0.
2. Read FAULT. If bit 0 is set, the cores have diverged: handle it as a lockstep fault and do not
   start a self-test, which the block would refuse.
3. For each target t from 0 to 7:

   a. Wait until STATUS bit 0 reads 0, then write SELFTEST with ``8 + t``.
   b. Read STATUS. If bit 1 is set, the write was refused (the handshake was busy or the fault was
      set): go back to step 2.
   c. Wait at least four ``ring_clk`` cycles, then read FAULT and SELFTEST. FAULT bit 0 set,
      SELFTEST bit 4 set and bits 2:0 equal to t mean that target t passed. FAULT bit 0 set with
      bit 4 clear means a real divergence: handle it as a lockstep fault. FAULT bit 0 clear means
      that the alarm path of target t is broken: report a latent fault of the comparator.
   d. Wait until STATUS bit 0 reads 0 and write FAULT with 1 (CLEAR_LOCKSTEP). Wait until STATUS
      bit 0 reads 0 again, and if bit 1 is set in that read, write the clear again. Then read
      FAULT. Bit 0 clear ends target t. Bit 0 set means that the cores diverged after the pass:
      handle it as a lockstep fault.

4. If a core reset, a mode switch to split or a flush met the self-test, start it again from step 1.
   An INJECT that finds the block in split mode changes nothing, so the sequence never reads a
   pass that did not happen.

The returns, the banks and the other ports are not disturbed, so traffic can continue during the
self-test. A flush that starts while a passed self-test's fault is still set drains and returns
every request as usual, but clear the fault first all the same, because a real divergence that
comes while it is set shows only as INJECTED falling. The self-test covers the valid terms of the
comparators, their ORs, the sticky bit and the pin, not the payload bits (see the specification,
section Revision selftest, Coverage).

Step d reads FAULT once the clear's handshake has ended, and that read shows the fault as it stands
after the clear (the interface specification, section Clearing the lockstep fault). Between the
pass of a target and the clear that ends it there is a window of at least one ring round trip. In
revision ``selftest`` a real difference of a single cycle in that window can be cleared together
with the injected fault and leave no trace. In revision ``metal_fix`` DIVERGED holds the first
clear after such a difference, so step d finds FAULT bit 0 set. A controller that waits after one
clear until FAULT bit 0 reads 0 would wait for ever on revision ``metal_fix`` after such a
difference, so use step d as given.

If you read FAULT bit 0 set with SELFTEST bit 4 clear in step c of revision ``metal_fix``, the
divergence may have set DIVERGED, and then FAULT bit 0 still reads 1 after your first clear. That
is the same divergence seen once more, and the next clear acts as usual.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - ``core_clk`` and ``ring_clk`` at speed
   * - shift
     - 1
     - 1
     - every clock at 100 MHz from the tester

The block has 24 chains. ``scan_in[5*b + k]`` and ``scan_out[5*b + k]`` are chain k of bank b
(b = 0 to 3, k = 0 to 4), chains 20 to 22 hold the top's core-domain flops and chain 23 the
ring-domain flops. Each chain holds at most about 1,200 flops. The scan flops have only an inverted
output, so a chain of odd length gives out its pattern inverted. In test mode the block's resets
follow the reset pins directly, so the tester controls them. The chain lengths are those of the
stitched netlist that is handed off.

Revision ``metal_fix`` keeps the chains of revision ``selftest``. The spare flop that holds
DIVERGED has its scan input and scan enable tied low and stands on no chain. It loads its
functional input at every clock edge, shift clocks included, so treat it as a flop that the
patterns do not set. A core reset clears it.

Power
-----

The block's supply pins (``VDD`` and ``VSS``) are the M7 straps of its grid. Inside, the block uses
M1 to M7, and the chip's grid and routing lie above M7. The block keeps its static IR drop within
3 % of the 0.7 V supply measured from its M7 pins, with 1.0 % inside each partition and 2.0 % in the
top. The drop of the chip's own grid down to those pins comes on top and is the chip's share. The
IR analysis uses 6 mW for each ``fakeram_256x128``, 1 mW for each ``fakeram7_64x28`` and 8 mW for
each ``fakeram7_64x256`` at 1.0 GHz, which is 128 mW of SRAM power for the 34 macros of one
instance, and 5 % more in the 1.05 GHz grade (134.4 mW).

.. list-table:: Static IR drop and power
   :header-rows: 1

   * - Level and revision
     - Limit
     - ``VDD`` drop
     - ``VSS`` drop
     - Power (TT)
   * - ``tl1_bank``, base
     - 1.0 %
     - 0.731 % (5.12 mV)
     - 0.738 % (5.17 mV)
     - 53.4 mW
   * - ``tl1_top``, base
     - 2.0 %
     - 0.731 % (5.12 mV)
     - 0.675 % (4.72 mV)
     - 241.3 mW
   * - ``tl1_bank``, 1.0 GHz
     - 1.0 %
     - 0.753 % (5.27 mV)
     - 0.760 % (5.32 mV)
     - 54.4 mW
   * - ``tl1_top``, 1.0 GHz
     - 2.0 %
     - 0.745 % (5.21 mV)
     - 0.682 % (4.77 mV)
     - 245.8 mW
   * - ``tl1_bank``, 1.05 GHz
     - 1.0 %
     - 0.789 % (5.52 mV)
     - 0.797 % (5.58 mV)
     - 57.1 mW
   * - ``tl1_top``, 1.05 GHz
     - 2.0 %
     - 0.781 % (5.47 mV)
     - 0.716 % (5.01 mV)
     - 257.9 mW

Power is taken on the workload test at each revision's own core clock, and the top's figure
includes its four banks. The two levels' drops add up to at most 1.46 % of the supply at a
bank's cells in the base revision and 1.57 % in the 1.05 GHz grade, against the 3 % of the block.

Views
-----

``make handoff`` builds the views of each level and revision and copies them into one folder each,
``build/handoff/<level>_base/``, ``build/handoff/<level>_eco/`` (1.0 GHz) and
``build/handoff/<level>_1050/`` (1.05 GHz), for ``tl1_top`` and ``tl1_bank``. Every folder holds the same set of files, named after its
level (``tl1_top`` below).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tl1_top.gds``
     - layout (the top's includes the four bank layouts)
   * - ``tl1_top.lef``
     - abstract
   * - ``tl1_top_SS.lib``, ``tl1_top_TT.lib``, ``tl1_top_FF.lib``
     - timing, one view a corner (setup is signed off at SS, 0.63 V and 100 C, and hold at SS and FF)
   * - ``tl1_top.v``
     - routed netlist
   * - ``tl1_top_SS.spef``, ``tl1_top_TT.spef``, ``tl1_top_FF.spef``
     - parasitics, one file a corner
   * - ``tl1_top.func.sdc``, ``tl1_top.shift.sdc``
     - constraints of each mode
   * - ``tl1_top.func.written.sdc``
     - functional constraints as written out by the flow from the routed layout
   * - ``eco/`` (ECO revisions only)
     - the ECO scripts, and in a folder for each revision that the views are built from (``eco/eco/``,
       and ``eco/1050/`` in the grade) each round's script, its list of changes
       (``roundN.changes.txt``) and its slack figures (``roundN.figures.txt``)
   * - ``MANIFEST.txt``
     - commit, sign-off run and a hash of every file

The kit's extraction rules hold a single model, so the three SPEF files of a folder carry the same
wires and differ only in their names. In the base revision the mode constraints are the committed
files. In the ECO revisions they are the committed files with the revision's period put ahead
(``set core_period 1000.0`` or ``952.38``), generated by make, and their first lines say so. The mode constraints find the mean clock
arrival through the sign-off installation's ``sdc.tcl``, so they read only where it is installed.
The written constraints name the register clock pin that stands for the mean arrival and read
without that file, but they hold func mode only.

``MANIFEST.txt`` begins with four lines. The first names the level, the revision and its clock. The
second names the commit that the folder was built from, followed by "with uncommitted changes" if
the checkout differed from it. The third gives the verdict of the revision's whole sign-off run with
the run's name and report, or says that no run was found. The fourth names the misses of the
project's own checks that stand open in ``signoff/pending`` at that commit, or "none". Take a
revision's views into the chip only once the third line reads PASS and the fourth names none of
that revision's checks (the self-test revision's keys end in ``-selftest``). The manifests of
release 1.2 have the first three lines only; those of releases 1.3 and 1.4 have all four. Every other line gives the SHA-256 hash
and name of one file, and the Liberty and GDS lines add a note on what in them is an estimate or a
black box. You can check a folder against its manifest with

.. code-block:: sh

   grep -E '^[0-9a-f]{64}  ' MANIFEST.txt | sed 's/  (.*)$//' | sha256sum -c

Revisions
---------

The 1.0 GHz revision is made from the routed base by timing ECO rounds that may only resize cells,
swap their Vt, add buffers and move cells, and the 1.05 GHz grade by one more such round on the
1.0 GHz revision's final layout. Each round is proved equivalent to the base and counted against the
base layout, the rounds of both ECO revisions together. The RTL, the macro placement, the pins, the
power grid and the clock tree are the same in every revision.

.. list-table::
   :header-rows: 1

   * - View
     - 1.0 GHz revision against base
     - 1.05 GHz grade against the 1.0 GHz revision
   * - core period in the constraints
     - 1000 ps in place of 1041.666 ps
     - 952.38 ps in place of 1000 ps
   * - netlist and SPEF
     - the same as the base's at both levels
     - the top's differ, the bank's are the same files
   * - Liberty
     - written again from the 1.0 GHz constraints at both levels
     - written again from the 1.05 GHz constraints at both levels
   * - GDS
     - written again from the same layouts
     - the top's differs, the bank's is written again from the same layout
   * - LEF, pins, outline, clock tree, power grid
     - the same
     - the same

.. list-table:: Instances touched by the ECO rounds, counted against the base
   :header-rows: 1

   * - Change
     - ``tl1_bank``, both revisions
     - ``tl1_top``, 1.0 GHz
     - ``tl1_top``, 1.05 GHz
   * - buffers added
     - 0
     - 0
     - 0
   * - resized
     - 0
     - 0
     - 2
   * - Vt-swapped
     - 0
     - 0
     - 2
   * - resized and Vt-swapped
     - 0
     - 0
     - 0
   * - moved (also resized or Vt-swapped)
     - 0
     - 0
     - 1
   * - removed
     - 0
     - 0
     - 0
   * - touched, of the base's instances
     - 0 of 26,180
     - 0 of 17,556
     - 4 of 17,556 (0.02 %)
   * - limit (4 %)
     - 1,047
     - 702
     - 702

Each level had one round in each ECO revision. The bank meets 1.05 GHz as routed, so both of its
rounds changed nothing, and the top meets 1.0 GHz as routed, so its 1.0 GHz round changed nothing.
The top's 1.05 GHz round gives the inputs about 6 ps more than the top alone asks for, because flat
timing counts the port budgets from the mean clock arrival over the banks' registers as well (see
the specification, section Timing and Vt plan). If your chip counts the budgets from the top's own
registers, the inputs keep that time to spare.

Revision ``selftest`` is the 1.05 GHz grade's top with the comparator self-test and the spare cells added by a
functional ECO, with the grade's bank. Its pins, outline, macros, power grid and clock tree above the leaves are the
grade's, its LEF is the same file as the grade's (compared on the views of mend-selftest-6), and it takes the
grade's constraints at 952.38 ps. Its netlist, SPEF, Liberty and GDS differ from the grade's, and its hand-off folder also holds the list
of spare cells with their cell, place and group (``tl1_top.spares.txt``), the ECO's stage scripts and patches, and
each stage's changes and figures. The revision is not signed off: two of the project's own checks miss, the touch
count beyond the grade and the window divergence that revision ``metal_fix`` repairs (see the README).

Revision ``metal_fix`` is revision ``selftest`` with DIVERGED, which keeps a real divergence that
follows a passed self-test visible through the clear, and with the revision code 2 in the ID
register (see the specification, section Revision metal_fix). It is made in the metal layers
alone. Every cell of revision ``selftest``'s layout keeps its place, master and orientation, fill
included, and the new logic is made of revision ``selftest``'s spare cells. Its ports, pins, pin
order, outline and clock tree are revision ``selftest``'s, apart from one spare flop that joins a
``core_clk`` leaf net.
The base layers of its GDS equal revision ``selftest``'s, and only metal and via layers differ.
The layer listing of its hand-off (``tl1_top.mask_layers.txt``) names the layers that differ, and
those are the masks that the stepping changes: M2 to M7 and V1 to V6, 12 of the 38 layers, in the
hand-off of release 1.4 (record release-7), as in that of release 1.3. M1 and every layer below it are unchanged. The hand-off
also lists the spare cells that the revision uses and those it leaves. It keeps the grade's bank and takes the grade's
constraints at 952.38 ps. You receive the same set of views as for revision ``selftest``, written
from the revision's own layout. Drive it with the controller sequences of this guide, which suit
revision ``selftest`` as well.

What was not checked
--------------------

The sign-off's DRC runs its deck on a sample of 10 um windows of each die and judges no marker in
the rules that stock blocks also break. The windows that were not drawn were not checked.

.. list-table:: DRC windows checked
   :header-rows: 1

   * - Level
     - Base
     - 1.0 GHz
     - 1.05 GHz
     - Self-test
     - metal_fix
   * - ``tl1_bank``
     - 40 of 198
     - 40 of 198, with another seed
     - 40 of 198, with a third seed
     - the 1.05 GHz bank
     - the 1.05 GHz bank
   * - ``tl1_top``
     - 231 of 1,152
     - 231 of 1,152, with another seed
     - 231 of 1,152, with a third seed
     - 231 of 1,152, with a fourth seed
     - 231 of 1,152, with a fifth seed

The bank's layout is the same in every revision, so its three whole sign-offs of record signoff-mend-bank-2
together have drawn 76 of its 198 windows. The top's layouts differ in at most 869 instances (the self-test
revision's 645 touched and 224 spare cells against the base), and its five whole sign-offs together have drawn 579
of its 1,152 windows. Of the 245 nets that revision ``metal_fix`` changes, 228 have wires in a window that its own
run drew; the other 17, the DIVERGED logic's own nets and tie nets of spare groups among them, lie in none.

The kit has no layout of the SRAMs, so DRC and LVS take them as black boxes with their LEF pins.
The kit has no LVS deck either, so LVS traces the GDS's metal and vias to the cells' pins and
extracts no device. The kit's technology and cell LEFs define no antenna rules, so the router's
antenna check and the sign-off's have nothing to check, and antennas were not checked at either
level in any revision. The SRAMs have a typical timing view only, which is used at every corner
with a 10 % derate, and their power is the specification's figures. The Liberty views on paths
through the SRAMs, the power and the IR drop are therefore estimates. The power comes from a
simulation without cell delays, so it leaves out glitch power.
