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

# Count the input budgets from the flat design's mean clock arrival
# Flat timing counts the port budgets from the mean arrival over the banks' registers too. On the 1.0 GHz layout of
# run mend-top-10, timed at 952.38 ps before the round, flat timing gave +0.7 ps on axi_rdata into
# u_axi_read.beat_data, where the top with the banks' views gave +5.3 ps. A second input budget 6 ps later lets the
# repair see the paths as flat timing does. Output budgets gain from the later mean, so they keep the top's own.
proc add_flat_input_budgets {} {
  global core_reference core_period request_inputs axi_inputs
  set flat_offset 6.0
  set_input_delay {*}$core_reference -max [expr {0.35 * $core_period + $flat_offset}] -add_delay $request_inputs
  set_input_delay {*}$core_reference -max [expr {0.55 * $core_period + $flat_offset}] -add_delay $axi_inputs
}
add_flat_input_budgets
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 > $reports/start_flat_inputs.rpt

# Repair setup with a margin of 10 ps, with sizes and Vt swaps only
# With buffers allowed, the routing of a trial round rewired a trunk net of the clock and moved the port registers'
# clocks by up to 0.9 ps, and route_round stops any round that rewires a trunk.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 10.0 -sequence {size vt_swap} -skip_last_gasp -skip_pin_swap \
  -skip_gate_cloning -max_utilization $max_utilization($level)

# Repair hold at the fast corner where it misses the margin
# The repair also pads endpoints that already meet the margin, and routing such buffers can rewire clock nets above
# the leaves.
if {[sta::worst_slack -min -scene fast] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization($level)
}

# Legalize the changed cells with the tree held in place, then route them
detailed_placement
release_clock_tree
set changes [list_changes $reports/changes.txt]
route_round

# Time the round on its extracted wires, with the top's own budgets and then with the flat ones
time_round round1
add_flat_input_budgets
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 > $reports/round1_flat_inputs.rpt
puts [format "figures tl1_top round1 with flat input budgets setup_wns=%.1f" [sta::worst_slack -max -scene slow]]
write_round
