# Stage checks and summary

# Stop on a macro that is unfixed, off the grid, outside the core or over another
# A macro is on the grid when its origin is on the manufacturing grid and every signal pin lies on a routing track of
# its layer, which is how the router places macros.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {max([[[ord::get_db] getTech] getManufacturingGrid], 1)}]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus], not FIRM"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
      set tracks [$block findTrackGrid $layer]
      set pin [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$tracks getGridPatternY 0] origin count step
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
      } else {
        lassign [$tracks getGridPatternX 0] origin count step
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
      }
      if {fmod($centre - $origin, $step) != 0} {
        incr off_track
      }
    }
    if {$off_track > 0} {
      lappend faults "$name has $off_track pins off the routing tracks"
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "macro check: [llength $faults] faults\n  [join $faults "\n  "]"
  }
  puts "Macro check: [llength $macros] macros fixed, on the grid, inside the core and apart"
}

# Stop on a supply pin without its net, or on a supply net with parts that the grid does not join
proc check_supply_pins {{floorplan 0}} {
  set block [ord::get_db_block]
  global_connect
  set faults {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getName] ne $wanted} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not $wanted"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "supply check: [llength $faults] faults, the first ones\n  [join [lrange $faults 0 19] "\n  "]"
  }
  foreach net {VDD VSS} {
    if {$floorplan} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "Supply check: $pins supply pins on VDD and VSS, both grids joined"
}

# Write the stage figures: slack at both clocks, hold, Vt share, utilization and congestion
# Wires are estimated from the placement or from the global routes, or taken as extracted by the caller. A placement
# is routed globally here to read its congestion, and routed wires have no gcell figures.
proc time_wires {wires} {
  switch $wires {
    placement {estimate_parasitics -placement}
    global {estimate_parasitics -global_routing}
    extracted {}
  }
}

