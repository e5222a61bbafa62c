include = "signoff/tl1_top_metal_fix.limits.toml"
design = "designs/tl1_top_metal_fix.json"
patience = 2

# Revision metal_fix changes only wires, vias and the connections of the self-test revision's spare cells, so the
# final netlist is compared with the synthesis of the RTL with both revisions' patches
[files]
synth = "build/tl1_top_metal_fix/synth/netlist.v"
def = "build/tl1_top_metal_fix/final/final.def"
gds = "build/tl1_top_metal_fix/final/final.gds"

# Frozen by the stepping: every cell of the self-test revision's final layout in its place with its master and
# orientation, fill included, and the ports, pins, outline and clock tree
[frozen]
start = "build/tl1_top_selftest/final/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  # The spare scan flop that holds DIVERGED: its clock pin moves from its group's tie net to
  # clknet_leaf_75_clock_trunk_net_3, a leaf net of core_clk with no clock gate above it, which adds it to that leaf's
  # sinks
  "spare_10_sdfhx1_0",
]
reason = "the stepping connects spare cells of the self-test revision in metal alone, and the one spare flop that it uses becomes a sink of a core_clk leaf net; no cell is added, removed, resized or moved"

# Fault flags, read by the safety controller through its own synchronizers
[[timing.port]]
name = "fault_*"
output_pct = [0.0, 50.0]

# Scan ports, half a period of the clock of their chain
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 50.0]

# Functional ports in scan shift keep their functional shares
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = "ret_*"
modes = ["shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_pct = [0.0, 50.0]

# Drivers and loads
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "axi_*"
load_ff = 6.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The workload runs the core clock at the revision's period
[power]
workload = "test=workload +period_ns=0.952381"

[[mode]]
name = "func"
sdc = ["constraints/tl1_top.func.sdc"]
vars = { core_period = "952.38" }

[[mode]]
name = "shift"
sdc = ["constraints/tl1_top.shift.sdc"]

# Staging SRAM
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Bank partition of the 1.05 GHz grade, hardened, which the self-test and metal_fix leave as they are
[[macro]]
name = "tl1_bank"
lef = "build/tl1_bank_1050/views/tl1_bank.lef"
gds = "build/tl1_bank_1050/final/final.gds"
lib = { SS = "build/tl1_bank_1050/views/tl1_bank_SS.lib", TT = "build/tl1_bank_1050/views/tl1_bank_TT.lib", FF = "build/tl1_bank_1050/views/tl1_bank_FF.lib" }
report = "build/signoff/tl1_bank_1050/report.json"

# Memories inside the bank
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the synthesis of the patched RTL has no scan; the chains are the self-test revision's, which metal_fix keeps, and the RTL ties every scan output low; the spare flop that holds DIVERGED keeps its scan input and scan enable tied low and joins no chain"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted at once and released through the two-stage reset synchronizers of each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the tester drives the resets, which it holds steady while shifting"

# Each domain's synchronized reset masks the levels it sends
[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stages[1]", "u_ring_reset_sync.stages[1]"]
modes = ["func"]
reason = "the sending domain's synchronized reset holds its command or status levels low while that domain is in reset, so the receiving synchronizer never samples an unreset register; it enters the same two-flop synchronizers as the levels"

# Ring to core commands, the eight INJECT bits of the self-test among them
[[crossing]]
scheme = "synchroniser"
from = ["u_command_cdc.request"]
reason = "fourteen one-hot command bits, six of the grade and one INJECT bit for each of the eight self-test targets, each held until acknowledged, each through its own two-flop synchronizer"

# Core to ring status, with the self-test's INJECTED level
[[crossing]]
scheme = "synchroniser"
from = ["u_command_cdc.acknowledge", "u_flush_seq.lockstep", "u_flush_seq.flushing", "u_flush_seq.switch_refused", "u_lockstep_compare.fault_lockstep", "u_lockstep_compare.injected", "u_axi_read.fault_axi"]
reason = "the handshake acknowledge and the status levels, INJECTED among them, each from a core register through its own two-flop synchronizer"

# Constant and unread AXI signals
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is one whole 64-byte line: two 32-byte beats of an INCR burst from a line-aligned address"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "the second beat of an ID ends its burst, since every burst has two beats, so the last flag carries nothing new"
