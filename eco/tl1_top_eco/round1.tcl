# Top, ECO round 1

source $::env(FLOW_DIR)/settings.tcl
set core_period $::env(CORE_PERIOD)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read.tcl
source $::env(ECO_DIR)/eco.tcl
set_routing_layers -signal $routing_layers($level) -clock $clock_routing_layers($level)

# Time the routed base at 1.0 GHz
time_round base
note_instances
hold_clock_tree

# Repair setup with a margin of 40 ps
# The top alone meets 1.0 GHz by 16 ps, but flat timing misses by 1.4 ps from axi_arready into
# u_miss_tracker.order_count[0]. Its register is clocked 58 ps before the top's mean arrival, and the port budget
# counts from the mean over the banks' registers too, which lies about 18 ps later. The margin covers that offset and
# leaves some for extraction; it reaches the nine endpoints under 40 ps, so the round stays small. Only sizes, Vt
# and buffers may change.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 40.0 -sequence {size vt_swap buffer} -skip_last_gasp -skip_pin_swap \
  -skip_gate_cloning -max_utilization $max_utilization($level)

# Repair hold at the fast corner
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization($level)

# Legalize the changed cells with the tree held in place, then route them
detailed_placement
release_clock_tree
set changes [list_changes $reports/changes.txt]
route_round

# Time the round on its extracted wires
time_round round1
write_round
