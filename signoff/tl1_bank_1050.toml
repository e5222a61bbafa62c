include = "signoff/tl1_bank_1050.limits.toml"
design = "designs/tl1_bank.json"

# The ECO rounds start from the routed base, whose netlist already holds the scan chains
[files]
synth = "build/tl1_bank/final/final.v"
def = "build/tl1_bank_1050/final/final.def"
gds = "build/tl1_bank_1050/final/final.gds"

# Frozen by the clock raise: logic, ports and clock tree, against the base's routed netlist
# The bank's round changes nothing, so its DEF equals the base's byte for byte, and the check refuses to compare a
# layout with itself. It compares the netlist here, and make touch-count holds the pins, outline, macros and grid.
[frozen]
start = "build/tl1_bank/final/final.v"
keep = ["logic", "ports", "clock_tree"]
reason = "the 1.05 GHz grade may only resize cells, swap their Vt, add buffers and move cells"

# Pin budgets, derived in the functional SDC
[[timing.port]]
name = "req_ready"
output_pct = [0.0, 50.0]

[[timing.port]]
name = "req_*"
input_pct = [0.0, 25.0]

[[timing.port]]
name = "core_rst_n"
input_pct = [0.0, 30.0]

[[timing.port]]
name = "flush_clear"
input_pct = [0.0, 30.0]

[[timing.port]]
name = "miss_grant"
input_pct = [0.0, 30.0]

[[timing.port]]
name = "fill_*"
input_pct = [0.0, 35.0]

[[timing.port]]
name = "ret_*"
output_pct = [0.0, 40.0]

[[timing.port]]
name = "miss_*"
output_pct = [0.0, 40.0]

[[timing.port]]
name = "idle"
output_pct = [0.0, 40.0]

[[timing.port]]
name = "lookup_*"
output_pct = [0.0, 35.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 50.0]

# Drivers and loads
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The workload runs the core clock at the revision's period
[power]
workload = "test=workload +period_ns=0.952381"

[[mode]]
name = "func"
sdc = ["constraints/tl1_bank.func.sdc"]
vars = { core_period = "952.38" }

[[mode]]
name = "shift"
sdc = ["constraints/tl1_bank.shift.sdc"]

# Data and tag SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# Staging SRAM of the top, simulated around the bank where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops and chains are put in after placement of the base, and the RTL ties every scan output low"
