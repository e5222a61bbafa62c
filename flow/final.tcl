# Final layout, netlist and parasitics

source $::env(FLOW_DIR)/settings.tcl
set corners {slow typical fast}

# Take the clock period of an ECO revision, which make reads from its sign-off configuration
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read.tcl
source $::env(FLOW_DIR)/checks.tcl
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Write the layout and its netlist before extraction
write_db $::env(STAGE_DIR)/$level.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog -remove_cells $physical_cells $::env(STAGE_DIR)/final.v

# Extract the routed wires and write one SPEF for each corner, then time each corner on its own file
# The platform's rules hold one model, so every corner's file carries the same wires and differs only in its name.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $::env(STAGE_DIR)/${level}_$corner_code($corner).spef
  read_spef -corner $corner $::env(STAGE_DIR)/${level}_$corner_code($corner).spef
}
read_sdc $::env(SDC_FILE)
write_sdc $::env(STAGE_DIR)/$level.sdc

# Report the worst paths, hold, skew and the slew at every clock pin
set setup_report [expr {[info exists core_period] ? "setup_[expr {round($core_period)}].rpt" : "setup_960.rpt"}]
report_checks -path_delay max -scenes slow -group_path_count $report_path_count -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/$setup_report
report_checks -path_delay min -scenes fast -group_path_count $report_path_count -digits 1 > $reports/hold.rpt
report_clock_skew -digits 1 > $reports/skew.rpt
write_clock_slew $reports/clock_slew.rpt

# Summarize the base at both of its report periods
# An ECO revision is timed at its own period only, and the summary would read the constraints at the base's.
if {![info exists core_period]} {
  write_summary $reports/summary.rpt final extracted
}
