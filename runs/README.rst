Runs
====

Each row is one run of a stage. Setup figures are at the SS corner with 5 % OCV and the setup uncertainty of
the constraints, first at 960 MHz and then with the same layout timed at 1.0 GHz. Hold is at the FF corner; before
the clock tree it is read with ideal clocks. Overflow is the global router's count of overflowing track
edges. Area is the die. A record of each run that decided something follows the table, under the run's name.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS / TNS at 960 MHz (ps)
     - WNS / TNS at 1.0 GHz (ps)
     - Hold WNS / TNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - place-0
     - tl1_bank
     - placement, no setup repair
     - +31.2 / 0
     - -9.2 / -17.7
     - -2.2 / -97.8
     - 0.1 % of the die over capacity
     - not routed
     - 18,491
   * - place-0
     - tl1_top
     - placement, no setup repair
     - -296.0 / -5,078
     - -315.6 / -7,553.7
     - not read
     - 120 tracks
     - not routed
     - 110,864
   * - place-1
     - tl1_bank
     - placement with repair
     - +135.3 / 0
     - +94.9 / 0
     - -1.6 / -5.9
     - 0
     - not routed
     - 18,491
   * - place-1
     - tl1_top
     - placement with repair
     - +84.0 / 0
     - +66.5 / 0
     - -1.7 / -3.7
     - 0
     - not routed
     - 110,864
   * - place-2
     - tl1_top
     - placement with repair
     - +1.8 / 0
     - -17.8 / -17.8
     - -1.2 / -1.2
     - 0
     - not routed
     - 110,864
   * - place-3
     - tl1_bank
     - placement with repair
     - +156.5 / 0
     - +116.1 / 0
     - -1.9 / -84.8
     - 0
     - not routed
     - 18,491
   * - place-4
     - tl1_top
     - placement with repair
     - +97.8 / 0
     - +80.3 / 0
     - -0.1 / -0.1
     - 0
     - not routed
     - 110,864

   * - cts-1
     - tl1_bank
     - clock tree, SRAM clocks on register leaves
     - +59.2 / 0
     - +18.8 / 0
     - +6.8 / 0
     - not routed
     - not routed
     - 19,318
   * - cts-2
     - tl1_bank
     - clock tree, own SRAM clock buffers
     - +140.8 / 0
     - +101.7 / 0
     - +4.4 / 0
     - not routed
     - not routed
     - 19,318
   * - route-1
     - tl1_bank
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 1
     - 19,318
   * - h3-5
     - tl1_bank
     - final, extracted
     - +138.2 / 0
     - +110.3 / 0
     - +6.1 / 0
     - 0
     - 0
     - 19,318
   * - h3-8
     - tl1_bank
     - final, GDS, whole sign-off
     - +112.6 / 0
     - +72.2 / 0
     - +5.3 / 0
     - 0
     - 0
     - 19,318
   * - top-1
     - tl1_top
     - global route, stopped
     - +21.4 / 0 after the tree
     - +3.9 / 0 after the tree
     - +4.9 / 0
     - 27 tracks
     - not routed
     - 113,000
   * - top-2
     - tl1_top
     - global route, stopped
     - -18.6 / -35.0 after the tree
     - -38.2 / -109.2 after the tree
     - +9.2 / 0
     - 33 tracks
     - not routed
     - 113,000

Runs place-0 to place-4 have the queue depth of 16; from cts-1 on it is 20. The top's area in top-1 and top-2
is approximate, since its outline follows the bank's.

place-0
-------

The first placement of both levels had no setup repair. The bank met 960 MHz by 31 ps and missed 1.0 GHz by
9 ps. Its ten worst endpoints all started at the way-select register ``u_lookup.s3_select`` and ended in queue
entry data, through a chain of rebuffers and an AO221 with a 262 ps slew. The top missed by 296 ps. Its worst
paths were the scan ports, because the top's scan pins sit on its north edge and the bank's scan pins sat on
the bank's south edge, so each chain bit crossed the die twice. Next came the asynchronous reset bound into the
reset-gated ready and valid ports (``ret_a1_valid`` -167 ps), ``fault_lockstep`` (-94 ps) and the R data
register (-65 ps).

place-1
-------

Placement gained design repair and a setup repair aimed at 1.0 GHz, the bank's scan pins moved to its north
edge between the west pair of data SRAMs, and the top's scan ports for the bank chains went directly above
them. Both levels then met 1.0 GHz: the bank by 95 ps and the top by 67 ps. The reset path into
``ret_a1_valid`` went from -167 ps to +155 ps and ``fault_lockstep`` from -94 ps to +204 ps without any change
of their own, so those misses were a matter of repair rather than of the logic.

