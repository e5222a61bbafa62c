# Top, 1.05 GHz round 1

source $::env(FLOW_DIR)/settings.tcl
set core_period $::env(CORE_PERIOD)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read.tcl
source $::env(ECO_DIR)/eco.tcl
set_routing_layers -signal $routing_layers($level) -clock $clock_routing_layers($level)

# Time the 1.0 GHz layout at 1.05 GHz
time_round start
note_instances
hold_clock_tree

# Repair setup with a margin of 45 ps
# At 952.38 ps the top alone keeps +10.1 ps on the sign-off parasitics, but flat timing misses by 4.8 ps on eight AXI
# input paths (axi_arready into u_axi_read.ar_line_q, axi_rdata into beat_data). Flat timing counts the port budgets
# from the mean arrival over the banks' registers too, which lies 20.7 ps after the top's own mean, and the
# u_axi_read registers are clocked about 80 ps before it. The margin covers that offset, the 12 ps that the 1.0 GHz
# round lost from repair to routing and 10 ps to spare. Of the 143 endpoints under 40 ps all but five start at an
# input port, so the margin falls almost only on the paths that flat timing judges more strictly.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 45.0 -sequence {size vt_swap buffer} -skip_last_gasp -skip_pin_swap \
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
