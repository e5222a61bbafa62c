# Top, self-test ECO: repair timing

source [file join [file dirname [info script]] stage.tcl]

# Route the changes of the stages before, so that the repair times them on extracted wires
# Timed without their wires, the new nets count only their pins' load, and a first trial met setup at +5 ps before
# routing and missed it by 523 ps after.
note_instances
route_changed_nets $::env(CHANGED_NETS)
note_instances
array set stage_noted [array get noted]
remove_fillers

# Work out the flat design's mean clock arrival against the top's own, at the slow corner
# Flat timing counts the port budgets from the mean arrival over the banks' registers too. Each bank register arrives
# at its partition's clock pin plus the bank's own mean latency, so the flat mean is the weighted mean of both sets.
# Every arrival is taken midway between early and late, as the constraints' reference is.
proc flat_input_offset {} {
  global banks_latency_file bank_netlist_file reports
  set sinks [dict get [::clock_arrival::sinks core_clk] slow]
  set top_count [dict size $sinks]
  set top_mean [expr {[tcl::mathop::+ {*}[dict values $sinks]] / double($top_count)}]

  set channel [open $banks_latency_file]
  set bank_latency [string trim [read $channel]]
  close $channel
  if {![string is double -strict $bank_latency]} {
    error "repair: no latency in $banks_latency_file"
  }
  set channel [open $bank_netlist_file]
  set bank_count [regexp -all -line {^\s*(SDFH|DFF)\S*_ASAP7_75t_\S+\s} [read $channel]]
  close $channel
  if {$bank_count == 0} {
    error "repair: no registers in $bank_netlist_file"
  }

  set bank_sum 0.0
  set banks {}
  foreach cell [get_cells -filter "ref_name == tl1_bank" *] {
    set pin [get_pins [get_full_name $cell]/core_clk]
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "repair: no rising core_clk arrival at [get_full_name $pin]"
    }
    set arrival [expr {($early + $late) / 2.0}]
    set bank_sum [expr {$bank_sum + $bank_count * ($arrival + $bank_latency)}]
    lappend banks [format "%s %.1f" [get_full_name $cell] $arrival]
  }
  set bank_registers [expr {[llength $banks] * $bank_count}]
  set flat_mean [expr {($top_count * $top_mean + $bank_sum) / ($top_count + $bank_registers)}]
  set offset [expr {$flat_mean - $top_mean}]
  set line [format "flat offset %.1f ps: top mean %.1f ps over %d registers, bank latency %.1f ps over %d registers each, pins %s" \
    $offset $top_mean $top_count $bank_latency $bank_count [join $banks {, }]]
  puts "repair: $line"
  set channel [open $reports/flat_offset.txt w]
  puts $channel $line
  close $channel
  return $offset
}
set banks_latency_file $::env(BANK_VIEWS)/tl1_bank_SS.latency
set bank_netlist_file $::env(BANK_NETLIST)

# Add a second input budget that counts from the flat mean
# Output budgets gain from the later mean, so they keep the top's own. The shares are the constraints' own.
proc add_flat_input_budgets {} {
  global core_reference core_period request_inputs axi_inputs flat_offset
  foreach share {request_budget_share axi_budget_share} {
    if {![info exists ::$share]} {
      error "repair: the constraints set no $share"
    }
  }
  set_input_delay {*}$core_reference -max [expr {$::request_budget_share * $core_period + $flat_offset}] -add_delay \
    $request_inputs
  set_input_delay {*}$core_reference -max [expr {$::axi_budget_share * $core_period + $flat_offset}] -add_delay $axi_inputs
}

