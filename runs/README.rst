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

   * - h4-1
     - tl1_bank
     - final, sign-off power, ir, routing, drc
     - +163.2 / 0
     - +135.3 / 0
     - +9.5 / 0
     - 0
     - 0
     - 19,318
   * - h4-2
     - tl1_bank
     - final, views, GDS
     - +156.1 / 0
     - +115.7 / 0
     - +7.5 / 0
     - 0
     - 0
     - 19,318
   * - signoff-2
     - tl1_bank
     - whole sign-off of h4-2: SIGNOFF PASS
     - +165.7 / 0
     - not run
     - +8.1 / 0
     - 0
     - 0
     - 19,318
   * - top-4
     - tl1_top
     - global route, stopped on the SLVT cap
     - -184.8 / not read
     - -225.3 / not read
     - +7.1 / 0
     - 2 tracks
     - not routed
     - 114,000
   * - top-5
     - tl1_top
     - global route, stopped
     - -77.1 / not read
     - -102.9 / not read
     - +9.1 / 0
     - 111 tracks
     - not routed
     - 114,000
   * - top-8
     - tl1_top
     - detailed route, stopped
     - +51.2 / not read
     - +10.8 / not read
     - +6.4 / 0
     - 0
     - 3,408
     - 114,000
   * - top-10
     - tl1_top
     - final, GDS, hand-off
     - +30.0 / 0
     - -10.4 / -10.4
     - +7.5 / 0
     - 0
     - 0
     - 114,000
   * - signoff-slack-1
     - tl1_top
     - sign-off slack, electrical, clocks of top-10
     - +33.1 / 0
     - not run
     - +3.8 / 0
     - 0
     - 0
     - 114,000

   * - place-3
     - tl1_top
     - placement with repair
     - +86.7 / 0
     - +69.2 / 0
     - -2.1 / -9.0
     - 0
     - not routed
     - 110,864
   * - place-4
     - tl1_bank
     - placement with repair, same as place-3
     - +156.5 / 0
     - +116.1 / 0
     - -1.9 / -84.8
     - 0
     - not routed
     - 18,491
   * - ci-3
     - tl1_bank
     - global placement only
     - +80.7 / 0
     - +40.3 / 0
     - -2.2 / -93.1
     - 0
     - not routed
     - 18,491
   * - h3-1
     - tl1_bank
     - final, timed without wires
     - +227.3 / 0 (no wires)
     - +199.4 / 0 (no wires)
     - -15.3 / -189.8 (no wires)
     - 0
     - 0
     - 19,318
   * - h3-2
     - tl1_bank
     - final, timed without wires
     - +227.3 / 0 (no wires)
     - +199.4 / 0 (no wires)
     - -15.3 / -189.8 (no wires)
     - 0
     - 0
     - 19,318
   * - h3-4
     - tl1_bank
     - final, stopped on clock slew 87 ps
     - not read
     - not read
     - not read
     - 0
     - 0
     - 19,318
   * - h3-6
     - tl1_bank
     - final
     - +138.2 / 0
     - +110.3 / 0
     - +6.1 / 0
     - 0
     - 0
     - 19,318
   * - h3-7
     - tl1_bank
     - final, whole sign-off stopped on equiv
     - +137.3 / 0
     - +109.4 / 0
     - +7.4 / 0
     - 0
     - 0
     - 19,318
   * - signoff-1
     - tl1_bank
     - whole sign-off of h3-8: FAIL on ir and record
     - +121.7 / 0
     - not run
     - +3.9 / 0
     - 0
     - 0
     - 19,318
   * - signoff-ir-1
     - tl1_bank
     - sign-off power, ir, routing, drc of h4-1: pass
     - not run
     - not run
     - not run
     - 0
     - 0
     - 19,318
   * - h4-3
     - tl1_bank
     - placement, stopped (blockage over halos), taken back
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 19,318
   * - top-3
     - tl1_top
     - clock tree
     - -13.2 / -15.0
     - -32.8 / -54.2
     - +11.3 / 0
     - 1 track (trial)
     - not routed
     - 114,000
   * - top-6
     - tl1_top
     - global route
     - -1.3 / not read
     - not read
     - +6.4 / 0
     - 1 track
     - not routed
     - 114,000
   * - top-7
     - tl1_top
     - final, stopped on clock slew 65.4 ps
     - +11.6 / not read
     - -28.8 / not read
     - +6.2 / 0
     - 0
     - 0
     - 114,000
   * - top-9
     - tl1_top
     - final, stopped on clock slew 82.5 ps
     - +48.6 / not read
     - +8.2 / not read
     - +8.8 / 0
     - 0
     - 0
     - 114,000
   * - signoff-top-1
     - tl1_top
     - whole sign-off of top-10, ended; structure and crossings failed
     - slack passed
     - not run
     - slack passed
     - 0
     - not reached
     - 114,000
   * - signoff-top-2
     - tl1_top
     - structure, crossings, levels, drc of top-10; stopped in levels and drc
     - not run
     - not run
     - not run
     - 0
     - not reached
     - 114,000
   * - h5-1
     - tl1_bank
     - GDS and views, rows cut under every halo
     - +100.5 / 0
     - +60.1 / 0
     - +8.0 / 0
     - 0
     - 0
     - 19,318
   * - signoff-3
     - tl1_bank
     - whole sign-off of h5-1: SIGNOFF PASS
     - +115.4 / 0
     - not run
     - +6.3 / 0
     - 0
     - 0
     - 19,318
   * - top-11
     - tl1_top
     - GDS, rows cut under every halo, tree nets over 40 um cut
     - +16.3 / 0
     - -1.2 / -1.5
     - +10.2 / 0
     - 0
     - 0
     - 114,737
   * - signoff-slack-2
     - tl1_top
     - slack, electrical, clocks of top-11: port skew failed
     - slack passed
     - not run
     - slack passed
     - 0
     - not run
     - 114,737
   * - top-12
     - tl1_top
     - final, trial with tree nets over 60 um cut (routed on 4 threads)
     - +33.8 / 0
     - +16.3 / 0
     - +6.8 / 0
     - 0
     - 0
     - 114,737
   * - top-12b
     - tl1_top
     - clock tree, trial with long tree nets' drivers upsized (40 um), stopped in routing
     - +5.5 / 0
     - -14.1 / -15.0
     - +7.0 / 0
     - not read
     - not routed
     - 114,737
   * - top-13
     - tl1_top
     - GDS, tree nets over 60 um cut
     - +33.8 / 0
     - +16.3 / 0
     - +6.8 / 0
     - 0
     - 0
     - 114,737
   * - signoff-top-3
     - tl1_top
     - whole sign-off of top-13: every check passed but record (a stale pending row)
     - +36.3 / 0
     - not run
     - +6.6 / 0
     - 0
     - 0
     - 114,737
   * - signoff-top-4
     - tl1_top
     - whole sign-off of top-13, no pending row: SIGNOFF PASS
     - +36.3 / 0
     - not run
     - +6.6 / 0
     - 0
     - 0
     - 114,737
   * - make-signoff-1
     - both
     - make signoff on h5-1 and top-13: SIGNOFF PASS at both levels, 14 checks passed
     - bank +115.4, top +36.3
     - not run
     - bank +6.3, top +6.6
     - 0
     - 0
     - 19,318 and 114,737
   * - flat-1
     - tl1_top with four h5-1 banks
     - flat timing, both modes, SS and FF
     - +16.1 / 0
     - -1.4 / -1.4
     - +6.8 / 0
     - not read
     - not read
     - 114,737
   * - goal-1
     - both
     - lock, placement and goals (bench at the top) of h5-1 and top-13: the outline goals pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - 19,318 and 114,737
   * - eco-bank-1
     - tl1_bank
     - ECO round 1 on h5-1: no change
     - not run
     - +60.1 / 0
     - +7.1 / 0
     - 0
     - 0
     - 19,318
   * - eco-top-1
     - tl1_top
     - ECO round 1 on top-13: 43 instances touched
     - not run
     - +27.9 / 0 (from +16.3)
     - +7.6 / 0 (from +6.8)
     - 0
     - 0
     - 114,737
   * - signoff-timing-top-eco-1
     - tl1_top
     - timing group of eco-top-1 at 1.0 GHz
     - not run
     - +35.6 / 0
     - +7.5 / 0
     - not run
     - not run
     - 114,737
   * - signoff-bank-eco-1
     - tl1_bank
     - whole 1.0 GHz sign-off of eco-bank-1, stopped: frozen, power and ir could not run
     - not run
     - +78.2 / 0
     - +6.3 / 0
     - 0
     - not reached
     - 19,318
   * - signoff-bank-eco-2
     - tl1_bank
     - whole 1.0 GHz sign-off of eco-bank-1: SIGNOFF OPEN, frozen listed as a tool miss
     - not run
     - +78.2 / 0
     - +6.3 / 0
     - 0
     - 0
     - 19,318
   * - signoff-top-eco-1
     - tl1_top
     - whole 1.0 GHz sign-off of eco-top-1 beside signoff-bank-eco-2, stopped: power and ir need the bank's finished run
     - not run
     - not read
     - not read
     - 0
     - not reached
     - 114,737
   * - signoff-top-eco-2
     - tl1_top
     - whole 1.0 GHz sign-off of eco-top-1: SIGNOFF OPEN, levels open after the bank's OPEN
     - not run
     - +35.6 / 0
     - +7.5 / 0
     - 0
     - 0
     - 114,737
   * - frozen-bank-eco-1
     - tl1_bank
     - frozen check of eco-bank-1 from the base's routed netlist
     - not run
     - not run
     - not run
     - not run
     - not run
     - 19,318
   * - signoff-bank-eco-3
     - tl1_bank
     - whole 1.0 GHz sign-off with the frozen table from the netlist, stopped after about ten minutes (every check
       run by then passed), since release-1 ran the same configuration on the same layout
     - not run
     - not read
     - not read
     - not run
     - not run
     - 19,318
   * - release-0
     - both
     - make signoff from a clean clone of 60b3caf, stopped in the bank's clock tree after a minute, to take the
       change that writes the top's views without driving cells (ca39868)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - release-1
     - both, both revisions
     - make signoff from a clean clone of ca39868: SIGNOFF PASS at all four configurations, 23 checks passed
     - bank +115.4, top +36.3
     - bank +78.2, top +35.6
     - bank +6.3, top +6.6 (960 MHz); bank +6.3, top +7.5 (1.0 GHz)
     - 0
     - 0
     - 19,318 and 114,737
   * - release-bars-1
     - both, both revisions
     - signoff run --release on the layouts of release-1: SIGNOFF PASS at all four configurations
     - bank +115.4, top +36.3
     - bank +78.2, top +35.6
     - bank +6.3, top +6.6 (960 MHz); bank +6.3, top +7.5 (1.0 GHz)
     - 0
     - 0
     - 19,318 and 114,737
   * - fn-1
     - both
     - function group of the bench after the release (ae42d79): bench, coverage, gatesim and mutants passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

