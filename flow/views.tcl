# Partition views

# Time one corner per session, so that each view keeps its own clock-to-output delays
# The constraints leave out the port drivers, which would otherwise be counted into every arc of the view.
source $::env(FLOW_DIR)/settings.tcl
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
set port_drivers 0
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read.tcl
source $::env(TOOLS_DIR)/router.tcl

# Time the routed wires, with the port budgets taken from the tree's mean arrival
extract_routed_wires $platform_dir/rcx_patterns.rules
read_sdc $::env(SDC_FILE)

write_corner_model $view_corner ${level}_$view_corner $::env(STAGE_DIR)/${level}_$corner_code($view_corner).lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$level.lef
}

# Write the mean clock latency of the registers, against which the top's tree is balanced
set channel [open $::env(STAGE_DIR)/${level}_$corner_code($view_corner).latency w]
puts $channel [format %.1f [mean_clock_arrival core_clk $view_corner]]
close $channel
