# Svishtov-TL1

Svishtov-TL1 is the texture L1 cache of one shader-core pair of an automotive safety GPU, built in ASAP7. Four
16 KB bank partitions (`tl1_bank`, four-way, 64-byte lines, four 256x128 data SRAMs and four 64x28 tag SRAMs
each) serve two cores, banks 0-1 core A and banks 2-3 core B. The top (`tl1_top`) holds the port registers,
the 16-entry miss tracker with its AXI4 read master to L2, two 64x256 fill staging SRAMs with the fill crossbar,
the lockstep comparators, the mode-switch flush and a node of the chip's register ring. In split mode the banks
hold 64 KB of independent lines and return four chunks a cycle; in lockstep mode banks 2-3 mirror banks 0-1 and
every difference raises `fault_lockstep`. The base revision targets 960 MHz; a timing ECO on the routed database
raises it to 1.0 GHz.

![Placed top level](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip integrator's notes in [doc/integration.rst](doc/integration.rst)
and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

**Not signed off.** Both levels are synthesized at full size, placed on their designed floorplans and meet setup
at 960 MHz and at 1.0 GHz after placement. Clock trees, routing and a whole sign-off run are under way; every
open item stands in `signoff/pending`. The figures below come from the commit named in each row.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Split-mode hit throughput | at least 3.96 chunks a cycle | 4.00 | bench `test=workload`, a3149f2 |
| Hit latency, request port to return port | at most 6 cycles | 5 | bench `test=workload`, a3149f2 |
| Bank cells (synthesized) | about 21,000; at most 42,000 | 20,879 at queue depth 20 | synthesis, a3149f2 |
| Top cells (synthesized, banks apart) | about 15,000; at most 30,000 | 9,159 | synthesis, 29c8de6 |
| Bank setup at 960 MHz, SS, placed | 0 ps or more | +156.5 ps (depth 16) | runs place-3, 29c8de6 |
| Top setup at 960 MHz, SS, placed | 0 ps or more | +97.8 ps (depth 16) | runs place-4, 29c8de6 |
| Setup at 1.0 GHz, placed | 0 ps or more (ECO) | bank +116.1 ps, top +80.3 ps (depth 16) | runs place-3/4, 29c8de6 |
| Partition utilization | 52 % | 52.0 % at the floorplan | floorplan check, 29c8de6 |
| Top outline | 2:1, channels at most 12 um | 2.000, channels 10.0 um | floorplan check, 29c8de6 |
| SLVT share | at most 32 % of cells | bank 0.1 %, top 0.3 % (placed) | runs place-3/4, 29c8de6 |
| Static IR drop | bank 1.0 %, top 2.0 % | not measured yet | |
| Sign-off at 960 MHz | SIGNOFF PASS at every level | not run yet | |
| Sign-off at 1.0 GHz (ECO) | SIGNOFF PASS at every level | not run yet | |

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