Runs place-0 to place-4 have the queue depth of 16; from cts-1 on it is 20. The top's area in top-1 to top-10
is approximate, since its outline follows the bank's. Rows h5-1 to top-13 give the flow's own reports for the
layout stages and the sign-off's figures for the sign-off runs.

Besides the layout runs, the sign-off command checked the sources in mutant runs of the top (27 of 30 and
19 of 20 caught, then 29 of 30 after the new tests) and of the bank (23 of 30, below the bar, before the new tests;
28 of 30 in signoff-2), and two CI trials ran `.ci/run` from clean clones with an empty HOME. The first, of a copy of the working files,
failed on the bank's equivalence (inconclusive after 10 minutes) and the keep-out check. The second, of commit
6689a58, passed with 13 checks and two listed misses in about 24 minutes, ten of them in an equivalence proof that
now takes about 35 s.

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

h4-1 and h4-2
-------------

The data SRAMs, drawing 8.7 mW each, dropped only 1.8 mV, while the tag SRAMs, at 3.7 mW, dropped 11.6 mV. The
current map showed that each tag SRAM was crossed by only two core M5 straps of 0.12 um, so most of the drop lay
along 2.4 to 3.0 um of its 0.096 um M4 supply pins and in two V5 via pairs carrying 2.3 mA each. Each tag SRAM now
has its own M5 straps at a 1.08 um pitch, tied to its M4 pins and to the core's M6 pin straps. The grid step clipped
those straps at each neighbour's halo, so the tag stack has one halo round it and none between its SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid over the tag SRAMs
     - Drop on VDD
     - Drop on VSS
   * - signoff-1 (h3-8)
     - two core M5 straps
     - 1.66 % (11.6 mV)
     - 1.66 % (11.6 mV)
   * - h4-1
     - M5 at 1.08 um, one halo round the stack
     - 0.73 % (5.1 mV)
     - 0.74 % (5.2 mV)

