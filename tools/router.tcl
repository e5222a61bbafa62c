# Router's own commands

# Lay out the core from an exact count of rows and sites
# laypnr's -rows and -sites keep the margins at exactly the core space, where a size in microns would snap.
proc initialize_core_rows {site rows sites core_space} {
  initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_space
}

# Repair slew, load and fanout, the nets of ports under case analysis included
proc repair_design_with_held_ports {} {
  repair_design -case_ports
}

# Build the clock trees to a slew aim and a skew limit, from buffers alone
proc build_clock_tree {buffers root_buffer max_slew max_skew net_options} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_slew $max_slew -max_skew $max_skew \
    -no_inverters {*}$net_options
}

# Leave the cures of crosstalk noise out of the repairs
proc skip_noise_repair {} {
  set_signoff_parts -noise_cures 0
}

# Extract the routed wires for the timer alone
proc extract_routed_wires {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Repair setup and hold on the extracted wires, and route and extract the changes
proc repair_after_route {setup_margin hold_margin rules end_iteration} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_end_iter $end_iteration]
}

# Mend the router's markers on the finished layout and return the count left
proc mend_route {} {
  return [finish_route]
}

# Write the timing model of one corner
proc write_corner_model {corner library_name file} {
  write_timing_model -corner $corner -library_name $library_name $file
}
