# Routing

source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(TOOLS_DIR)/router.tcl
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set_routing_layers -signal $routing_layers($level) -clock $clock_routing_layers($level)

# Time the port budgets from the tree's mean arrival
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# Route globally, and stop on any overflow
foreach {layer adjustment} $route_adjustments($level) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
write_summary $reports/global_route.rpt "global route" global

# Repair slew, setup against the raised clock and hold on the global routes
# The top's repairs hold the nets into and over the partitions to their limits alone. Buffered besides against noise
# from neighbouring wires, which no limit asks for, they took 15,000 buffers and a 29 % SLVT share in the strip.
global_route -start_incremental
if {$level eq "tl1_top"} {
  skip_noise_repair
}
repair_design
repair_against_raised_clock -global_routing 1
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
write_summary $reports/repaired.rpt "global route, repaired" global

# Route globally anew, without the layer reserves, where the incremental routes of the repairs overflow, and always
# at the top
# Such overflow lies within the tracks that the reserves hold back, which detailed routing can use. At the top the
# repairs add about 2,000 cells, and the incremental session, which reports their nets as 0 rerouted, twice ended
# with no overflow on routes that detailed routing could not follow (9,443 and 7,701 violations left, at the strip's
# north edge). Every top that routed cleanly had been routed anew.
set channel [open $reports/repaired.rpt]
regexp -line {^overflow, tracks +([0-9]+)} [read $channel] -> overflow
close $channel
if {$overflow > 0 || $level eq "tl1_top"} {
  puts "Routing globally anew without the layer reserves, after $overflow tracks of overflow in the incremental routes"
  foreach {layer adjustment} $route_adjustments($level) {
    set_global_routing_layer_adjustment $layer 0.0
  }
  global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $reports/congestion_repaired.rpt
  estimate_parasitics -global_routing

  # Repair slew and load on the new routes, some of which run longer than the incremental ones
  # A fresh route once stretched a flop's net on the fill bus to 439 ps of slew. Timing and hold are left to the
  # repair after detailed routing, since a second timing repair here, with its hold buffers, overfilled the strip's
  # north edge.
  global_route -start_incremental
  repair_design
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
  estimate_parasitics -global_routing
  write_summary $reports/repaired.rpt "global route, repaired and routed anew" global
}
report_checks -path_delay max -scenes slow -group_path_count $report_path_count -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/setup_repaired.rpt
report_checks -path_delay min -scenes fast -group_path_count $report_path_count -digits 1 > $reports/hold_repaired.rpt

# Route in detail only with no overflow, setup nearly met and hold met
set channel [open $reports/repaired.rpt]
regexp -line {^overflow, tracks +([0-9]+)} [read $channel] -> overflow
close $channel
if {$overflow > 0} {
  error "routing: $overflow tracks of overflow at global route, see $reports/congestion_repaired.rpt"
}
set setup_wns [sta::worst_slack -max -scene slow]
set hold_wns [sta::worst_slack -min -scene fast]
if {$setup_wns < -$route_setup_miss || $hold_wns < -$route_hold_miss} {
  error [format "routing: setup %.1f ps and hold %.1f ps at global route are too far from closure to route in detail" \
    $setup_wns $hold_wns]
}
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# Check antennas, and repair them with bridges and a second route if any are left
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Antenna check: $antennas violations"
if {$antennas > 0} {
  repair_antennas {} -jumper_only
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set antennas [check_antennas -report_file $reports/antenna.rpt]
  if {$antennas > 0} {
    error "routing: $antennas antenna violations after repair"
  }
}

# Repair setup and hold on the extracted wires, and route the changes
# The routed clock moves the registers' arrivals by 10 to 20 ps against the estimates, and with them the mean arrival
# that the port budgets count from, so the constraints are read again on the extracted wires before the repair.
extract_routed_wires $platform_dir/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
repair_after_route 0.0 $hold_margin $platform_dir/rcx_patterns.rules $route_end_iteration
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
  error "routing: $antennas antenna violations after the timing repair"
}

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement

# Mend and count what the router's checker finds on the filled layout
set markers [mend_route]
puts "Router check: $markers violations"
if {$markers > 0} {
  error "routing: $markers violations left"
}
check_macros
check_supply_pins

# Save the routed layout
write_db $::env(STAGE_DIR)/$level.odb
write_def $::env(STAGE_DIR)/$level.def