h4-2 gave every bank output a BUFx4 port buffer, kept from resizing, in place of the HB1xp67 that port buffering
picks by default, because at the top the bank's scan outputs drive some 80 um of wire (see top-3 below).

signoff-2
---------

The whole sign-off of h4-2 gave SIGNOFF PASS with 27 checks passed and the rest not applicable (frozen, antenna,
rebuilt, levels, goals, faults, and record, which this run wrote). Setup is +165.7 ps at SS and hold +8.1 ps at FF,
clock skew 26.3 ps, port skew 12.6 ps, clock slew 33.0 ps, IR drop 0.74 %, power 53.5 mW, mutants 93.3 % and
95 %, coverage 100 % of lines and branches. Its verdict lines are in ``signoff-2.tl1_bank.txt`` beside this file. The
DRC deck ran on 40 of the die's 198 windows, and the SRAMs' timing and power are estimates (typical views, and the
specification's power figures).

top-3 to top-10
---------------

The tree balanced each partition's clock pin against the latest sink of the partition's view (232 ps at SS)
rather than its register mean (146 ps), so the banks' registers ran about 100 to 180 ps ahead of the strip's. The
views now write the partition's mean register latency per corner, and the top's tree stage puts BUFx4 buffers ahead
of each partition's clock pin until the partition's registers meet the strip's mean arrival.

::

    Delayed the clock pin of u_bank0 by 3 buffers, from 259.6 to 336.7 ps: its registers at 483.0 ps against the strip's 476.2 ps

The overflow of top-2 lay at the mouth of the 21.6 um gap between the staging SRAMs, where the 512-bit fill bus leaves
for the middle partitions' pins through a 2.9 um band. The gap became 43.2 um (1 track of overflow in a trial), and
after top-5 put its 111 tracks in the same band, the staging SRAMs moved onto the core's south edge, which doubles
the band. top-4 stopped on the flow's SLVT cap at 29.3 %: the router's repair at global route had inserted 15,140
buffers against crosstalk on nets into and over the partitions, which no limit asks for.

::

    [INFO RSZ-9972] Found 5859 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 15140 buffers in 9523 nets.

With those cures off at the top, the repair inserts about 1,000 buffers. top-7 and top-9 routed cleanly but stopped
on the clock slew check (65.4 and 82.5 ps at the typical corner, limit 60 ps) on tree nets of 69 to 86 um in the band
above the staging SRAMs. A tree reach of 50 um (top-8) ended detailed routing with 3,408 violations over staging
SRAM 0, so the reach stays at 70 um and every tree net over 40 um gets a BUFx16f midway. top-10 routed with no
violation: setup +30.0 ps at 960 MHz and -10.4 ps at 1.0 GHz (one endpoint), hold +7.5 ps, SLVT 9.5 %, worst clock
slew 57.2 ps.

signoff-slack-1 and the top's whole run
---------------------------------------

The slack, electrical and clocks checks of the sign-off passed on top-10: setup +33.1 ps, hold +3.8 ps, clock skew
56.5 ps, port skew 30.9 ps, clock slew 58.4 ps. The partitions are timed through their Liberty views; flat timing
across the levels has not been run, and hold at the top has 3.8 ps. A whole sign-off of top-10 passed 23 checks
(among them equiv, rtl, slack, clocks, power, ir at 0.73 %, lvs, bench, coverage, routing and gatesim) and failed
structure and crossings before it was ended, with DRC, mutants, levels and record not reached:

::

    fail constant_output: 19 constant outputs not listed under [[allow]] what = "constant_output": axi_araddr[0], ...
    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": axi_rlast
    fail unlisted/func: 12 crossings with no [[crossing]] entry: u_core_reset_sync.stages[1] (core_clk) to
         u_command_cdc.u_status_sync.first_stage[5] (ring_clk), ...

The constant AXI fields and the unread ``axi_rlast`` follow from the fixed two-beat line reads, and the crossings
are the reset masks of the command and status levels; with their entries in the configuration, a run of structure
and crossings alone passes both.

A run of levels, structure, crossings and drc alone on top-10, with the new configuration entries, passed structure
(7 of 7) and crossings (7 of 7). Its levels and drc checks had not ended after 38 minutes on four cores and the run
was stopped, so the top's DRC and its levels check have not been judged.

h5-1 and top-11
---------------

The floorplan check had listed two bank cells 0.15 to 0.2 um inside the 2.0 um halo of tag SRAM 0. The tap step
cuts the rows only beside a macro, where its east or west halo lies, and leaves the rows under a south or north
halo whole. The DEF showed rows 21 to 28 running the whole width under the SRAM's south halo, and the legalizer had
put an inverter and a scan flop into their ends. The router's own row cut with a y halo left the same rows whole,
so the floorplan now splits every row that a macro or its halo covers before the tap step. Both levels then pass
the keep-out check with no cell in a halo.

::

    before   FAIL  keepouts/macro_halo: 2 cells inside the 2.0 um halo of 8 macros
    after    pass  keepouts/macro_halo: 0 cells inside the 2.0 um halo of 8 macros
             pass  keepouts/macro_halo: 0 cells inside the 2.0 um halo of 6 macros

The bank's routed setup fell from +156.1 (h4-2) to +100.5 ps in the flow's report (worst path from the queue head to the
registered ready), and sign-off reads +115.4 ps against +165.7 ps in signoff-2. The rebuilt bank is the one that
signoff-3 passed, with hold at +6.3 ps (8.1 ps before).

signoff-slack-2, top-12 and top-13
----------------------------------

On top-11, sign-off's clocks check failed one item:

::

    fail port_skew/func/SS/core_clk: 0.057411 ns (at most 0.052084), u_port_b1.ret_valid_q$_SDFF_PP0_/CLK at 0.6554,
         mean 0.598; 23 of 1038 port registers over

The 23 late registers (the port 1 request and return valid bits and low address bits) sat on a leaf behind one of
the 19 buffers that the tree stage puts midway on a tree net longer than 40 um. Each such buffer delays one branch
alone, and the tree builder never rebalances after it. Raised to 60 um, the cut made 7 buffers, and the port
registers' arrival spread fell from 97 to 30 ps at SS (the flow's SPEF, timed alone). The mean insertion fell from
632 to 541 ps, so setup improved and the top meets 1.0 GHz in the flow's report. The clock slew that the cut was
made for stays under its limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets cut
     - Port register arrival at SS (ps)
     - Setup at 960 MHz / 1.0 GHz (ps)
     - Hold (ps)
     - Worst clock slew, typical (ps)
   * - top-11
     - 19 over 40 um
     - 602 to 699, mean 632
     - +16.3 / -1.2
     - +10.2
     - 28.9
   * - top-13
     - 7 over 60 um
     - 527 to 557, mean 541
     - +33.8 / +16.3
     - +6.8
     - 51.4

