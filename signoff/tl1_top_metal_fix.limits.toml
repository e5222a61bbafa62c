# Top level limits, 1.05 GHz grade, metal-only stepping of the self-test revision

kind = "block"
kit = "asap7"

# Ceiling of twice the 15,000-cell estimate
cells = 30000

# Top share of the 3 % static drop
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for IR analysis, the 1.0 GHz figures scaled to 1.05 GHz
[power]
macro_mw.fakeram7_64x256 = 8.4

# Core clock, 1.05 GHz, as the self-test revision that the stepping starts from
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952381
uncertainty_ns = [0.008, 0.028572]

# Register ring clock, 100 MHz
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Requests, texture address unit adjacent
[[timing.port]]
name = "req_*"
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

# Returns, filter adjacent
[[timing.port]]
name = "ret_*"
modes = ["func"]
output_pct = [0.0, 40.0]

# AXI4 to L2, far side of the GPU
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0.0, 50.0]

# Split-mode hit throughput, four chunks a cycle
[[goal]]
figure = "bench_split_hit_chunks_per_cycle"
min = 3.96

# Uncontended hit latency
[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

# Frozen outline: the 2:1 top round the four partitions and their 10 um channels, 114,737 um2 at the RTL freeze
[[goal]]
figure = "die_area_um2"
max = 114740

# Self-test targets whose injection raised the lockstep fault on schedule, of the eight pair and group targets
[[goal]]
figure = "bench_selftest_targets_flagged"
min = 8

# Self-test targets whose real difference between the pass and the clear left the lockstep fault set after the clear, of the eight
[[goal]]
figure = "bench_window_divergences_flagged"
min = 8
