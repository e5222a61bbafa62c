# Flat timing across the partitions

set start_time [clock milliseconds]
set script_file [file normalize [info script]]
set failures 0
source [file join [file dirname $script_file] report.tcl]

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

# Read the run's settings
set corner [setting CORNER SS]
set mode [setting MODE func]
set view [setting VIEW flat]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set bank_out [setting BANK_OUT build/signoff/tl1_bank]
set bank_views [setting BANK_VIEWS build/tl1_bank/views]
set top_out [setting TOP_OUT build/signoff/tl1_top]
set sdc_file [setting SDC_FILE constraints/tl1_top.$mode.sdc]
set report_dir [setting REPORT_DIR build/flat]
if {$corner ni {SS FF TT}} {
  stop "settings: CORNER is $corner, not SS, FF or TT"
}
if {$mode ni {func shift}} {
  stop "settings: MODE is $mode, not func or shift"
}
if {$view ni {flat hierarchical}} {
  stop "settings: VIEW is $view, not flat or hierarchical"
}
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
  if {$mode ne "func"} {
    stop "settings: CORE_PERIOD sets the functional clock and has no meaning in $mode mode"
  }
  set core_period $::env(CORE_PERIOD)
}
set run_name [setting RUN_NAME ${mode}_$corner]
file mkdir $report_dir
puts "$view timing of tl1_top, $mode mode, corner $corner"

# Take the kit's libraries as the flow names them
set ::env(LEVEL) tl1_top
set ::env(FLOW_HOME) $flow_home
source [file join [file dirname $script_file] .. flow settings.tcl]

# Check the sign-off runs' netlists and parasitics
# Both levels come from the sign-off run's own export and extraction, not from the flow's final folder, so that the
# flat figures rest on the parasitics that sign-off judged each level by.
set top_netlist $top_out/layout/final.v
set top_spef $top_out/parasitics/$corner.spef
set bank_netlist $bank_out/layout/final.v
set bank_spef $bank_out/parasitics/$corner.spef
set bank_view $bank_views/tl1_bank_$corner.lib
if {$view eq "flat"} {
  set inputs [list $top_netlist $top_spef $bank_netlist $bank_spef $sdc_file]
} else {
  set inputs [list $top_netlist $top_spef $bank_view $sdc_file]
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    stop "inputs: $file is missing or empty"
  }
}
puts "inputs [join $inputs { }]"

# Read the kit's Liberty for the corner and the SRAMs' typical views
foreach vt $vt_flavours {
  foreach group $cell_groups {
    set candidates [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
    if {[llength $candidates] == 0} {
      stop "inputs: no $group ${vt}VT Liberty for $corner in $lib_dir"
    }
    read_liberty [lindex $candidates 0]
  }
}
foreach macro $macro_cells {
  read_liberty $lib_dir/$macro.lib
}

# Link the top, with the partitions as their own cells or as their timing view
if {$view eq "flat"} {
  read_verilog $bank_netlist
} else {
  read_liberty $bank_view
}
read_verilog $top_netlist
link_design tl1_top
set banks {}
foreach cell [get_cells -filter "ref_name == tl1_bank" *] {
  lappend banks [get_full_name $cell]
}
set banks [lsort $banks]
puts "linked tl1_top with [llength $banks] partitions ([join $banks {, }]) from [expr {$view eq "flat" ? "their netlist" : "their $corner view"}]"
if {[llength $banks] != 4} {
  stop "link: [llength $banks] instances of tl1_bank, expected 4"
}

# Read the top's parasitics, then the partition's once for each instance
# BANK_SPEF_INSTANCES can leave instances out, so that a run shows the annotation check failing.
read_spef $top_spef
if {$view eq "flat"} {
  set annotated_banks [setting BANK_SPEF_INSTANCES $banks]
  foreach bank $annotated_banks {
    read_spef -path $bank $bank_spef
  }
  puts "read $top_spef, and $bank_spef for [join $annotated_banks {, }]"
}

# Count the unannotated drivers that have loads
# A driver without loads, such as a spare tie cell, has no wire to extract. Every other driver must have its net, so a
# partition read without its SPEF leaves thousands and fails here.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated_names {}
set partial_names {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
    set section unannotated_names
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial_names
  } elseif {$section ne "" && [string trim $line] ne ""} {
    lappend $section [string trim $line]
  }
}
if {![info exists unannotated] || ![info exists partial]} {
  stop "annotation: report_parasitic_annotation gave no count"
}

