# Svishtov-TL1

Svishtov-TL1 is the texture L1 cache of one shader-core pair of an automotive safety GPU, built in ASAP7. Four
16 KB bank partitions (`tl1_bank`, four-way, 64-byte lines, four 256x128 data SRAMs and four 64x28 tag SRAMs
each) serve two cores, banks 0-1 core A and banks 2-3 core B. The top (`tl1_top`) holds the port registers,
the 16-entry miss tracker with its AXI4 read master to L2, two 64x256 fill staging SRAMs with the fill crossbar,
the lockstep comparators, the mode-switch flush and a node of the chip's register ring. In split mode the banks
hold 64 KB of independent lines and return four chunks a cycle; in lockstep mode banks 2-3 mirror banks 0-1 and
every difference raises `fault_lockstep`. The base revision targets 960 MHz, a timing ECO on the routed database
raises it to 1.0 GHz, and one more ECO round on that revision gives the 1.05 GHz grade. Revision `selftest` adds a
self-test of the lockstep comparators' alarm path and groups of spare cells to the grade's routed top, as a
functional ECO. Revision `metal_fix` is a metal-only stepping of revision `selftest`, built from its spare cells.

![Routed top level](doc/layout.png)

The routed top of run mend-top-12, the base of the mended RTL: the four partitions along the north in the order 0, 2,
1, 3, and the south strip with the two staging SRAMs at its centre. The picture is drawn by `flow/picture.tcl`
(`make tl1_top-layout-picture`).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip integrator's notes in [doc/integration.rst](doc/integration.rst)
and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

**Release 1.4 is commit 2a5c28d (record release-7 in `runs/`).** Its top RTL mends two design bugs that release
1.3 carries, and every revision is laid out again from it: the three speed revisions, revision `selftest` and
revision `metal_fix`. `make signoff SIGNOFF_FLAGS=--release` from a clean clone gives SIGNOFF PASS with the release
bars at all eight whole sign-offs, and every own check passes but two of revision `selftest`'s, which stand in
`signoff/pending`. Release 1.3 is commit 40e59f2 (release-6), release 1.2 is commit de9e423 (release-5), release 1.1
is commit afd5735 (release-2) and release 1.0 is commit ca39868 (release-1).

The two mends (commit 6ac6537; see the specification, section RTL freeze):

- An R beat was judged when it left the R input register. A stray beat on an ID whose AR was then taken while a
  staging read held the beat became that read's first beat, so the request returned another line's data with no
  error. The tracker now judges each beat as of its handshake, `fault_axi` rises two cycles after such a beat, and
  an ID stays in use until both of its read's beats have arrived.
- A request that one core alone sent in lockstep left the mirror bank with a slot that no fill names. Once the
  lockstep fault had been cleared, a FLUSH or a mode switch waited for that bank for ever. The compare now keeps an
  `offer_mismatch` note until the next flush clears the banks, and a flush with the note set drains as after a
  lockstep fault, discarding the requests in the banks. A flush whose banks agree keeps the normal drain.

The testbench has a case for each (commit a54059f): both fail on the RTL of release 1.3 and pass on the mended RTL,
which also passes every other run, and so do the patched copies of revisions `selftest` and `metal_fix`.

The bank's RTL is unchanged, and its three whole sign-offs on the rebuilt layouts give SIGNOFF PASS with the
recorded figures (signoff-mend-bank-2). The top's layout needed four changes to the flow, each from a failing run's
reports (records mend-top-1 to -12 in `runs/`): the staging SRAMs' clock is fed from the inner net whose arrival
matches their write registers (their write data had failed hold by up to 46 ps); the top is always routed globally
anew after the repairs, with slew repaired on the fresh routes; each partition's clock delay chain leads the
strip's mean arrival by at least 8 ps, which the partitions' scan outputs need at 1.05 GHz; and the clock tree
stage upsizes the tree buffers above a port group's latest registers until the group's top registers lie within
20 ps of their mean, which brought the AXI group from 31.1 to 17.9 ps (mend-top-12). The 1.0 GHz round changes
nothing, because the base meets 1.0 GHz as routed, and the grade's round touches 4 of the top's 17,556 instances.