top-12 was the same change routed on four threads as a trial. top-13 is its rebuild by make, with the same figures.
top-12b, run beside it, kept the 40 um cut but first upsized the driver of each long net to BUFx16f (12 nets), and
cut only where the driver was already the largest (7 nets). Its clock tree left setup at +5.5 ps and -14.1 ps at
1.0 GHz with a strip mean of 560 ps, worse than top-12, so it was stopped during routing and not taken.

Two other starts of this session were stopped before they gave figures: a rebuild of the bank begun before the row
cut was written (stopped in routing, since the floorplan was about to change), and a first start of the two top
trials through make with a copied flow folder, which began to rebuild the bank because the stage hashes include
the scripts' paths. The trials then ran their stages directly from a scratch folder.

CI was tried twice from clean clones with an empty HOME: commit ee717bc passed 15 checks in about 10 minutes, and
commit 25be572 passed 15 checks in about 12 minutes.

signoff-top-3
-------------

The whole sign-off of top-13, with ``--record``, passed 29 checks, among them drc (231 of the top's 1,152 windows,
no error beyond the stock markers), levels (the bank's signoff-3 on the same GDS), mutants, ir at 0.73 %, clocks
and slack (+36.3 ps at SS, +6.6 ps hold at FF). It failed only record:

::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row tl1_top:record: remove the row
    SIGNOFF FAIL tl1_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The row had stood for the missing record of the top, which this run wrote to ``signoff.csv``. With the row removed
the configuration has nothing pending. The verdict lines are in ``signoff-top-3.tl1_top.txt`` beside this file.
The run took 46 minutes on eight jobs, of which drc was 33.

signoff-top-4, a second whole run on the same layout without ``--record`` and with the row removed, gave
SIGNOFF PASS with 30 checks passed and record compared (17 of 17 figures within 2 %). Clock skew is 31.8 ps, port
skew 15.0 ps, clock slew 30.9 ps, insertion 507 ps, IR drop 0.73 %, power 241.3 mW, mutants 96.7 % and 95 %,
coverage 100 % of lines and 99.6 % of branches. Its verdict lines are in ``signoff-top-4.tl1_top.txt``. It took 55
minutes on six jobs.

flat-1 and the own target checks
--------------------------------

``make flat-timing`` linked the routed netlists of top-13 and of the bank h5-1 into one design, read the top's SPEF
and the bank's once for each of the four instances, and timed it at SS and FF in both modes. Every loaded net was
annotated. Flat setup is 19 ps worse than the top timed through the bank's views, because the port budgets count
from the mean clock arrival of all registers, which the banks' later clock raises. Hold is the same in both views.

::

    run            view             period setup WNS  setup TNS failing  hold WNS  hold TNS failing
    func_SS        flat             1041.7      16.1        0.0       0      21.3       0.0       0
    func_SS        hierarchical     1041.7      35.3        0.0       0      21.3       0.0       0
    func_FF        flat             1041.7     210.1        0.0       0       6.8       0.0       0
    func_FF        hierarchical     1041.7     216.7        0.0       0       6.8       0.0       0
    func_SS_1000   flat             1000.0      -1.4       -1.4       1      21.3       0.0       0
    func_SS_1000   hierarchical     1000.0      17.8        0.0       0      21.3       0.0       0

The shift mode passes with over 3.7 ns of setup. At 1.0 GHz one endpoint fails flat, from ``axi_arready`` into
the miss tracker's ``order_count[0]``, whose register is clocked 76 ps before the mean of all registers (560.9 ps)
from which the flat run counts the port budget. The timing ECO must take it.

``make port-clock`` read the clock arrival at the top's port registers (526.9 to 570.2 ps at SS, 29.2 ps from their
mean of 541.0 against the script's 30 ps) and at each bank's registers on its pins (12.6 ps of spread inside a bank,
means 552.9 to 569.7 ps). On the old top-10 the same script failed by 0.6 ps.

``make check-vt`` counted 0.24 % SLVT in the bank, 6.54 % in the top's own cells and 1.10 % in the whole block.
``make check-ir-share`` read both levels' sign-off drop maps: the bank drops 0.74 % of its 1.0 % share, the top
0.73 % of its 2.0 %, and a bank cell sees at most 1.46 % of the whole 3 % (u_bank0, VDD). ``make eco-size`` found
no failing endpoint at 1.0 GHz in either level timed alone (bank +72.4 ps, top +17.8 ps at SS, hold +7.3 and +6.8 ps
at FF). Each check was also run on a bad copy of its input and failed as it should (``check-vt-bad``,
``check-ir-share-bad``, ``flat-timing-bad`` with an 800 ps period and with one bank's SPEF left out).

make-signoff-1
--------------

``make signoff`` at commit 250bc9c found every stage of both levels unchanged, ran the bank's whole sign-off
(SIGNOFF PASS, record compared, 24 minutes on eight jobs), then the top's (SIGNOFF PASS, 40 minutes), then the own
checks, each with its failing counterpart where one exists:

::

    == pass tl1_bank-signoff (1413 s)      == pass flat-timing (1535 s)
    == pass tl1_top-signoff (2416 s)       == pass flat-timing-bad (571 s)
    == pass check-floorplan (12 s)         == pass port-clock (408 s)
    == pass scan-sim (15 s)                == pass check-vt, check-vt-bad (4 s each)
    == pass xprop (6 s)                    == pass check-ir-share, check-ir-share-bad (11 and 12 s)
    == pass fault-inject (1 s)             == pass eco-size (306 s)
    checks: 14 passed, 0 failed

The figures equal those of signoff-3, signoff-top-4 and flat-1.

goal-1
------

The specification's limits gained the frozen outline as a goal at both levels. ``signoff run --only
lock,placement,goals`` (with ``bench`` at the top, whose other goals read the workload) on h5-1 and top-13 passed:

::

    tl1_bank  PASS  goals  1 of 1 items passed   die_area_um2=19318 (at most 19,320)
    tl1_top   PASS  goals  3 of 3 items passed   die_area_um2=1.1474e+05 (at most 114,740)
                                                 bench_split_hit_chunks_per_cycle=4 bench_hit_latency_cycles=5

eco-bank-1 and eco-top-1
------------------------

The 1.0 GHz revision starts from the routed base layouts (h5-1 and top-13), one make stage a round. Each round reads
the functional constraints with ``core_period`` at 1000 ps and times the level on the router's extraction before and
after its changes (``reports/figures.txt`` of the round):

::

    tl1_bank base    setup_wns=60.1 setup_tns=0.0 setup_failing=0 hold_wns=7.1 hold_tns=0.0 hold_failing=0
    tl1_top  base    setup_wns=16.3 setup_tns=0.0 setup_failing=0 hold_wns=6.8 hold_tns=0.0 hold_failing=0
    tl1_top  round1  setup_wns=27.9 setup_tns=0.0 setup_failing=0 hold_wns=7.6 hold_tns=0.0 hold_failing=0

The bank meets 1.0 GHz as routed, so its round 1 changes nothing and writes the base layout as the revision's. The
top alone meets 1.0 GHz by 16.3 ps, but flat timing missed by 1.4 ps (flat-1, on the flow's parasitics) or 1.7 ps (the sign-off's,
with the base's runs pointed at 1000 ps) from ``axi_arready`` into ``u_miss_tracker.order_count[0]``. That register is
clocked 58 ps before the top's mean arrival (484.6 against 542.5 ps at SS), and the flat run counts the port budget
from the mean over the banks' registers as well, about 18 ps later. The path itself held a hold buffer and an
AO21x2 with 19.8 fF and a 133 ps slew on its output:

::

    axi_arready (in)                     1104.4   input delay 550.0 from the mean arrival 542.5
    input4276/Y   (BUFx6f_ASAP7_75t_SL)  1126.0
    ...
    hold9809/Y    (BUFx2_ASAP7_75t_R)    1240.8
    _15813_/Y     (AO21x2_ASAP7_75t_L)   1308.3   19.8 fF, slew 133.0
    _15814_/Y     (INVxp67_ASAP7_75t_L)  1348.1
    _15815_/Y     (AO33x2_ASAP7_75t_R)   1418.3
    order_count[0] required              1434.6   slack 16.3 (top alone)

The clock tree is frozen, so the fix is on the data path. The top's round 1 holds the 166 cells that drive clock nets
in place and untouched, removes the fillers, repairs setup to a 40 ps margin with sizes, Vt swaps and buffers only
(``-sequence {size vt_swap buffer}``, no pin swaps, cloning or cell moves), repairs hold to 5 ps, legalizes, routes
the changed nets incrementally and fills the rows again. The 40 ps covers the 18 ps offset with room for extraction,
and only nine endpoints lay under it. The router left no marker and no antenna violation. Among its changes,
``_15813_`` and ``_15814_`` went to SLVT, the scan output buffers were upsized, and hold repair added 24 buffers.

``make touch-count`` compared each level's routed base with the revision's database:

::

    level     touched       added  resized  Vt-swapped  both  moved   limit (4 %)
    tl1_bank  0 of 26,180   0      0        0           0     0       1,047
    tl1_top   43 of 16,572  24     8        7           4     1       662     (0.26 %)

Macro places, supply shapes, pin shapes and the cells that drive clock nets are unchanged at both levels. The SLVT
share is 0.24 % in the bank, 6.55 % in the top (6.54 % in the base) and 1.10 % in the whole block (``make
check-vt-eco``). Both rounds are proved equal to the base's final netlist, register by register
(``make eco-equiv``), each with the verdict ``EQUIVALENT (exit 0) ... mode strict, register by register``: the bank
with 5,117 registers paired in 2.2 s, the top with its four partitions' netlists and 22,936 registers paired in
3.4 s, the SRAMs compared at their pins.

signoff-timing-top-eco-1
------------------------

``signoff run signoff/tl1_top_eco.toml --only timing`` on eco-top-1, with the 1.0 GHz bank's views, passed all eight
timing checks: setup +35.6 ps at SS, hold +7.5 ps at FF, clock skew 31.8 ps, port skew 15.0 ps, clock slew 30.9 ps.

signoff-bank-eco-1 and signoff-bank-eco-2
-----------------------------------------

The first whole run of ``signoff/tl1_bank_eco.toml`` stopped three checks. ``power`` and ``ir`` could not run,
because the workload ran the clock at the base period (``the workload test=workload runs core_clk at 1.042 ns, and
the mode func signs it off at 1 ns``). The configuration now passes the bench ``+period_ns=1.0`` for the power run.
``frozen`` could not run either:

::

    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself

The check refuses a final DEF that equals its start byte for byte, which is what a round that changes nothing
writes. The run was stopped once these were seen. For signoff-bank-eco-2 the check stood in ``signoff/pending``
with a reason that started with ``tool:``, and the touch count stood in for it (nothing touched; macros, supply
shapes, pins and the 324 clock tree cells unchanged).

signoff-bank-eco-2, with the period and the pending row, gave SIGNOFF OPEN: 28 checks passed and frozen stood open
under its tool row. Setup is +78.2 ps at SS and 1.0 GHz, hold +6.3 ps at FF, IR drop 0.76 %, power 54.4 mW, and the
mutants drawn with seed 1 were all caught (100 % and 100 %). The deck drew 40 of the die's 198 windows with seed 1;
together with the base runs' 40, 63 of the 198 windows have been checked on this layout (``make drc-windows``). Its
verdict lines are in ``signoff-bank-eco-2.tl1_bank_eco.txt``.

signoff-top-eco-1
-----------------

The top's first whole 1.0 GHz run started two minutes after signoff-bank-eco-2. Its ``power`` and ``ir`` checks read
the bank's run for the partitions' power and found no report yet
(``macro.report: there is no file build/signoff/tl1_bank_eco/report.json``), so it was stopped. The top's run now
starts only once the bank's has ended, in ``make signoff`` too.

signoff-top-eco-2
-----------------

The top's whole 1.0 GHz run, started after signoff-bank-eco-2 had ended, passed 29 checks. Its frozen check passed
all six items (ports, pins, pin order, outline, logic and clock tree against top-13's DEF), equiv and rtl passed
on the round's netlist, and timing gave setup +35.6 ps at SS and hold +7.5 ps at FF at 1.0 GHz, clock skew 31.8 ps,
port skew 15.0 ps, clock slew 30.9 ps and insertion 507 ps, as in the base. Power is 245.8 mW (241.3 mW at
960 MHz), IR drop 0.74 %, mutants with seed 1 93.3 % and 90 % (bars 85 % and 70 %), and the deck found nothing
beyond the stock markers in 231 windows drawn with seed 1. The only open check is levels, which follows the bank's
OPEN verdict:

::

    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN tl1_top_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The mutant run left four survivors, listed with the base runs' five in the record of the bench's new cases. The
verdict lines are in ``signoff-top-eco-2.tl1_top_eco.txt``.

frozen-bank-eco-1
-----------------

A frozen table may also start from a netlist, which shows the logic, ports and clock tree. The bank's 1.0 GHz
configuration now starts from the base's routed netlist with those three kept, and ``make touch-count`` holds the
pin shapes, the die and core outlines (added to its dump for this), the macro places and the supply shapes; its
bad case now also widens the die, and fails there. ``signoff run signoff/tl1_bank_eco.toml --only frozen`` passed
(3 of 3 items, 55 s), and the pending row was removed.

bench-1
-------

The sign-off's mutant runs left nine survivors over their draws: five in the base runs with seed 0 (three in the
bank, two in the top) and four in signoff-top-eco-2 with seed 1. Each survivor was applied by hand to a copy of the
RTL and run in the simulator. Four change what the ports show, and the bench now catches them (commit 70761b7):

.. list-table::
   :header-rows: 1

   * - Mutant
     - New case
     - Failing run and message with the mutant
   * - ``tl1_bank_slots.sv:131``, ``fill_onehot[2]`` stuck at 0 in the slot's send state
     - lockstep: after a divergence leaves slots waiting to be sent in the mirror bank, three mirrored misses
       must return on both ports, since each fill frees its slot in both banks
     - ``test=lockstep``: mirrored misses after the slots were freed, requests left after 2000 cycles
   * - ``tl1_miss_tracker.sv:166``, the condition that frees an entry after its fill inverted
     - misses: a miss waiting for a full tracker goes out no earlier than its freed entry allows
     - ``test=misses``, both seeds: read of the waiting miss sent in cycle 8922, before its entry was free
       (earliest 8923)
   * - ``tl1_bank_lookup.sv:335``, bit 2 of ``~fill_way_onehot`` inverted
     - AXI error: the set's other lines are read before the failed line is fetched again, on ports a0 and b0
     - ``test=axi_error``: old lines after the errored fill, 1 read for a predicted hit
   * - ``tl1_miss_tracker.sv:220``, a bank's offer stuck at 1 in the grant search
     - every isolated miss must show the same accept-to-read latency (7 cycles)
     - ``test=misses`` and ``test=axi_error``: read address 6 cycles after the request was taken, the first
       isolated miss took 7

All twelve runs pass on the RTL at both periods, in the simulator and in the sign-off's bench check at both levels
(16 of 16 and 15 of 15 items). The other four change nothing that the ports or the ring show, so no test was added:

- ``tl1_clock_gate.sv:9``, the clock of queue entry 6's gate inverted. The entry then loads at the falling edge the
  values it would load at the next rising edge, since every bank input and SRAM output changes at rising edges,
  and the credit limit never lets the entry be read in the cycle it is written. A zero-delay simulation cannot see
  it; it is a timing fault, which the layout's own clock tree and sign-off timing cover.
- ``tl1_bank_lookup.sv:283``, ``s2_advance`` stuck at 1 for ``s3_hit``. ``lookup_hit`` then differs only while
  ``lookup_valid`` is low, and its one reader, the lockstep comparator, ignores it then.
- ``tl1_top.sv:499``, the flush's ``fill_busy`` without ``crossbar_read | read_valid``. Both terms imply a tracker
  entry in its fill state, so the flush's drain condition is unchanged.
- ``tl1_bank_fill.sv:41``, the fill register's ``clear`` stuck at 0. At a flush's clear no fill is valid, and in a
  core reset the only effect is one write of the data SRAMs, which the cleared valid bits make unreadable.

The second and third were also checked by induction proofs of scratch harnesses, which are not kept in the
repository, so the reasoning above is what stands.

Two of the four catches above held only for the hand-made mutants, which acted on every instance. The sign-off's
mutants act on one copy of the logic: the tracker's free condition in one entry, and the errored fill's mask in one
set of one bank. Commit ae42d79 frees every tracker entry once in the tracker reuse case, and commit cc2f677 fails a
fill in every set of every bank and reads the set's other ways after it; each was then seen failing on the
sign-off's own mutant (``+signoff_mutant=100`` of the seed 0 draw and ``+signoff_mutant=22`` of the seed 1 draw, in
the sign-off's mutant bench rebuilt with the new cases) and passing on the RTL.

release-1
---------

``make signoff`` ran on commit ca39868 in a clean clone with an empty build folder, in 123 minutes. It rebuilt both
levels of both revisions to GDS, and every rebuilt layout equals the one in the records above byte for byte (final
DEF and netlist of the bank, the top and both ECO levels, and the top's synthesized netlist, compared with ``cmp``).
The two revisions of each level were signed off side by side at seven jobs each, the banks first:

::

    == pass tl1_bank-signoff (1312 s)         SIGNOFF PASS tl1_bank: 29 passed
    == pass tl1_bank-eco-signoff (1338 s)     SIGNOFF PASS tl1_bank_eco: 30 passed
    == pass tl1_top-signoff (2082 s)          SIGNOFF PASS tl1_top: 30 passed
    == pass tl1_top-eco-signoff (2123 s)      SIGNOFF PASS tl1_top_eco: 31 passed
    == pass check-floorplan, scan-sim, xprop, fault-inject, eco-equiv, touch-count, touch-count-bad
    == pass flat-timing (936 s), flat-timing-eco (1056 s), flat-timing-bad (461 s)
    == pass port-clock (335 s), port-clock-eco (404 s), port-clock-bad
    == pass check-vt, check-vt-eco, check-vt-bad, check-ir-share, check-ir-share-eco, check-ir-share-bad
    checks: 23 passed, 0 failed

The sign-off figures equal those of signoff-3, signoff-top-4, signoff-bank-eco-2 and signoff-top-eco-2, and each
run's record check compared them with ``runs/signoff.csv`` (17 of 17 at the tops). The 1.0 GHz bank's frozen check
passed from the base's netlist, so the top's levels check read a PASS. Flat timing from the sign-off runs' own
netlists and parasitics:

::

    revision   period   setup WNS at SS   hold WNS at FF   worst setup endpoint
    base       1041.7   +15.8 ps          +6.6 ps          axi_arready -> u_miss_tracker.order_count[0]
    1.0 GHz    1000.0   +15.2 ps          +7.5 ps          axi_arready -> u_axi_read.ar_line_q[27]

The known flat miss at 1.0 GHz (-1.7 ps on the sign-off's parasitics before the round) is closed with 15.2 ps to
spare. The port registers' clocks lie within 29.5 ps of their group's mean in both revisions (own bar 30 ps). The
IR share check reads 0.74 % and 0.73 % (base) and 0.76 % and 0.74 % (1.0 GHz) for the bank and the top.

``make handoff`` in the same clone then wrote the four hand-off folders in 11 s; each manifest names commit
ca39868 and the PASS of its level's run.

release-bars-1
--------------

``signoff run --release`` ran on each configuration in the same clone, on the layouts of release-1, the two banks
side by side and then the two tops. Nothing may stand open under the release bars, and each gave SIGNOFF PASS:

::

    SIGNOFF PASS tl1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tl1_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tl1_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tl1_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Their figures equal release-1's. The verdict lines of both are in ``release-1.txt``.

fn-1 and the CI trial
---------------------

After the release the bench gained the cases of bench-1 and a wider tracker reuse case (commit ae42d79). ``signoff
run --only function`` then passed at both levels on the base configurations: bench, coverage, gatesim and mutants.
The top's draw caught 29 of 30 and 20 of 20 (the tracker's free condition, which survived before, is now caught;
``tl1_top.sv:499`` survives), and the bank's 29 of 30 and 19 of 20 (``tl1_bank_slots.sv:131`` is now caught;
``tl1_clock_gate.sv:9`` and ``tl1_bank_lookup.sv:283`` survive). After commit cc2f677, ``signoff run
signoff/tl1_top_eco.toml --only mutants --seed 1`` drew the set of signoff-top-eco-2 again and caught 29 of 30 and
19 of 20: only the fill register's ``clear`` (``tl1_bank_fill.sv:41``, in u_bank2 and u_bank1) survives. The
survivors of both draws are the four unobservable ones of bench-1.

A CI trial of commit 5f8c00c ran ``.ci/run`` from a clean clone with an empty HOME: 16 checks passed, 0 failed, in
about 15 minutes. A second trial, of commit b24739e with the final bench, also passed 16 checks with none failed,
in about 12 minutes.