# Only the first four hundred are looked up, to bound the run time when a partition has no parasitics, and the rest
# count as loaded. The self-test revision's 208 spare gates drive nothing and so stand in the list, which a limit of a
# hundred would leave partly unread. A top input port that drives no pin is left out, because sign-off's extraction
# writes no net for a port without wires, such as an unused input. Any other driver that is no cell pin counts as loaded.
set inspect_limit 400
set loaded_unannotated {}
set idle_ports {}
foreach name [lrange $unannotated_names 0 [expr {$inspect_limit - 1}]] {
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  set pin [get_pins -quiet $pattern]
  if {[llength $pin] == 1} {
    set loaded [expr {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] > 1}]
  } elseif {[llength [get_ports -quiet $pattern]] == 1 && [llength [get_nets -quiet $pattern]] == 1} {
    set loaded [expr {[llength [get_pins -quiet -of_objects [get_nets $pattern]]] > 0}]
    if {!$loaded} {
      lappend idle_ports $name
    }
  } else {
    set loaded 1
  }
  if {$loaded} {
    lappend loaded_unannotated $name
  }
}
set uninspected [expr {max(0, [llength $unannotated_names] - $inspect_limit)}]
set unannotated_loaded [expr {[llength $loaded_unannotated] + $uninspected}]
check annotation/unannotated [expr {$unannotated_loaded + $partial == 0}] \
  "$unannotated unannotated drivers, $unannotated_loaded of them with loads or past the first $inspect_limit, and $partial partly annotated"
foreach name [concat [lrange $loaded_unannotated 0 4] [lrange $partial_names 0 4]] {
  puts "note  not annotated: $name"
}
if {[llength $idle_ports] > 0} {
  puts "note  input ports without loads or parasitics: [join $idle_ports {, }]"
}

# Read the mode's constraints, with port budgets taken from the built tree
set ::clock_tree_built 1
with_output_to_variable sdc_messages [list read_sdc $sdc_file]
puts -nonewline $sdc_messages
set missing [regexp -all -line -nocase {^(\[WARNING [^]]*\]|Warning[ 0-9]*:).* not found\.?$} $sdc_messages]
if {$missing > 0} {
  stop "constraints: $missing objects named in $sdc_file not found"
}
foreach clock [get_clocks *] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
    puts "note  [get_full_name $clock] was ideal in the constraints and is propagated here"
  }
}
set period [get_property [get_clocks core_clk] period]
puts [format "core_clk period %.3f ps, %s mode" $period $mode]

# Leave here when another script only wants the design loaded
if {[info exists ::load_only] && $::load_only} {
  return
}