# Repair in passes, each on the wires of the pass before
# A pass routes its own changes, which the router may lay longer than the repair foresaw, so the next pass times them
# again. The repair ends once setup keeps half its margin, hold is met and no pin is over the slew limit, or after the
# last pass; the route stage takes the last pass's changes.
set selftest_setup_margin 10.0
set repair_passes 3
set passes_run 0
for {set pass 1} {$pass <= $repair_passes} {incr pass} {
  if {$pass > 1} {
    route_changed_nets [list $::env(STAGE_DIR)/changed_nets.txt]
    remove_fillers
  }
  time_round pass$pass
  set flat_offset [flat_input_offset]
  add_flat_input_budgets
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 > $reports/pass${pass}_flat_inputs.rpt
  set setup_slack [sta::worst_slack -max -scene slow]
  set hold_slack [sta::worst_slack -min -scene fast]
  set slew_violations [sta::max_slew_violation_count]
  puts [format "repair: pass %d starts at setup %.1f ps with flat input budgets, hold %.1f ps, %d pins over the slew limit" \
    $pass $setup_slack $hold_slack $slew_violations]
  if {$pass > 1 && $setup_slack >= $selftest_setup_margin / 2.0 && $hold_slack >= 0.0 && $slew_violations == 0} {
    set channel [open $::env(STAGE_DIR)/changed_nets.txt w]
    close $channel
    break
  }
  incr passes_run
  note_instances
  note_nets
  hold_clock_tree

  # Repair slew and load on the new nets first
  # The update hangs some new gates on nets of the grade whose drivers are small, such as an XOR2xp5 of the control
  # compare that now also drives a far AND2 of the new logic. The first whole sign-off found 16 such pins over the
  # 320 ps slew limit at SS, with routes that the repair of timing alone had left as they were. The sign-off's
  # extraction later read 332 ps on two inverters' nets in the central channel that the router's own had kept under
  # the limit (run mend-selftest-5), so the repair aims 10 % below the limits.
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization $max_utilization($level)
  puts [format "repair: setup after the slew and load repair %.1f ps" [sta::worst_slack -max -scene slow]]

  # Repair setup with sizes and Vt swaps first, and buffer only where they left a miss
  repair_timing -setup -setup_margin $selftest_setup_margin -sequence {size vt_swap} -skip_last_gasp -skip_pin_swap \
    -skip_gate_cloning -max_utilization $max_utilization($level)
  puts [format "repair: setup after sizes and Vt swaps %.1f ps" [sta::worst_slack -max -scene slow]]
  if {[sta::worst_slack -max -scene slow] < 0.0} {
    repair_timing -setup -setup_margin $selftest_setup_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
      -skip_cell_moves -few_cells -max_utilization $max_utilization($level)
  }

  # Repair hold at the fast corner in both modes, at the ends that miss only
  # Without -hold_missed_only the repair padded twelve ends of the unchanged grade that meet the margin at the fast
  # corner. Shift hold is timed in its own mode, where scan_en is held at 1, so the new flops' scan paths are seen there.
  # The grade keeps shift paths with less than the functional margin, so shift mode repairs only real misses.
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -max_utilization $max_utilization($level)
  read_sdc $::env(SHIFT_SDC_FILE)
  puts [format "repair: shift hold %.1f ps before its repair" [sta::worst_slack -min -scene fast]]
  if {[sta::worst_slack -min -scene fast] < 0.0} {
    repair_timing -hold -hold_margin 0.0 -hold_missed_only -skip_cell_moves -max_utilization $max_utilization($level)
  }
  puts [format "repair: shift hold %.1f ps" [sta::worst_slack -min -scene fast]]
  read_sdc $::env(SDC_FILE)

  # Legalize the new and changed cells with the tree and every other cell held in place
  set movable {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists noted($name)] || [lindex $noted($name) 0] ne [[$inst getMaster] getName]} {
      lappend movable $name
    }
  }
  if {[llength $movable] > 0} {
    legalize_only $movable
  }
  release_clock_tree
  release_changed_nets
}
puts "repair: $passes_run passes repaired"

# List the stage's changes against its start, and time the last pass's changes before they are routed
array unset noted
array set noted [array get stage_noted]
set changes [list_changes $reports/changes.txt]
check_slvt_share
time_unrouted repair
add_flat_input_budgets
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 > $reports/repair_flat_inputs.rpt
puts [format "figures tl1_top repair with flat input budgets setup_wns=%.1f" [sta::worst_slack -max -scene slow]]
write_round
