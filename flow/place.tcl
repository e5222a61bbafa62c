# Placement

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/read.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(TOOLS_DIR)/router.tcl
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set_routing_layers -signal $routing_layers($level)

# Check the floorplan before spending time on it
check_macros
check_supply_pins

# Place once for wire length, to give the scan chains their order
global_placement -density $place_density
stitch_scan_chains

# Place again for timing, with the chains in
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# Stop here for a quick run
if {[info exists ::env(GLOBAL_ONLY)] && $::env(GLOBAL_ONLY)} {
  write_db $::env(STAGE_DIR)/$level.odb
  write_def $::env(STAGE_DIR)/$level.def
  write_verilog -remove_cells $physical_cells $::env(STAGE_DIR)/$level.v
  write_summary $reports/summary.rpt "global placement"
  exit
}

# Put a buffer on every port, so that no port meets logic directly
# A partition's outputs get a strong buffer each, kept from later resizing, because at the top they drive wires to
# the strip and the channels that the partition's own constraints do not show.
if {$level eq "tl1_bank"} {
  buffer_ports -inputs
  buffer_ports -outputs -buffer_cell $partition_output_buffer
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
      }
    }
  }
} else {
  buffer_ports -inputs -outputs
}

# Buffer the scan enable and repair slew, load and fanout
# The scan enable port is held by case analysis in the functional mode, which repair would otherwise leave unbuffered.
repair_design_with_held_ports

# Repair setup against the raised clock
repair_against_raised_clock -placement

# Legalize and check
detailed_placement
check_placement
estimate_parasitics -placement
check_macros
check_supply_pins

# Save the placement and its netlist
write_db $::env(STAGE_DIR)/$level.odb
write_def $::env(STAGE_DIR)/$level.def
write_verilog -remove_cells $physical_cells $::env(STAGE_DIR)/$level.v

# Report the worst paths at both clocks and hold at the fast corner
report_checks -path_delay max -scenes slow -group_path_count $report_path_count -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/setup_960.rpt
report_checks -path_delay min -scenes fast -group_path_count $report_path_count -digits 1 > $reports/hold.rpt
write_summary $reports/summary.rpt placement