Revision `selftest`'s ECO stages run on the new grade with three changes (records mend-selftest-2 to -6): the new
cells are kept out of the corners beside both staging SRAMs' pin edges while they are legalized, where the grade's
routing is full (111 and then 61 router markers there before); the netlist update's new loads of `ring_in_data[0]`
and `[1]` are moved behind those ports' buffers; and the repair aims 10 % below the slew and capacitance limits,
since the sign-off's extraction read 332 ps on two new nets that the router's kept under 320 ps. The revision
routes with no marker. It touches 641 instances beyond the grade (3.65 %, against 2 %) and 645 since the base
(3.67 %, within 4 %). Revision `metal_fix`'s map stage names the cells of the new self-test netlist, and it now
chooses the spare group for the DIVERGED logic by the setup slack that its taps take from the paths through them:
the group nearest by wire alone put 50 um of wire on the AND3 that drives the acting INJECT, and the route stage read
-40.2 ps at SS (metal-fix-layout-3). Every port group of both revisions meets the port clock check, so the stage
that moved four req_b0 port registers in release 1.3 is no longer built; its script,
`eco/tl1_top_metal_fix/clock.tcl`, stays in the tree and runs at commit 40e59f2.

**Revision selftest** (in release 1.2) lets the safety controller plant a difference in one compared group of one
mirrored pair through the new SELFTEST register and watch `fault_lockstep` and INJECTED rise (see the
specification, section Revision selftest). Its RTL, reference model and testbench changes are patches in
`eco/tl1_top_selftest/` that make applies to a copy of the sources, and its layout is a scripted ECO on the grade's
routed top: insert the new logic by the router's netlist update, place 16 groups of spare cells (224 cells), stitch
the 68 new flops into the scan chains, repair timing at 952.38 ps, route the changed nets with the clock trunks held,
then final views and GDS. The picture in the specification's section Spare cells marks the new cells and the spare
groups on the top. Its whole sign-off on the mended RTL (signoff-mend-selftest-2) gives SIGNOFF PASS, and the bench
flags all eight targets on the specification's cycle. The self-test covers the valid difference terms, the group and
pair ORs, the extra register of the control compares, the sticky bit and the pin. It does not cover the payload
difference bits and their OR trees, which the safety analysis has to cover by other means, and `make
selftest-coverage` shows both sides with stuck faults. Two of its own checks miss and stand in `signoff/pending`, so
**the revision is not signed off**: the touch count beyond the grade is 641 instances (3.65 %) against the
specification's 2 % (351), which release 1.3's layout also missed with 424 after three attempts (records
selftest-layout-1 to -5 in `runs/`), and the window divergence that the revision loses (0 of 8 flagged), which
revision `metal_fix` repairs.

**Revision metal_fix** (in release 1.3) is a metal-only stepping of revision `selftest`: it changes only wires, vias
and the connections of that revision's spare cells on its final routed top (see the specification, section
Revision metal_fix). It closes a hole in the self-test's sequence. After a target passes, a real single-cycle
difference between the controller's read of SELFTEST and its clear left no trace, since the clear removed the fault
and INJECTED together: `make window-divergence-selftest` flags 0 of 8 targets on revision `selftest` (record
window-divergence-1), which `signoff/pending` lists as that revision's known weakness. In revision `metal_fix` a
core-domain bit DIVERGED holds the lockstep fault through the clear that meets such a difference, and the bench flags
8 of 8. The ID register reads `16'h7C12`, with the revision code 2 in bits 3:0 (code 1 in every earlier revision),
and `make id-probe` runs the ID read and the integration notes' SELFTEST probe on the grade, on revision `selftest`
and on revision `metal_fix`. The RTL, reference model and testbench changes are patches in `eco/tl1_top_metal_fix/`,
applied after revision `selftest`'s. The layout stages map the new logic onto 13 spare cells found by query, the
core logic in group 10 and the ID logic in group 12, with the spare flop on an ungated `core_clk` leaf net 12.2 um
away, route the 28 changed nets with the clock trunks held, then write the final views, the GDS and the timing views;
the picture in the specification's section Revision metal_fix marks the used spares. Nothing is resynthesized: the
final netlist is proved equal to the synthesis of the RTL with both patches. Against revision `selftest`'s final
layout the sign-off's frozen check keeps the base layers, ports, pins, pin order, outline and clock tree, with the
spare flop as its one named exception, and counts 0 cells added, removed, resized or moved and 231 nets rerouted.
12 of the GDS's 38 layers differ (M2 to M7 and V1 to V6), and `make handoff` lists them. Its whole sign-off on the
mended RTL gives **SIGNOFF PASS** (signoff-mend-metal-fix-1, and with the release bars in release-7), and its own
checks pass (records mend-checks-2 and release-7).

