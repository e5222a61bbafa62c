Svishtov-TL1 integration
========================

Instances
---------

The chip carries four instances of ``tl1_top``, one for each shader-core pair of the GPU. Every
instance is the same hardened block with the same views, because a node on the register ring is
chosen by its position and not by a strap. Place each instance with its south edge toward its
shader-core pair (texture address unit and filter) and its L2 link, and its north edge toward the
register ring, the clocks and the safety controller. The first outline is about 462 x 231 um, and
the LEF gives the final size.

Pins
----

All request, return and AXI pins are on the south edge, in the order of the shader-core
neighbour's pins. Core A and core B bits are interleaved bit by bit, so that the neighbour's own
checker stays short. From west to east the south edge holds these groups:

1. the port 0 group, with ``req_a0`` and ``req_b0`` interleaved, then ``ret_a0`` and ``ret_b0``
   interleaved,
2. the AXI group, with the read address channel and the read data channel,
3. the port 1 group, with ``req_a1`` and ``req_b1`` interleaved, then ``ret_a1`` and ``ret_b1``
   interleaved.

The clock, reset, ring, fault and scan pins are on the north edge, with ``core_clk`` at its centre.
The exact coordinates are in the LEF. Every port, its budget and its behaviour are given in the
interface specification, section Ports. The budgets assume that the neighbours sit next to the
block (requests 35 %, returns 40 %) and that L2 is on the far side of the GPU (AXI 55 %). Hold at
every port is checked as if the neighbour changed its data at the clock edge, so the chip's clock
skew between the block and its neighbours must stay within the block's hold margin.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``core_clk``
     - 960 MHz in the base revision, 1.0 GHz in the ECO revision. The insertion delay to the
       block's registers is in its Liberty views.
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``core_clk``. It must run whenever either reset is applied.
   * - ``core_rst_n``
     - Active low, asserted asynchronously, low for at least 4 ``core_clk`` cycles. The release is
       synchronized inside the block and may come at any time.
   * - ``ring_rst_n``
     - Active low, asserted asynchronously, low for at least 4 ``ring_clk`` cycles. The release is
       synchronized inside the block and may come at any time.

Connect the reset of the L2 side of the AXI link to ``core_rst_n``, because a core reset abandons
the reads in flight. A ring reset alone keeps the cache, its mode and its faults. Requesters need only
follow ``req_XP_ready``, which rises at the third ``core_clk`` edge after ``core_rst_n`` rises (the
fourth if the synchronizer's first sample is late).

Register ring
-------------

Connect ``ring_out_valid`` and ``ring_out_data`` of each node to ``ring_in_valid`` and
``ring_in_data`` of the next node on the chip's ring. The ring controller addresses a node by the
hop count of its packet, which is the number of nodes between the controller and the target. Each
node passes the packet on with one ``ring_clk`` cycle of latency, and the target's response travels
the rest of the ring unchanged. The packet format and registers are in the specification, section
Ring node, and the interface specification, section Register ring.

Fault pins
----------

``fault_lockstep`` and ``fault_axi`` are driven by registers on ``core_clk`` and use 50 % of its
period. The safety controller reads them through its own synchronizers. Both pins stay high until a
clear command on the ring or a core reset, so a single-cycle event is never lost. Their timing is
given in the interface specification, section Fault pin timing.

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

Power
-----

The block's supply pins (``VDD`` and ``VSS``) are the M7 straps of its grid. Inside, the block uses
M1 to M7, and the chip's grid and routing lie above M7. The block keeps its static IR drop within
3 % of the supply measured from its M7 pins, with 1.0 % inside each partition and 2.0 % in the top.
The drop of the chip's own grid down to those pins comes on top and is the chip's share. The IR
analysis uses 6 mW for each ``fakeram_256x128``, 1 mW for each ``fakeram7_64x28`` and 8 mW for
each ``fakeram7_64x256`` at 1.0 GHz, which is 128 mW of SRAM power for the 34 macros of one
instance.

Views
-----

The Makefile builds the hand-off views of both levels from a clean checkout. Timing views are
written in one session for each corner, SS (0.63 V, 100 C) for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - View
     - Base revision
   * - layout (GDS)
     - ``build/tl1_top/final/final.gds``
   * - placed and routed design (DEF)
     - ``build/tl1_top/final/final.def``
   * - abstract (LEF)
     - ``build/tl1_top/views/tl1_top.lef``
   * - timing (Liberty, one file a corner)
     - ``build/tl1_top/views/tl1_top_<corner>.lib``
   * - netlist
     - ``build/tl1_top/views/tl1_top.v``
   * - parasitics (SPEF, one file a corner)
     - ``build/tl1_top/views/tl1_top_<corner>.spef``
   * - constraints (SDC)
     - ``constraints/tl1_top.func.sdc`` and ``constraints/tl1_top.shift.sdc``

The bank partition's views follow the same pattern under ``build/tl1_bank/``, and the top's GDS
contains the four bank layouts. The ECO revision writes the same set of views under
``build/eco/tl1_top/`` and ``build/eco/tl1_bank/``.

Revisions
---------

Two revisions are delivered. The base revision is signed off at 960 MHz. The ECO revision is
signed off at 1.0 GHz for the next stepping, once the shader cores close at that speed. It is made
from the base routed database by timing ECO rounds that only resize, swap Vt, add buffers and move
cells. The RTL, macro placement, pins, power grid and clock tree are the same in both, so the LEF
and the pin order do not change and one chip floorplan serves both. The netlist, parasitics,
Liberty views and GDS differ. Every round is proved equivalent to the base, and its record in
``runs/`` gives its WNS, TNS and the instances changed. Use the constraints with the core period of
the revision (1041.666 ps or 1000 ps).
