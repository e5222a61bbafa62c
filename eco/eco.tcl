# Timing ECO steps

set rules $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Check the raised clock
# The constraints take the period from core_period, which the round sets from make before they are read.
set period [get_property [get_clocks core_clk] period]
if {abs($period - $::env(CORE_PERIOD)) > 0.01} {
  error "eco: core_clk has a period of $period ps, not $::env(CORE_PERIOD) ps"
}

# Extract the routed wires, time both corners on them and keep one line of figures
# The constraints are read again on the extracted wires, since the port budgets count from the tree's mean arrival.
proc time_round {label} {
  global rules reports level
  extract_parasitics -ext_model_file $rules
  write_spef $reports/$label.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $reports/$label.spef
  }
  read_sdc $::env(SDC_FILE)
  set setup_failing [llength [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0.0]]
  set hold_failing [llength [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0.0]]
  set line [format "%s %s setup_wns=%.1f setup_tns=%.1f setup_failing=%d hold_wns=%.1f hold_tns=%.1f hold_failing=%d" \
    $level $label [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] $setup_failing \
    [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast] $hold_failing]
  puts "figures $line"
  set channel [open $reports/figures.txt a]
  puts $channel $line
  close $channel
  report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/${label}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/${label}_hold.rpt
}

# Hold the clock tree: its nets and the cells that drive them keep their cells, wires and places
# Registers are the tree's sinks and stay free to be resized. Each held cell's placement status is given back later.
proc hold_clock_tree {} {
  global block held_status
  array unset held_status
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set held_status([$inst getName]) [$inst getPlacementStatus]
      $inst setDoNotTouch 1
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco: holding [array size held_status] clock tree cells"
}

proc release_clock_tree {} {
  global block held_status
  foreach {name status} [array get held_status] {
    set inst [$block findInst $name]
    $inst setPlacementStatus $status
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch 0
    }
  }
}

# Note each instance's cell and place, to list the round's changes, and the wires of each clock net
proc note_instances {} {
  global block noted clock_wires
  array unset noted
  foreach inst [$block getInsts] {
    set noted([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set clock_wires [clock_wire_shapes]
}

# Give each clock net's wire as its length, shape count and bounding box
proc clock_wire_shapes {} {
  global block
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set shapes [$net getName] none
      continue
    }
    set box [$wire getBBox]
    dict set shapes [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}

# Tell whether a clock net feeds a cell that drives another clock net
proc drives_clock_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      set driven [$output getNet]
      if {[$output isOutputSignal] && $driven ne "NULL" && [$driven getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

# Stop if routing rewired a clock net above the leaves
# The router may rip up clock wires next to the nets it routes, whatever their dont-touch. A leaf net that changes
# moves only its own registers, and the port clock and timing checks judge that. A changed trunk net moves every
# register below it, so the round stops.
proc check_clock_wires {} {
  global clock_wires
  set now [clock_wire_shapes]
  set leaves {}
  set trunks {}
  dict for {name shape} $clock_wires {
    if {![dict exists $now $name] || [dict get $now $name] ne $shape} {
      if {[drives_clock_net $name]} {
        lappend trunks $name
      } else {
        lappend leaves $name
      }
    }
  }
  puts "eco: clock wires changed on [llength $leaves] leaf nets ([join $leaves {, }]) and [llength $trunks] others"
  if {[llength $trunks] > 0} {
    error "eco: routing rewired the clock nets [join $trunks {, }] above the leaves"
  }
}

proc list_changes {file} {
  global block noted physical_cells
  set channel [open $file w]
  set counts [dict create added 0 removed 0 changed 0 moved 0]
  array set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set present($name) 1
    set physical 0
    foreach pattern $physical_cells {
      if {[string match $pattern $master]} {
        set physical 1
      }
    }
    if {$physical} {
      continue
    }
    set now [list $master {*}[$inst getLocation] [$inst getOrient]]
    if {![info exists noted($name)]} {
      puts $channel "added $name $master"
      dict incr counts added
      continue
    }
    if {[lindex $noted($name) 0] ne $master} {
      puts $channel "changed $name [lindex $noted($name) 0] $master"
      dict incr counts changed
    }
    if {[lrange $noted($name) 1 end] ne [lrange $now 1 end]} {
      puts $channel "moved $name [lrange $noted($name) 1 end] [lrange $now 1 end]"
      dict incr counts moved
    }
  }
  foreach name [array names noted] {
    if {![info exists present($name)] && ![string match FILLER* [lindex $noted($name) 0]]} {
      puts $channel "removed $name [lindex $noted($name) 0]"
      dict incr counts removed
    }
  }
  close $channel
  puts "eco: changes, [dict get $counts added] added, [dict get $counts removed] removed, [dict get $counts changed] changed cells, [dict get $counts moved] moved"
  return $counts
}

# Route the changed nets, repair antennas, fill the rows and count the router's markers
proc route_round {} {
  global reports route_end_iteration filler_cells
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set antennas [check_antennas -report_file $reports/antenna.rpt]
  if {$antennas > 0} {
    repair_antennas {} -jumper_only
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    set antennas [check_antennas -report_file $reports/antenna.rpt]
    if {$antennas > 0} {
      error "eco: $antennas antenna violations after repair"
    }
  }
  filler_placement $filler_cells
  global_connect
  check_placement
  set channel [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "eco: router markers $markers"
  if {$markers > 0} {
    error "eco: $markers router markers left, see $reports/route_drc.rpt"
  }
  check_clock_wires
}

# Write the round's layout and netlist
proc write_round {} {
  global level physical_cells
  write_db $::env(STAGE_DIR)/$level.odb
  write_def $::env(STAGE_DIR)/$level.def
  write_verilog -remove_cells $physical_cells $::env(STAGE_DIR)/$level.v
}