# Print the worst paths of each group
puts "worst setup paths"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
puts "worst hold paths"
report_checks -path_delay min -group_path_count 5 -format end -digits 1
set path_report $report_dir/$run_name.$view.paths.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $path_report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $path_report
puts "wrote the worst paths to $path_report"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# Split the endpoints by where they end
proc slack_value {pin property} {
  set slack [get_property $pin $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

set group_names [concat $banks {top_registers top_ports}]
foreach group $group_names {
  foreach key {endpoints unconstrained setup_failing hold_failing} {
    set figure($group,$key) 0
  }
  foreach key {setup_tns hold_tns} {
    set figure($group,$key) 0.0
  }
  set figure($group,setup_wns) ""
  set figure($group,hold_wns) ""
}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if {[regexp {^(u_bank[0-9]+)/} $name -> bank] && $bank in $banks} {
    set group $bank
  } elseif {[string first / $name] < 0} {
    set group top_ports
  } else {
    set group top_registers
  }
  incr figure($group,endpoints)
  set constrained 0
  foreach check {setup hold} property {slack_max slack_min} {
    set slack [slack_value $pin $property]
    if {$slack eq ""} {
      continue
    }
    set constrained 1
    if {$figure($group,${check}_wns) eq "" || $slack < $figure($group,${check}_wns)} {
      set figure($group,${check}_wns) $slack
    }
    if {$slack < 0.0} {
      set figure($group,${check}_tns) [expr {$figure($group,${check}_tns) + $slack}]
      incr figure($group,${check}_failing)
    }
  }
  if {!$constrained} {
    incr figure($group,unconstrained)
  }
}

# Add up the groups
set total(endpoints) 0
set total(unconstrained) 0
foreach check {setup hold} {
  set total(${check}_wns) ""
  set total(${check}_tns) 0.0
  set total(${check}_failing) 0
}
foreach group $group_names {
  foreach key {endpoints unconstrained setup_failing hold_failing setup_tns hold_tns} {
    set total($key) [expr {$total($key) + $figure($group,$key)}]
  }
  foreach check {setup hold} {
    set wns $figure($group,${check}_wns)
    if {$wns ne "" && ($total(${check}_wns) eq "" || $wns < $total(${check}_wns))} {
      set total(${check}_wns) $wns
    }
  }
}

proc slack_text {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

puts [format "%-14s %9s %9s %10s %8s %9s %10s %8s %8s" endpoints count "setup WNS" "setup TNS" failing \
  "hold WNS" "hold TNS" failing untimed]
foreach group $group_names {
  puts [format "%-14s %9d %9s %10.1f %8d %9s %10.1f %8d %8d" $group $figure($group,endpoints) \
    [slack_text $figure($group,setup_wns)] $figure($group,setup_tns) $figure($group,setup_failing) \
    [slack_text $figure($group,hold_wns)] $figure($group,hold_tns) $figure($group,hold_failing) \
    $figure($group,unconstrained)]
}

# Print the run's figures on one line, which the comparison and the summary read
proc peak_memory {} {
  set channel [open /proc/self/status]
  set status [read $channel]
  close $channel
  if {[regexp {VmHWM:\s+(\d+) kB} $status -> kilobytes]} {
    return [expr {$kilobytes / 1024}]
  }
  return 0
}
set seconds [expr {([clock milliseconds] - $start_time) / 1000.0}]
set figures [format "figures %s %s %s %.3f setup_wns=%s setup_tns=%.1f setup_failing=%d hold_wns=%s hold_tns=%.1f hold_failing=%d endpoints=%d unannotated=%d loaded_unannotated=%d seconds=%.0f memory_mb=%d" \
  $view $mode $corner $period [slack_text $total(setup_wns)] $total(setup_tns) $total(setup_failing) \
  [slack_text $total(hold_wns)] $total(hold_tns) $total(hold_failing) $total(endpoints) [expr {$unannotated + $partial}] \
  [expr {$unannotated_loaded + $partial}] \
  $seconds [peak_memory]]
puts $figures

# Judge the timing and stop here in the hierarchical view, which only serves the comparison
if {$view eq "hierarchical"} {
  exit [expr {$failures > 0}]
}
check timing/setup [expr {$total(setup_wns) eq "" || $total(setup_wns) >= 0.0}] \
  "worst setup slack [slack_text $total(setup_wns)] ps, $total(setup_failing) endpoints failing, at $corner"
check timing/hold [expr {$total(hold_wns) eq "" || $total(hold_wns) >= 0.0}] \
  "worst hold slack [slack_text $total(hold_wns)] ps, $total(hold_failing) endpoints failing, at $corner"

# Time the same corner and mode with the partitions' timing views in a session of its own
set hierarchical_log $report_dir/$run_name.hierarchical.log
set ::env(VIEW) hierarchical
set ::env(RUN_NAME) $run_name
puts "hierarchical timing in its own session, log $hierarchical_log"
set hierarchical_ok [expr {![catch {
  exec [info nameofexecutable] -no_init -no_splash -threads [sta::thread_count] -exit $script_file >& $hierarchical_log
}]}]
set ::env(VIEW) flat
set channel [open $hierarchical_log]
set hierarchical_text [read $channel]
close $channel
set hierarchical_figures ""
regexp -line {^figures hierarchical .*$} $hierarchical_text hierarchical_figures
check comparison/hierarchical_run [expr {$hierarchical_ok && $hierarchical_figures ne ""}] \
  "hierarchical session [expr {$hierarchical_ok ? "ended well" : "failed"}], see $hierarchical_log"

# Print both views side by side
proc figure_of {line key} {
  if {[regexp " $key=(\\S+)" $line -> value]} {
    return $value
  }
  return "-"
}

proc difference {first second} {
  if {[string is integer -strict $first] && [string is integer -strict $second]} {
    return [format %+d [expr {$first - $second}]]
  }
  if {[string is double -strict $first] && [string is double -strict $second]} {
    return [format %+.1f [expr {$first - $second}]]
  }
  return "-"
}

set keys {setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing endpoints loaded_unannotated}
puts [format "%-13s %10s %11s %8s %10s %11s %8s %10s %11s" view "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" \
  failing endpoints unannotated]
foreach label {flat hierarchical difference} {
  set row {}
  foreach key $keys {
    switch $label {
      flat { lappend row [figure_of $figures $key] }
      hierarchical { lappend row [figure_of $hierarchical_figures $key] }
      difference { lappend row [difference [figure_of $figures $key] [figure_of $hierarchical_figures $key]] }
    }
  }
  puts [format "%-13s %10s %11s %8s %10s %11s %8s %10s %11s" $label {*}$row]
}
puts "compare [lrange $hierarchical_figures 1 end]"

if {$failures > 0} {
  puts "flat timing of $run_name: $failures failed"
  exit 1
}
puts "flat timing of $run_name: all passed"
exit 0