place-2
-------

With the new reset synchronizer, the top's own chains were stitched from the start of each placement band,
which put the first flop of chain 22 far from its scan input. The SI setup from ``scan_in[22]`` into
``u_miss_tracker.entry_line[77]`` became the worst path, with +1.8 ps at 960 MHz and -17.8 ps at 1.0 GHz.

place-3 and place-4
-------------------

Each chain now starts at the flop nearest its scan input, so both chain ends lie near their ports. The top
returned to +97.8 ps at 960 MHz and +80.3 ps at 1.0 GHz, with its worst path from ``axi_arready`` into the
enable of the AR address register. The bank is at +156.5 ps and +116.1 ps. Hold is left to the clock tree
stage: its worst endpoints are the bank's ``fill_data`` inputs at -1.9 ps with ideal clocks.

cts-1 and cts-2
---------------

The first clock tree took the eight SRAM clock pins off the clock and hung each on the nearest register leaf
afterwards. The data SRAMs' clock pins sit at the north end of their west edge, where no register leaf passes, so
they hung 99 to 118 um from their drivers and saw 371 ps of latency against about 155 ps at the registers:

::

    Hung g_sram\[0\].u_data.u_macro on clknet_leaf_2__05132_, 118.3 um from its driver
    370.8 source latency g_sram[0].u_data.u_macro/clk ^

Setup fell to +59 ps and hold repair added about 2,400 buffers. Each SRAM clock pin now has a buffer of its own
beside the pin, fed from a tree net one level above the register leaves. Setup rose to +140.8 ps and the hold
buffers fell to 810.

route-1
-------

Detailed routing ended with one spacing violation that no wire caused: the middle pair of data SRAMs stood back
to back and the site grid left 20 nm between their M4 edges (``Metal Spacing`` between ``g_sram[1]`` and
``g_sram[2]`` on M4 at x = 53.71 um). The second SRAM of the pair now stands one site further east, and the
router ends with no violation.

h3-1 to h3-8
------------

The first final report showed hold at -15.3 ps and setup at +227 ps, but both were read without wires: the
extraction had not been read back into the timer. The final stage now writes a SPEF per corner and reads each
back. With wires, the clock slew at the data SRAMs' clock buffers was 87 ps at the typical corner, over the limit
of 60 ps, because each was fed over 107 to 138 um; the feed is now a chain with a buffer every 50 um (h3-5, 50.5
ps). The slack, electrical and clocks checks of the sign-off then failed ``port_buffers`` (28 ports met logic
with no buffer), so placement now buffers every port. A whole sign-off of h3-7 failed ``equiv`` on two SRAM clock
pins, because the SRAM clock feed had been traced through a clock gate's CLK pin to a gated net; the feed now
follows buffer inputs only. The whole sign-off of h3-8 gave:

::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.6593 % (at most 1), 11.6 mV at g_sram[1].u_tag.u_macro (101.167, 18.816)
            fail drop/VSS: 1.6623 % (at most 1), 11.6 mV at g_sram[1].u_tag.u_macro (101.167, 18.432)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for tl1_bank: run once with --record, and commit it

Every other check passed, among them slack (setup +121.7 ps at SS, hold +3.9 ps at FF), clocks (skew 22.6 ps,
port skew 15.2 ps, clock slew 31.3 ps), equiv, rtl, crossings, drc (no marker beyond the stock block's 19,756),
lvs, power (53.4 mW, of which the SRAMs 49.7 mW), coverage (100 % of lines and branches) and mutants (90 % and
95 %). The drop lies at the tag SRAMs stacked on the east edge, which are fed by M5 straps of 0.12 um at a
5.4 um pitch.

top-1 and top-2
---------------

The top's trunk runs four BUFx16f down 176 um of the central channel. In top-1 the staging SRAMs took their clock
from the tree's root and were clocked 320 ps before the registers; their feed now comes from nets that drive
register leaf buffers. In top-2 the tree still makes the strip's registers late against the banks' own registers:

::

    564.6 source latency u_fill_stage.fill_data[47]$_SDFF_PP0_/CLK ^
   -384.5 target latency u_bank0/core_clk ^   (with the view's insertion)
    189.7 setup skew

Setup after the tree was -18.6 ps at 960 MHz against +97.8 ps at placement. Global routing overflowed by 33 tracks
on M2 in the crossbar gap between the staging SRAMs (tightest area at 280.4, 41.0 um, 121 %), with setup at -456.6
ps before repair, so the route stage stopped before detailed routing. The next run holds the banks' clock pins
back by the difference and relieves the gap.