Every figure below comes from the release run of commit 2a5c28d (record release-7): the layouts that make built
from an empty build folder in a clean clone, their eight whole sign-offs with the release bars, and the own checks
run on them. Those layouts are byte-equal to the ones of runs mend-top-12, mend-selftest-6 and metal-fix-layout-4,
and the figures equal those of their earlier sign-offs (signoff-mend-bank-2, signoff-mend-top-5 to -7,
signoff-mend-selftest-2 and signoff-mend-metal-fix-1) and own checks (mend-checks-2), but for revision
`metal_fix`'s mutant draw: with the flush cases now in the bench it catches 30 of 30 where it caught 29. The run
records are in `runs/`.

| Target | Limit | Base, 960 MHz | 1.0 GHz revision | 1.05 GHz grade | Self-test revision, 1.05 GHz | Revision metal_fix, 1.05 GHz |
|---|---|---|---|---|---|---|
| Split-mode hit throughput | at least 3.96 chunks a cycle | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 |
| Hit latency, request port to return port | at most 6 cycles | 5 | 5 | 5 | 5 | 5 |
| Window divergences flagged after the clear | at least 8 of 8 (revision metal_fix's goal) |  |  |  | **0 of 8** (`make window-divergence-selftest`), the listed weakness that revision `metal_fix` repairs | 8 of 8 |
| Bank cells | about 21,000; at most 42,000 | 20,871 synthesized (depth 20) | 26,172 in the routed netlist that the round starts from | the same | the grade's bank | the grade's bank |
| Top cells, banks apart | about 15,000; at most 30,000 | 9,217 synthesized, by the sign-off's count | 17,550 in the routed netlist that the round starts from | the same | 9,604 in the patched synthesis, by the sign-off's count; 18,184 cells in the routed top's netlist, 224 of them spare | 9,597 in the synthesis of the doubly patched RTL, by the sign-off's count; the routed top keeps revision `selftest`'s 18,184 cells, 13 of the spares now in use |
| Bank setup / hold, routed and extracted | 0 ps or more | +115.4 ps at SS, +6.3 ps at FF | +78.2 ps at SS, +6.3 ps at FF | +32.0 ps at SS, +6.3 ps at FF | the grade's bank | the grade's bank |
| Top setup / hold, routed and extracted | 0 ps or more | +48.7 ps at SS, +4.1 ps at FF | +31.2 ps at SS, +4.1 ps at FF | +17.5 ps at SS, +4.1 ps at FF | +3.3 ps at SS, +3.6 ps at FF | +3.3 ps at SS, +3.7 ps at FF |
| Top port skew / clock slew | within the sign-off's bars | port skew 17.0 ps at SS (bar 52.1 ps), clock slew 36.6 ps at TT (bar 60 ps) | port skew 17.0 ps (bar 50.0 ps), clock slew 36.6 ps | port skew 17.0 ps (bar 47.6 ps), clock slew 36.6 ps | port skew 18.4 ps at SS (bar 47.6 ps), clock slew 59.0 ps at TT (bar 60 ps) | port skew 19.7 ps at SS, clock slew 59.0 ps at TT |
| Flat setup / hold across the levels, both modes | 0 ps or more | +41.2 ps at SS, +1.5 ps at FF | +23.7 ps at SS, +1.5 ps at FF | +15.4 ps at SS, +1.5 ps at FF | +12.8 ps at SS, +2.2 ps at FF | +12.9 ps at SS, +2.3 ps at FF |
| Clock at the port registers (own script) | within 30 ps of the group's mean | 17.2 ps at SS (all core_clk port registers), AXI 16.0 ps | 17.2 ps at SS, AXI 16.0 ps (the base's tree) | 17.2 ps at SS, AXI 16.0 ps (the base's tree) | 22.8 ps at SS on the AXI registers | 22.9 ps at SS on the AXI registers |
| Static IR drop, bank / top | 1.0 % / 2.0 % | 0.74 % / 0.73 % | 0.76 % / 0.75 % | 0.80 % / 0.78 % | 0.80 % / 0.78 % | 0.80 % / 0.78 % |
| Power on the workload (estimate) |  | bank 53.4 mW, top with banks 241.3 mW | bank 54.4 mW, top with banks 245.9 mW | bank 57.1 mW, top with banks 257.9 mW | top with banks 258.1 mW | top with banks 258.1 mW |
| SLVT share, bank / top / block | at most 32 % of cells | 0.24 % / 8.07 % / 1.36 % | 0.24 % / 8.07 % / 1.36 % | 0.24 % / 8.08 % / 1.36 % | 0.24 % / 7.81 % / 1.36 % | 0.24 % / 7.81 % / 1.36 % |
| ECO touch count, since the base | at most 4 % of a level's instances |  | bank 0 of 26,180, top 0 of 17,556 (the round keeps the base) | bank 0, top 4 of 17,556 (0.02 %) | top 645 of 17,556 (3.67 %); beyond the grade **641 (3.65 %) against 2 % (351): miss**, pending | no touch budget: a metal-only stepping, 0 cells added, removed, resized or moved and 231 nets rerouted against revision `selftest` (frozen check) |
| Outline | bank 52 % utilization, at most 19,320 um2; top 2:1, channels at most 12 um, at most 114,740 um2 | 19,318 um2 (51.9 % at the floorplan); 114,737 um2, 2.000, channels 10.0 um | the same dies, by the touch count | the same dies, by the frozen check and the touch count | the same die, by the frozen check | the same die, by the frozen check |
| Mutants caught, all / control | 85 % / 70 % | bank 96.7 % / 95 %, top 96.7 % / 100 % | bank 100 % / 100 %, top 96.7 % / 95 % (another draw) | bank 100 % / 100 %, top 96.7 % / 95 % (a third draw) | top 100 % / 100 % (patched RTL, a fourth draw) | top 100 % / 95 % (doubly patched RTL, seed 4) |
| Coverage, lines / branches | 90 % | bank 100 % / 100 %, top 100 % / 99.6 % | the same | the same | top 100 % / 99.6 % (patched RTL) | top 100 % / 99.6 % (doubly patched RTL) |
| DRC, LVS | no error beyond a stock block's; antennas not checked, since the kit defines no antenna rules | none beyond the stock markers; LVS pass | none beyond the stock markers; LVS pass | none beyond the stock markers; LVS pass | none beyond the stock markers; LVS pass | none beyond the stock markers; LVS pass |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels; own checks pass | SIGNOFF PASS at both levels; own checks pass | SIGNOFF PASS at both levels; own checks pass | SIGNOFF PASS; not signed off, two own checks miss | SIGNOFF PASS; own checks pass |

The outline's utilization and 2:1 figures come from the floorplan check of top-13 (commit 9368567). The SLVT shares
come from `make check-vt` on the final netlists of each revision.

**Closed on the mended RTL:** the testbench cases of both mends, with every run passing, also on both revisions'
patched copies; the formal proofs; the eight whole sign-offs of the three speed revisions of both levels and of
revisions `selftest` and `metal_fix` (SIGNOFF PASS, with the release bars in release-7); flat timing, the port clock, IR share, SLVT, the touch count and
the equivalence of both rounds, the floorplan check, the scan shift, the four-state reset and the fault injection on
them; the window divergence case (8 of 8), the ID probe, the DIVERGED, bank and flush mutant sets and the stuck-fault
coverage table on the patched copies. The survivor of revision `metal_fix`'s draw in bank 0's lookup skid writes
the address of an empty skid entry, which nothing reads, and `make formal` proves that a copy of the lookup with it
gives every output unchanged in every cycle. The release run of release 1.4 passed from a clean clone, and its
hand-off was written with a manifest for each revision (release-7).
**Open:** revision `selftest`'s touch count beyond the grade (641 against 351, row `touch-count-selftest` of
`signoff/pending`) and its window divergence (row `window-divergence-selftest`, the hole that revision `metal_fix`
closes). DIVERGED itself is outside the self-test and the scan chains, so a stuck DIVERGED would
reopen the window unseen. The lookup and miss groups are never planted alone, since no request
at the ports makes a difference there without one in the port group. The sign-off's DRC drew 231 of the top's 1,152
windows for revision `metal_fix`, and 17 of the 245 nets that the stepping changes, the DIVERGED logic's own among
them, lie in none of them (`make drc-windows-metal-fix`).

