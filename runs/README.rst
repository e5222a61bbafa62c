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

Runs place-0 to place-4 have the queue depth of 16, before it was set to 20.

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
