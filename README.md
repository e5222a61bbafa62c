# Svishtov-TL1

Svishtov-TL1 is the texture L1 cache of one shader-core pair of an automotive safety GPU, built in ASAP7. Four
16 KB bank partitions (`tl1_bank`, four-way, 64-byte lines, four 256x128 data SRAMs and four 64x28 tag SRAMs
each) serve two cores, banks 0-1 core A and banks 2-3 core B. The top (`tl1_top`) holds the port registers,
the 16-entry miss tracker with its AXI4 read master to L2, two 64x256 fill staging SRAMs with the fill crossbar,
the lockstep comparators, the mode-switch flush and a node of the chip's register ring. In split mode the banks
hold 64 KB of independent lines and return four chunks a cycle; in lockstep mode banks 2-3 mirror banks 0-1 and
every difference raises `fault_lockstep`. The base revision targets 960 MHz, a timing ECO on the routed database
raises it to 1.0 GHz, and one more ECO round on that revision gives the 1.05 GHz grade.

![Routed top level](doc/layout.png)

The routed top of run top-13: the four partitions along the north in the order 0, 2, 1, 3, and the south strip
with the two staging SRAMs at its centre. The picture is drawn by `flow/picture.tcl` (`make tl1_top-layout-picture`).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip integrator's notes in [doc/integration.rst](doc/integration.rst)
and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

**Release 1.0 is commit ca39868, and both revisions are signed off at both levels.** The release run (release-1
in `runs/`) rebuilt every level of both revisions from a clean clone with an empty build folder and gave SIGNOFF
PASS for the bank and the top at 960 MHz (`signoff/tl1_bank.toml`, `signoff/tl1_top.toml`) and at 1.0 GHz
(`signoff/tl1_bank_eco.toml`, `signoff/tl1_top_eco.toml`), then ran every own check: 23 checks passed, 0 failed, in 123 minutes. `signoff run --release` on the same layouts
gave SIGNOFF PASS at all four configurations (release-bars-1), and `make handoff` there wrote the views of both
levels and revisions with their manifests. The 1.0 GHz
revision was built by one timing ECO round at each level on the routed base (scripts in `eco/`). The bank meets
1.0 GHz as routed and its round changes nothing; the top's round touched 43 of its 16,572 instances (0.26 %,
against 4 %). Both rounds are proved equal to the base's routed netlists, register by register. The RTL is frozen
at commit a3149f2 (see the specification, section RTL freeze). `signoff/pending` lists no open item.

Every figure below comes from release-1 at commit ca39868 unless its row names another run. The run records are
in `runs/`.

| Target | Limit | Base, 960 MHz | 1.0 GHz revision |
|---|---|---|---|
| Split-mode hit throughput | at least 3.96 chunks a cycle | 4.00 | 4.00 |
| Hit latency, request port to return port | at most 6 cycles | 5 | 5 |
| Bank cells | about 21,000; at most 42,000 | 20,871 synthesized (depth 20) | 26,172 in the routed netlist that the round starts from |
| Top cells, banks apart | about 15,000; at most 30,000 | 9,153 synthesized | 16,566 in the routed netlist that the round starts from |
| Bank setup / hold, routed and extracted | 0 ps or more | +115.4 ps at SS, +6.3 ps at FF | +78.2 ps at SS, +6.3 ps at FF |
| Top setup / hold, routed and extracted | 0 ps or more | +36.3 ps at SS, +6.6 ps at FF | +35.6 ps at SS, +7.5 ps at FF |
| Top clock skew / port skew / clock slew | within the sign-off's bars | 31.8 ps / 15.0 ps / 30.9 ps | 31.8 ps / 15.0 ps / 30.9 ps |
| Flat setup / hold across the levels, both modes | 0 ps or more | +15.8 ps at SS, +6.6 ps at FF | +15.2 ps at SS, +7.5 ps at FF |
| Clock at the port registers (own script) | within 30 ps of the group's mean | 29.5 ps at SS | 29.5 ps at SS |
| Static IR drop, bank / top | 1.0 % / 2.0 % | 0.74 % / 0.73 % | 0.76 % / 0.74 % |
| Power on the workload (estimate) | | bank 53.4 mW, top with banks 241.3 mW | bank 54.4 mW, top with banks 245.8 mW |
| SLVT share, bank / top / block | at most 32 % of cells | 0.24 % / 6.54 % / 1.10 % | 0.24 % / 6.55 % / 1.10 % |
| ECO touch count | at most 4 % of a level's instances | | bank 0 of 26,180, top 43 of 16,572 (0.26 %) |
| Outline | bank 52 % utilization, at most 19,320 um2; top 2:1, channels at most 12 um, at most 114,740 um2 | 19,318 um2 (51.9 % at the floorplan); 114,737 um2, 2.000, channels 10.0 um | the same dies, by the frozen check and the touch count |
| Mutants caught, all / control | 85 % / 70 % | bank 93.3 % / 95 %, top 96.7 % / 95 % | bank 100 % / 100 %, top 93.3 % / 90 % (another draw) |
| Coverage, lines / branches | 90 % | bank 100 % / 100 %, top 100 % / 99.6 % | the same |
| DRC, LVS | no error beyond a stock block's | none beyond the stock markers; LVS pass | none beyond the stock markers; LVS pass |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels |

