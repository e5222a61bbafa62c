# Svishtov-TL1

Svishtov-TL1 is the texture L1 cache of one shader-core pair of an automotive safety GPU, built in ASAP7. Four
16 KB bank partitions (`tl1_bank`, four-way, 64-byte lines, four 256x128 data SRAMs and four 64x28 tag SRAMs
each) serve two cores, banks 0-1 core A and banks 2-3 core B. The top (`tl1_top`) holds the port registers,
the 16-entry miss tracker with its AXI4 read master to L2, two 64x256 fill staging SRAMs with the fill crossbar,
the lockstep comparators, the mode-switch flush and a node of the chip's register ring. In split mode the banks
hold 64 KB of independent lines and return four chunks a cycle; in lockstep mode banks 2-3 mirror banks 0-1 and
every difference raises `fault_lockstep`. The base revision targets 960 MHz; a timing ECO on the routed database
raises it to 1.0 GHz.

![Routed top level](doc/layout.png)

The routed top of run top-10: the four partitions along the north in the order 0, 2, 1, 3, and the south strip
with the two staging SRAMs at its centre. The picture is drawn by `flow/picture.tcl` (`make tl1_top-layout-picture`).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip integrator's notes in [doc/integration.rst](doc/integration.rst)
and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

**Not signed off.** The bank partition `tl1_bank` passes its whole sign-off at 960 MHz (SIGNOFF PASS, run
signoff-2). The top `tl1_top` is routed with its clock tree and GDS, and its slack, electrical and clock checks
pass, but its whole sign-off has not run to a verdict, so the design as a whole is not signed off. The 1.0 GHz
timing ECO has not started. Open items and listed misses stand in `signoff/pending`; the run records are in
`runs/`. Each figure below names its run and the commit whose files made it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Split-mode hit throughput | at least 3.96 chunks a cycle | 4.00 | bench `test=workload`, CI trial from a clean clone | 6689a58 |
| Hit latency, request port to return port | at most 6 cycles | 5 | bench `test=workload`, CI trial from a clean clone | 6689a58 |
| Bank cells (synthesized, depth 20) | about 21,000; at most 42,000 | 20,865 | signoff-2 | dda461d |
| Top cells (synthesized, banks apart) | about 15,000; at most 30,000 | 9,159 | synthesis | 29c8de6 |
| Bank setup at 960 MHz, SS, routed and extracted | 0 ps or more | +165.7 ps | signoff-2 | dda461d |
| Bank hold, FF, routed and extracted | 0 ps or more | +8.1 ps | signoff-2 | dda461d |
| Bank setup at 1.0 GHz, SS, routed | 0 ps or more after the ECO | +115.7 ps (the flow's own report) | h4-2 | dda461d |
| Top setup at 960 MHz, SS, routed and extracted | 0 ps or more | +33.1 ps, hold +3.8 ps | signoff-slack-1 on top-10 | dda461d |
| Top setup at 1.0 GHz, SS, routed | 0 ps or more after the ECO | -10.4 ps (the flow's own report) | top-10 | dda461d |
| Bank static IR drop | 1.0 % | 0.74 % | signoff-2 | dda461d |
| Top static IR drop | 2.0 % | 0.73 % | whole sign-off of top-10, ended before its last checks | dda461d |
| Partition utilization | 52 % | 52.0 % at the floorplan, 54.8 % routed | floorplan check, signoff-2 | dda461d |
| Top outline | 2:1, channels at most 12 um | 2.000, channels 10.0 um | floorplan check at place-4 | 29c8de6 |
| SLVT share | at most 32 % of cells | bank 0.5 %, top 9.5 % | h4-2, top-10 | dda461d |
| Bank DRC, LVS | no error beyond a stock block's | none beyond the stock markers, on 40 of 198 windows; LVS pass | signoff-2 | dda461d |
| Sign-off at 960 MHz | SIGNOFF PASS at every level | bank PASS; the top's whole run passed 23 checks and was ended before drc, mutants, levels and record | signoff-2, runs/README.rst | dda461d |
| Sign-off at 1.0 GHz (ECO) | SIGNOFF PASS at every level | not started | | |

**Closed:** the bank's sign-off at 960 MHz, throughput and latency, cell counts, the floorplan targets except one
keep-out, the bank's IR share. **Open:** the top's whole sign-off (drc, mutants, levels and record not judged), flat
timing across the levels, two bank cells inside a tag SRAM's halo (listed in `signoff/pending`), the own scripts for
the SLVT share and the IR share per level, and the whole 1.0 GHz revision.

The SRAMs have typical timing views only, and their power comes from the specification's figures, so the
slack on SRAM paths, the power and the IR drop are estimates. The sign-off's DRC draws 40 of the bank's 198
windows; the rest was not checked.

## Building and testing

You need the `signoff` command, which is this project's sign-off: only its SIGNOFF PASS counts as signed off.
You also need the synthesis, place-and-route, simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge, Verilator, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The protocol models need the Debian package `rumur`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lock, design and bench checks of `signoff` at both levels, the flow of the bank through placement
with its equivalence check and early sign-off, the early sign-off of the top, the floorplan and scan target
check of both placed levels (and its failure on a broken layout), the scan shift simulation, the four-state
reset simulation and the lockstep fault injection, each with its failing counterpart, and ends with a count of
passed and failed checks. Other targets:

| Target | What it does |
|---|---|
| `make tl1_bank-place`, `make tl1_top-place` | synthesis, floorplan and placement of a level, into `build/<level>/` |
| `make tl1_bank-equiv`, `make tl1_top-equiv` | proves a placed netlist equal to the RTL |
| `make model` | checks the two protocol models in `model/` (outside CI) |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |

`build/` may be a link to a cache folder. Each stage keeps a hash of its inputs and is redone only when they
change.