The top's flat setup margin at 1.05 GHz is 15.4 ps in the grade (12.8 ps in revision `selftest` and 12.9 ps
in revision `metal_fix`). The ECO routing can rewire clock nets next to the nets it routes, so every round stops when
a clock net above the leaves changes. The DRC deck of the sign-off draws a sample of 10 um windows in each run, each
revision with a seed of its own, so most of each die's windows were not checked in any one run; `make drc-windows`
counts the windows drawn over the runs. The kit defines no antenna rules, so the router's antenna check and the
sign-off's have nothing to check, and antennas were not checked at either level in any revision. The SRAMs have
typical timing views only, and their power comes from the specification's figures, so the slack on SRAM paths, the
power and the IR drop are estimates.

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
the lockstep fault injection, each with its failing counterpart, the design and bench checks of revision
`selftest` and of revision `metal_fix` on their patched copies of the sources, and ends with a count of passed and
failed checks. Other targets
(`<rev>` is `eco` for the 1.0 GHz revision or `1050` for the 1.05 GHz grade; the self-test revision's checks take
`-selftest` and revision `metal_fix`'s `-metal-fix`):

| Target | What it does |
|---|---|
| `make tl1_bank-place`, `make tl1_top-place` | synthesis, floorplan and placement of a level, into `build/<level>/` |
| `make tl1_bank-equiv`, `make tl1_top-equiv` | proves a placed netlist equal to the RTL |
| `make tl1_bank-<rev>-gds`, `make tl1_top-<rev>-gds` | an ECO revision: its rounds, final views and GDS, into `build/<level>_<rev>/` |
| `make eco-equiv`, `make eco-equiv-1050` | proves each ECO round equal to the base's routed netlist |
| `make touch-count` | counts the instances that every ECO round touched since the base, against 4 %, and compares the frozen outline, pins, macros, grid and clock tree |
| `make formal`, `make formal-bad` | proves the queue pointers' range and that four surviving mutants change no output (the lookup's hit register and its skid, the status synchronizer's reset, the flush's fill term), and shows each proof failing on a broken copy |
| `make model` | checks the two protocol models in `model/` (outside CI) |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make flat-timing`, `make flat-timing-<rev>` | times the top with the four banks' routed netlists linked in, from the sign-off runs' netlists and parasitics, both modes at SS and FF |
| `make port-clock`, `make port-clock-<rev>` | reports the clock arrival at the port registers of both levels, seen flat |
| `make check-vt`, `make check-ir-share` (and `-<rev>`) | hold each level to the SLVT cap and to its share of the static IR drop |
| `make drc-windows` | counts the DRC windows that the whole sign-off runs drew on each die |
| `make handoff` | writes the hand-off views of both levels and every revision, with manifests, into `build/handoff/` |
| `make tl1_top-selftest-src`, `make tl1_top-selftest-synth` | copies `rtl/` and `tb/` to `build/tl1_top_selftest/src/` with the revision's patches applied, and synthesizes the patched RTL |
| `make tl1_top-selftest-gds`, `make tl1_top-selftest-views` | the self-test revision's ECO stages on the grade's routed top (insert, spares, stitch, repair, route), final views, GDS and timing views, into `build/tl1_top_selftest/` |
| `make touch-count-selftest`, `make tl1_top-selftest-equiv` | counts the revision's touched instances against the grade (2 %) and the base (4 %), spare cells apart, and proves its final netlist equal to the patched synthesis |
| `make selftest-coverage`, `make selftest-coverage-bad` | runs the revision's bench with one stuck fault of the alarm path at a time and compares the flagged targets with the specification's coverage table |
| `make tl1_top-selftest-picture` | draws the revision's top with its new cells and spare groups marked, into `build/tl1_top_selftest/final/` |
| `make tl1_top-metal-fix-src`, `make tl1_top-metal-fix-synth` | copies `rtl/` and `tb/` to `build/tl1_top_metal_fix/src/` with the self-test revision's patches and then revision `metal_fix`'s, and synthesizes the doubly patched RTL |
| `make tl1_top-metal-fix-gds`, `make tl1_top-metal-fix-views` | revision `metal_fix`'s stages on the self-test revision's final top (map, route), final views, GDS and timing views, into `build/tl1_top_metal_fix/` |
| `make window-divergence-selftest`, `make window-divergence-metal-fix` | runs the bench's window divergence case on either revision's patched copy; the first is a listed miss |
| `make id-probe`, `make diverged-mutants` | reads ID and runs the SELFTEST probe on the frozen RTL and both patched copies; runs six hand-made mutants of the DIVERGED logic, each of which must fail a bench run |
| `make bank-mutants`, `make flush-mutants` | runs hand-made copies of mutants that survived revision `metal_fix`'s sign-off bench, two in the bank and one in the flush's fault term, each of which must fail a bench run |
| `make tl1_top-metal-fix-equiv`, `make frozen-figures-metal-fix`, `make drc-windows-metal-fix` | proves the final netlist equal to the doubly patched synthesis; prints the frozen check's figures; counts the changed nets in the DRC windows that the sign-off drew |
| `make signoff` | rebuilds the three revisions of both levels, the self-test revision and revision `metal_fix` to GDS, runs the eight whole sign-offs and then every own check (outside CI); `SIGNOFF_FLAGS=--release` makes each whole run judge the release bars too |

`build/` may be a link to a cache folder. Each stage keeps a hash of its inputs and is redone only when they
change. A revision's clock period is the `core_period` of the functional mode in its sign-off configuration.
