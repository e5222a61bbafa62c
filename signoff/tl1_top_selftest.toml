include = "signoff/tl1_top_selftest.limits.toml"
design = "designs/tl1_top_selftest.json"
patience = 2

# The self-test is a functional ECO on the grade's routed top, so the final netlist is compared with the synthesis of
# the patched RTL
[files]
synth = "build/tl1_top_selftest/synth/netlist.v"
def = "build/tl1_top_selftest/final/final.def"
gds = "build/tl1_top_selftest/final/final.gds"

# Frozen by the ECO: ports, pins, outline, placement and the clock tree of the grade
# The entries under except are what the change itself adds, removes or moves.
[frozen]
start = "build/tl1_top_1050/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # New sinks of the leaf clock nets: the eight INJECT bits of the command crossing, each with its request, its two
  # synchronizer stages and its seen bit, and the INJECTED status bit's two synchronizer stages
  "u_command_cdc.*[6]*",
  "u_command_cdc.*[7]*",
  "u_command_cdc.*[8]*",
  "u_command_cdc.*[9]*",
  "u_command_cdc.*[10]*",
  "u_command_cdc.*[11]*",
  "u_command_cdc.*[12]*",
  "u_command_cdc.*[13]*",
  # New sinks: the injection marker and its delayed copy, the difference flops, the kept INJECT and INJECTED
  "u_lockstep_compare.marker*",
  "u_lockstep_compare.difference_q*",
  "u_lockstep_compare.inject_kept*",
  "u_lockstep_compare.kept_target*",
  "u_lockstep_compare.quiet_q*",
  "u_lockstep_compare.control_candidate*",
  "u_lockstep_compare.injected*",
  # New sinks: the stored target of the last accepted INJECT in the ring
  "u_ring_node.selftest_target*",
  # Spare cells, placed in the grade's free sites and tied off, with their spare scan flops off the clock
  "spare_*",
  # Removed: the OR trees of the compares into the sticky lockstep fault and the registered control mismatch, which
  # the netlist update rebuilt from the patched synthesis with a tap for each group and pair's difference flop
  "_11967_", "_11976_", "_11985_", "_15950_", "_15955_", "_15960_", "_15965_", "_15970_", "_15975_", "_15986_",
  "_15987_", "_16089_", "_16106_", "_16111_", "_16121_", "_16122_", "_16123_", "_16128_", "_16138_", "_16148_",
  "_16153_", "_16173_", "_16184_", "_16190_", "_16195_", "_16203_", "_16205_", "_16207_", "_16212_", "_16217_",
  "_16221_", "_16226_", "_16231_", "_16236_", "_16237_", "_16242_", "_16247_", "_16252_", "_16273_", "_16278_",
  "_16281_", "_16286_", "_16291_", "_16295_", "_16296_", "_16301_", "_16302_", "_16304_", "_16306_", "_16307_",
  "remap6932", "remap6934", "remap6935", "remap6936", "remap6944", "remap6945", "remap6960", "remap7176", "remap7177",
  # Removed: buffers of the grade's repairs on the replaced compare nets
  "load_slew8235", "load_slew8244", "max_length5692", "rebuffer3739", "rebuffer551", "rebuffer9591", "rebuffer9592",
  # Removed: the ring node's command decode and read mux, and the command crossing's request and acknowledge terms,
  # which the SELFTEST register and the INJECT bits change
  "_13453_", "_13466_", "_13473_", "_13474_", "_13475_", "_13476_", "_13478_", "_13479_", "_13483_", "_15615_",
  "_15616_", "_15622_", "_15623_", "_15938_", "_15939_", "_16317_",
  # Moved: gates of the compares' OR trees and a buffer of the command crossing's request synchronizers that the
  # update gave another size, which the legalizer then shifted
  "_16074_", "_16079_", "_16084_", "_16098_", "_16101_", "_16116_", "_16133_", "_16143_", "_16158_", "_16163_",
  "_16168_", "_16443_", "rebuffer3610",
]
reason = "the self-test adds its logic and flops on the grade's routed top, with the ports, pins, outline and clock tree above the leaves kept and the grade's cells in place"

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

# Bank partition of the 1.05 GHz grade, hardened, which the self-test leaves as it is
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
reason = "the synthesis of the patched RTL has no scan; the grade's chains come from the base's layout, the new flops are stitched into them by the ECO, and the RTL ties every scan output low"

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
