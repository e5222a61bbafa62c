# ECO size at the raised clock

set level $::env(LEVEL)
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/settings.tcl
source [file join [file dirname [info script]] report.tcl]

# Pick the corner and its check
# Setup is sized at the slow corner and hold at the fast one, each in a session of its own as sign-off times them.
set corner [setting CORNER slow]
switch $corner {
  slow {
    set check setup
    set path_delay max
  }
  fast {
    set check hold
    set path_delay min
  }
  default {
    error "eco size: corner '$corner' is neither slow nor fast"
  }
}
set code $corner_code($corner)
set final_dir [setting FINAL_DIR build/$level/final]
set sdc_file [setting SDC_FILE constraints/$level.func.sdc]
set bank_views [setting BANK_VIEWS build/tl1_bank/views]
set netlist $final_dir/final.v
set spef $final_dir/${level}_$code.spef
set bank_lib $bank_views/tl1_bank_$code.lib
foreach file [list $netlist $spef $sdc_file] {
  if {![file readable $file]} {
    error "eco size: cannot read $file"
  }
}
if {$level eq "tl1_top" && ![file readable $bank_lib]} {
  error "eco size: cannot read $bank_lib"
}
puts "eco size of $level: $check at the $corner corner ($code), $netlist"

# Read the Liberty of the corner as the flow does
suppress_msg 1212
foreach vt $vt_flavours {
  foreach group $cell_groups {
    set libraries [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_*.lib*]]
    if {[llength $libraries] == 0} {
      error "eco size: no $group $vt library at $code in $lib_dir"
    }
    read_liberty [lindex $libraries 0]
  }
}
foreach macro $macro_cells {
  read_liberty $lib_dir/$macro.lib
}
if {$level eq "tl1_top"} {
  read_liberty $bank_lib
}

# Read the routed netlist and its parasitics
read_verilog $netlist
link_design $level
read_spef $spef

# Run a command with its report kept, and stop on its error
# The timer's own with_output_to_variable swallows errors, so the redirection is made here.
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set output [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $output
}

# Check that the parasitics cover every driver but tie cells
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found [0-9]+ unannotated drivers} $annotation]} {
  error "eco size: no annotation report for $spef"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || ![string match "TIE*" [get_name [[$pin instance] cell]]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  error "eco size: [llength $unannotated] drivers without parasitics in $spef, first [lrange $unannotated 0 4]"
}

# Read the functional constraints at the revision's period
# Stop on a constraint that names an object the design lacks, as the flow does.
set core_period [setting CORE_PERIOD ""]
if {![string is double -strict $core_period]} {
  error "eco size: CORE_PERIOD '$core_period' is no clock period"
}
set ::clock_tree_built 1
set sdc_messages [captured {read_sdc $sdc_file}]
puts -nonewline $sdc_messages
set missing [regexp -all -line {^(\[WARNING [^]]*\]|Warning( [0-9]+)?:) .* not found\.?$} $sdc_messages]
if {$missing > 0} {
  error "eco size: $missing objects named in $sdc_file not found"
}
set_propagated_clock [all_clocks]

# Count the level's instances
set standard_cells 0
set macros 0
set partitions 0
foreach instance [get_cells *] {
  set cell_name [get_name [$instance cell]]
  if {[string match "*_ASAP7_75t_*" $cell_name]} {
    incr standard_cells
  } elseif {$cell_name eq "tl1_bank"} {
    incr partitions
  } else {
    incr macros
  }
}
set instances [expr {$standard_cells + $macros + $partitions}]
set touch_limit [expr {int(floor(0.04 * $instances))}]
puts "note  $instances instances ($standard_cells standard cells, $macros macros, $partitions partitions), 4 % is $touch_limit"

# Summarize the check
set worst [worst_slack -$path_delay]
set total [total_negative_slack -$path_delay]
set violations [sta::endpoint_violation_count $path_delay]
puts [format "note  %s WNS %.1f ps, TNS %.1f ps at %.0f ps, %s" $check $worst $total $core_period $code]

# Walk the worst path to each failing endpoint
# The pins are gathered before any other query, since a query that updates timing frees the paths found.
set path_ends [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
set failing 0
set worst_endpoint ""
array set path_pin {}
foreach path_end $path_ends {
  if {[$path_end slack] >= 0.0} {
    continue
  }
  incr failing
  if {$worst_endpoint eq ""} {
    set worst_endpoint [get_full_name [$path_end pin]]
  }
  foreach pin [[$path_end path] pins] {
    set path_pin([get_full_name $pin]) $pin
  }
}
unset path_ends

# Keep the standard cells off the clock network
# Clock network cells are left out, since the tree stays frozen through every round.
set registers 0
array set candidate {}
foreach {pin_name pin} [array get path_pin] {
  if {[$pin is_top_level_port] || [get_property $pin clocks] ne ""} {
    continue
  }
  set instance [$pin instance]
  set cell_name [get_name [$instance cell]]
  set name [get_full_name $instance]
  if {![string match "*_ASAP7_75t_*" $cell_name] || [info exists candidate($name)]} {
    continue
  }
  set candidate($name) $cell_name
  foreach cell_pin [get_pins -of_objects $instance] {
    if {[get_property $cell_pin is_register_clock]} {
      incr registers
      break
    }
  }
}
if {$failing != $violations} {
  error "eco size: $failing failing endpoints walked, but the timer counts $violations"
}
set candidates [array size candidate]
puts "note  $failing failing $check endpoints, $candidates standard cells on their worst paths ($registers registers)"
if {$failing > 0} {
  puts "note  worst endpoint $worst_endpoint"
}

# Write the candidates for the round
set candidates_file [setting CANDIDATES_FILE ""]
if {$candidates_file ne ""} {
  set handle [open $candidates_file w]
  foreach name [lsort [array names candidate]] {
    puts $handle "$name $candidate($name)"
  }
  close $handle
  puts "note  candidates written to $candidates_file"
}

# Report the size against the touch limit
set share [expr {100.0 * $candidates / $instances}]
set verdict [expr {$candidates <= $touch_limit ? "within" : "over"}]
puts [format "eco size of %s, %s at %s: %d candidates, %.2f %% of %d instances, %s the 4 %% limit of %d" \
  $level $check $code $candidates $share $instances $verdict $touch_limit]
exit 0