proc write_summary {file stage {wires placement}} {
  upvar #0 level level report_periods report_periods slvt_pattern slvt_pattern slvt_cap slvt_cap physical_cells physical_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reports [file dirname $file]
  set lines [list "$level $stage"]

  # Time setup at the base clock and hold at the fast corner
  time_wires $wires
  set base_wns [sta::worst_slack -max -scene slow]
  set base_tns [sta::total_negative_slack -max -scene slow]
  set hold_wns [sta::worst_slack -min -scene fast]
  set hold_tns [sta::total_negative_slack -min -scene fast]

  # Count logic cells, the SLVT share and the area
  set logic 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    set physical 0
    foreach pattern $physical_cells {
      if {[string match $pattern [$master getName]]} {
        set physical 1
      }
    }
    if {$physical} {
      continue
    }
    incr logic
    if {[string match $slvt_pattern [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set slvt_share [expr {100.0 * $slvt / max($logic, 1)}]

  # Route globally and read the use of every gcell edge
  if {$wires eq "placement"} {
    global_route -allow_congestion
  }
  set capacity 0.0
  set usage 0.0
  set overflow 0
  set crowded 0
  set peak 0.0
  set grid [$block getGCellGrid]
  if {$wires eq "extracted"} {
    set grid NULL
  }
  set columns [expr {$grid eq "NULL" ? 0 : [llength [$grid getGridX]]}]
  set rows [expr {$grid eq "NULL" ? 0 : [llength [$grid getGridY]]}]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        set edge_capacity [$grid getCapacity $layer $x $y]
        if {$edge_capacity <= 0} {
          continue
        }
        set edge_usage [$grid getUsage $layer $x $y]
        set capacity [expr {$capacity + $edge_capacity}]
        set usage [expr {$usage + $edge_usage}]
        set ratio [expr {double($edge_usage) / $edge_capacity}]
        set peak [expr {max($peak, $ratio)}]
        if {$edge_usage > $edge_capacity} {
          incr overflow [expr {int($edge_usage - $edge_capacity)}]
          incr crowded
        }
      }
    }
  }
  set route_use [expr {100.0 * $usage / max($capacity, 1.0)}]

  # Time setup at the raised clock, then return to the base clock
  global core_period
  set core_period [lindex $report_periods 1]
  read_sdc $::env(SDC_FILE)
  time_wires $wires
  set raised_wns [sta::worst_slack -max -scene slow]
  set raised_tns [sta::total_negative_slack -max -scene slow]
  report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $reports/setup_1000.rpt
  unset core_period
  read_sdc $::env(SDC_FILE)
  time_wires $wires

  lappend lines [format "setup WNS at 960 MHz, SS     %8.1f ps" $base_wns]
  lappend lines [format "setup TNS at 960 MHz, SS     %8.1f ps" $base_tns]
  lappend lines [format "setup WNS at 1.0 GHz, SS     %8.1f ps" $raised_wns]
  lappend lines [format "setup TNS at 1.0 GHz, SS     %8.1f ps" $raised_tns]
  set clock [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "built clock" : "ideal clock"}]
  lappend lines [format "hold WNS, FF, %-14s %8.1f ps" $clock $hold_wns]
  lappend lines [format "hold TNS, FF, %-14s %8.1f ps" $clock $hold_tns]
  lappend lines [format "logic cells                  %8d" $logic]
  lappend lines [format "SLVT share                   %8.1f %%" $slvt_share]
  lappend lines [format "cell area                    %8.1f um2" $cell_area]
  lappend lines [format "utilization                  %8.1f %%" $utilization]
  if {$grid ne "NULL"} {
    lappend lines [format "global route use             %8.1f %%" $route_use]
    lappend lines [format "fullest gcell edge           %8.1f %%" [expr {100.0 * $peak}]]
    lappend lines [format "overflowing gcell edges      %8d" $crowded]
    lappend lines [format "overflow, tracks             %8d" $overflow]
  }
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]

  # Stop if repair has spent the SLVT share that the ECO rounds need
  if {$slvt_share > $slvt_cap} {
    error [format "SLVT share %.1f %% is over the %.1f %% that the base revision may use" $slvt_share $slvt_cap]
  }
}

# Write the worst slew at the pins of the clock network for each corner, and stop where the typical one is over the limit
# The network is every register, gate and macro clock pin and the input of every clock buffer.
proc write_clock_slew {file} {
  upvar #0 corners corners clock_slew_limit clock_slew_limit
  set block [ord::get_db_block]
  set pins [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
        continue
      }
      lappend pins [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set pins [lsort -unique $pins]
  set lines {}
  set over {}
  foreach corner $corners {
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      with_output_to_variable text {report_slews -scenes $corner -digits 2 $pin}
      foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
        if {$value > $worst} {
          set worst $value
          set worst_pin [get_full_name $pin]
        }
      }
    }
    lappend lines [format "%-8s %6.1f ps at %s" $corner $worst $worst_pin]
    if {$corner eq "typical" && $worst > $clock_slew_limit} {
      lappend over [format "%.1f ps at %s" $worst $worst_pin]
    }
  }
  set channel [open $file w]
  puts $channel "worst clock slew over [llength $pins] pins"
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  if {[llength $over] > 0} {
    error "clock slew: the typical corner reaches $over, over the $clock_slew_limit ps limit"
  }
}

# Repair setup against the raised clock, and hold at the fast corner if asked, then read the base clock again
# The constraints are read at 1.0 GHz for the repair, so that the base revision keeps the margin that the ECO rounds
# need. The period must be global, because the constraints test for it when they are read.
proc repair_against_raised_clock {parasitics {hold 0}} {
  global repair_period setup_margin hold_margin max_utilization level
  set ::core_period $repair_period
  read_sdc $::env(SDC_FILE)
  estimate_parasitics $parasitics
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization($level)
  if {$hold} {
    repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization($level)
  }
  unset ::core_period
  read_sdc $::env(SDC_FILE)
}
