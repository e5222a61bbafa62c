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

The routed top of run top-13: the four partitions along the north in the order 0, 2, 1, 3, and the south strip
with the two staging SRAMs at its centre. The picture is drawn by `flow/picture.tcl` (`make tl1_top-layout-picture`).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip integrator's notes in [doc/integration.rst](doc/integration.rst)
and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

**The base revision at 960 MHz is signed off:** the bank `tl1_bank` gives SIGNOFF PASS in run signoff-3 and the top
`tl1_top` in run signoff-top-4, and the project's own checks of the routed layouts (flat timing, clock at the port
registers, SLVT and IR shares) pass on the same layouts. The 1.0 GHz revision (timing ECO) has not started, so the
design as a whole is not signed off. `make signoff` at commit 250bc9c ran both whole sign-offs again (SIGNOFF PASS
at both levels) and every own check, and ended with 14 passed and 0 failed in 112 minutes. The RTL is frozen at
commit a3149f2 (see the specification, section RTL freeze). `signoff/pending` lists no open item. The run records
are in `runs/`, and each figure below names its run and the commit whose files made it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Split-mode hit throughput | at least 3.96 chunks a cycle | 4.00 | signoff-top-3, bench `test=workload` | 9368567 |
| Hit latency, request port to return port | at most 6 cycles | 5 | signoff-top-3, bench `test=workload` | 9368567 |
| Bank cells (synthesized, depth 20) | about 21,000; at most 42,000 | 20,865 | signoff-3 | 03adb1a |
| Top cells (synthesized, banks apart) | about 15,000; at most 30,000 | 9,153 | signoff-top-3 | 9368567 |
| Bank setup / hold at 960 MHz, routed and extracted | 0 ps or more | +115.4 ps at SS, +6.3 ps at FF | signoff-3 | 03adb1a |
| Top setup / hold at 960 MHz, routed and extracted | 0 ps or more | +36.3 ps at SS, +6.6 ps at FF; clock skew 31.8 ps, port skew 15.0 ps | signoff-top-4 | ee717bc |
| Flat setup / hold across the levels, 960 MHz | 0 ps or more | +16.1 ps at SS, +6.8 ps at FF, both modes | `make flat-timing` on top-13 and h5-1 | 89bc3ef |
| Setup at 1.0 GHz, SS, routed | 0 ps or more after the ECO | bank +72.4 ps, top +17.8 ps alone, flat -1.4 ps (1 endpoint) | `make eco-size`, `make flat-timing` | 89bc3ef |
| Clock at the port registers | within 30 ps of the group's mean (own script) | 29.2 ps at SS, top's core_clk port registers | `make port-clock` | 89bc3ef |
| Static IR drop, bank / top | 1.0 % / 2.0 % | 0.74 % / 0.73 %; a bank cell sees at most 1.46 % of the 3 % | signoff-3, signoff-top-3, `make check-ir-share` | 89bc3ef |
| Partition utilization | 52 % | 51.9 % at the floorplan, 54.8 % routed | floorplan check, signoff-3 | 03adb1a |
| Top outline | 2:1, channels at most 12 um | 2.000, channels 10.0 um | floorplan check of top-13 | 9368567 |
| SLVT share | at most 32 % of cells | bank 0.24 %, top 6.54 %, whole block 1.10 % | `make check-vt` | 89bc3ef |
| DRC, LVS | no error beyond a stock block's | none beyond the stock markers (bank 40 of 198 windows, top 231 of 1,152); LVS pass | signoff-3, signoff-top-3 | 03adb1a, 9368567 |
| Sign-off at 960 MHz | SIGNOFF PASS at every level | SIGNOFF PASS at both levels | signoff-3, signoff-top-4, make-signoff-1 | 03adb1a, ee717bc, 250bc9c |
| Sign-off at 1.0 GHz (ECO) | SIGNOFF PASS at every level | not started | | |

**Closed:** the base revision's sign-off at 960 MHz at both levels, flat timing across the levels, the clock at the
port registers, the SLVT share and the IR share of each level, throughput and latency, cell counts and the floorplan
targets. **Open:** the whole 1.0 GHz revision. Its size is known: the bank meets 1.0 GHz as routed, and the top
misses by 1.4 ps at one endpoint in flat timing (`axi_arready` into the miss tracker), against a touch limit of
662 instances. Its sign-off configuration needs the specification's limits for the 1.0 GHz clock, which the locked
limit files in `signoff/` do not hold yet (they give `core_clk` its 960 MHz period).

The SRAMs have typical timing views only, and their power comes from the specification's figures, so the
slack on SRAM paths, the power and the IR drop are estimates. The sign-off's DRC draws a sample of windows (40 of
the bank's 198 and 231 of the top's 1,152); the rest was not checked. The flat timing and the 1.0 GHz figures use
the flow's own extraction, not the sign-off's.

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
| `make flat-timing` | times the top with the four banks' routed netlists linked in, both modes at SS and FF, beside the hierarchical timing |
| `make port-clock` | reports the clock arrival at the port registers of both levels, seen flat |
| `make check-vt`, `make check-ir-share` | hold each level to the SLVT cap and to its share of the static IR drop |
| `make eco-size` | counts the failing endpoints and the cells on their paths at 1.0 GHz, against the 4 % touch limit |
| `make signoff` | rebuilds both levels to GDS, runs the whole sign-off of each and then every own check (outside CI) |

`build/` may be a link to a cache folder. Each stage keeps a hash of its inputs and is redone only when they
change.
