# Bank partition limits, 1.05 GHz speed grade

kind = "block"
kit = "asap7"

# Ceiling of twice the 21,000-cell estimate
cells = 42000

# Partition share of the 3 % static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis, the 1.0 GHz figures scaled to 1.05 GHz
[power]
macro_mw.fakeram_256x128 = 6.3
macro_mw.fakeram7_64x28 = 1.05

# Core clock, 1.05 GHz by timing ECO on the 1.0 GHz revision
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952381
uncertainty_ns = [0.008, 0.028572]

# Scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Frozen outline: the partition at 52 % utilization, 19,317.6 um2 at the RTL freeze
[[goal]]
figure = "die_area_um2"
max = 19320