The outline's utilization and 2:1 figures come from the floorplan check of top-13 (commit 9368567). After the
release the bench gained cases that catch four mutants which had survived the sign-off's draws (commits 70761b7
and ae42d79, records bench-1 and fn-1 in `runs/`). With them the function checks of both levels pass again (run
fn-1): mutants caught 29 of 30 and 20 of 20 at the top, 29 of 30 and 19 of 20 in the bank, and 29 of 30 and
19 of 20 in the 1.0 GHz top's draw. The release's own figures above were made before these cases.

**Closed:** every target of the table at both revisions, the four whole sign-offs and the release bars, the ECO
touch limit, flat timing across the levels and the hand-off of both revisions. **Open:** nothing fails, and
`signoff/pending` is empty. What was not checked or rests on estimates is listed below. The own port-clock check
passes with 0.5 ps to spare against its 30 ps bar.

The DRC deck of the sign-off draws a sample of 10 um windows in each run, and the 1.0 GHz runs draw with another
seed. Over the runs of the released layouts it has drawn 63 of the bank's 198 windows (whose layout is the same in
both revisions) and 339 of the top's 1,152 (231 in each revision, whose layouts differ in 43 instances), counted by
`make drc-windows` on release-1; the rest was not checked. The SRAMs have typical timing views only, and their power comes from the
specification's figures, so the slack on SRAM paths, the power and the IR drop are estimates. Four mutants that
survived the sign-off's draws change nothing visible at the ports or the ring, and stand listed with their
reasons in the record bench-1.

## Building and testing

You need the `signoff` command, which is this project's sign-off: only its SIGNOFF PASS counts as signed off.
You also need the synthesis, place-and-route, simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge, Verilator, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The protocol models need the Debian package `rumur`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lock, design and bench checks of `signoff` at both levels and the lock check of the ECO revisions'
configurations, the formal proofs and their failing inputs, the flow of the bank through placement with its
equivalence check and early sign-off, the early sign-off of the top, the floorplan and scan target check of both
placed levels (and its failure on a broken layout), the scan shift simulation, the four-state reset simulation and
the lockstep fault injection, each with its failing counterpart, and ends with a count of passed and failed checks.
Other targets (`<rev>` is `eco` for the 1.0 GHz revision or `1050` for the 1.05 GHz grade):

| Target | What it does |
|---|---|
| `make tl1_bank-place`, `make tl1_top-place` | synthesis, floorplan and placement of a level, into `build/<level>/` |
| `make tl1_bank-equiv`, `make tl1_top-equiv` | proves a placed netlist equal to the RTL |
| `make tl1_bank-<rev>-gds`, `make tl1_top-<rev>-gds` | an ECO revision: its rounds, final views and GDS, into `build/<level>_<rev>/` |
| `make eco-equiv`, `make eco-equiv-1050` | proves each ECO round equal to the base's routed netlist |
| `make touch-count` | counts the instances that every ECO round touched since the base, against 4 %, and compares the frozen outline, pins, macros, grid and clock tree |
| `make formal`, `make formal-bad` | proves the queue pointers' range and the two kept mutant judgements, and shows each proof failing on a broken copy |
| `make model` | checks the two protocol models in `model/` (outside CI) |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make flat-timing`, `make flat-timing-<rev>` | times the top with the four banks' routed netlists linked in, from the sign-off runs' netlists and parasitics, both modes at SS and FF |
| `make port-clock`, `make port-clock-<rev>` | reports the clock arrival at the port registers of both levels, seen flat |
| `make check-vt`, `make check-ir-share` (and `-<rev>`) | hold each level to the SLVT cap and to its share of the static IR drop |
| `make drc-windows` | counts the DRC windows that the whole sign-off runs drew on each die |
| `make handoff` | writes the hand-off views of both levels and every revision, with manifests, into `build/handoff/` |
| `make signoff` | rebuilds the three revisions of both levels to GDS, runs the six whole sign-offs and then every own check (outside CI); `SIGNOFF_FLAGS=--release` makes each whole run judge the release bars too |

`build/` may be a link to a cache folder. Each stage keeps a hash of its inputs and is redone only when they
change. A revision's clock period is the `core_period` of the functional mode in its sign-off configuration.
