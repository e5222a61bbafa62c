# ECO revision, final layout, netlist and parasitics

source $::env(FLOW_DIR)/settings.tcl
set corners {slow typical fast}
set core_period 1000.0
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read.tcl
source $::env(FLOW_DIR)/checks.tcl
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Write the layout and its netlist
write_db $::env(STAGE_DIR)/$level.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog -remove_cells $physical_cells $::env(STAGE_DIR)/final.v

# Extract the routed wires and write one SPEF for each corner
# The platform's rules hold one model, so every corner's file carries the same wires and differs only in its name.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $::env(STAGE_DIR)/${level}_$corner_code($corner).spef
  read_spef -corner $corner $::env(STAGE_DIR)/${level}_$corner_code($corner).spef
}
read_sdc $::env(SDC_FILE)
write_sdc $::env(STAGE_DIR)/$level.sdc

# Report the worst paths at 1.0 GHz, hold, skew and the slew at every clock pin
report_checks -path_delay max -scenes slow -group_path_count $report_path_count -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/setup_1000.rpt
report_checks -path_delay min -scenes fast -group_path_count $report_path_count -digits 1 > $reports/hold.rpt
report_clock_skew -digits 1 > $reports/skew.rpt
write_clock_slew $reports/clock_slew.rpt
