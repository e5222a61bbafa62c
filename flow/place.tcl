# Placement

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/read.tcl
source $::env(FLOW_DIR)/scan.tcl
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set_routing_layers -signal $routing_layers($level)

# Place once for wire length, to give the scan chains their order
global_placement -density $place_density
stitch_scan_chains

# Place again for timing, with the chains in
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# Buffer the scan enable and repair slew, load and fanout
# The scan enable port is held by case analysis in the functional mode, which repair would otherwise leave unbuffered.
repair_design -case_ports
detailed_placement
check_placement
estimate_parasitics -placement

# Save the placement
write_db $::env(STAGE_DIR)/$level.odb
write_def $::env(STAGE_DIR)/$level.def

# Report timing at the base clock, setup at the slow corner and hold at the fast one
report_checks -path_delay max -scenes slow -group_path_count $report_path_count -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/setup_960.rpt
report_checks -path_delay min -scenes fast -group_path_count $report_path_count -digits 1 > $reports/hold.rpt
puts "Setup at 960 MHz"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "Hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Report area, utilization and the SLVT share of the logic cells
report_design_area
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "SLVT share: %d of %d cells, %.1f %%" $slvt $logic [expr {100.0 * $slvt / $logic}]]

# Estimate congestion from a global route
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

# Report timing at the raised clock
set core_period [lindex $report_periods 1]
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count $report_path_count -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/setup_1000.rpt
puts "Setup at 1.0 GHz"
report_worst_slack -max -digits 1
report_tns -max -digits 1
