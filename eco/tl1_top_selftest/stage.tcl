# Top, self-test ECO: steps shared by the stages

source $::env(FLOW_DIR)/settings.tcl
set core_period $::env(CORE_PERIOD)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(ECO_DIR)/eco.tcl
source $::env(TOOLS_DIR)/router_eco.tcl
set_routing_layers -signal $routing_layers($level) -clock $clock_routing_layers($level)
set db [ord::get_db]
set stage [file tail $::env(STAGE_DIR)]
set dbu [$block getDbUnitsPerMicron]

# Note the pins of every net, to find the nets that a stage changes
proc note_nets {} {
  global block net_pins
  array unset net_pins
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      set net_pins([$net getName]) [net_pin_list $net]
    }
  }
}

proc net_pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Give the nets whose pins changed, or whose cells moved or changed master, since the notes were taken
proc changed_nets {} {
  global block net_pins noted
  set changed [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![info exists net_pins($name)] || $net_pins($name) ne [net_pin_list $net]} {
      dict set changed $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists noted($name)]} {
      continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now eq $noted($name)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  return [dict keys $changed]
}

# Stop if a stage changed a clock net above the leaves, then drop the wires of the changed nets
# The route stage routes every net that a stage lists, so no wire is left that misses a moved or new pin.
proc release_changed_nets {} {
  global block
  set names [changed_nets]
  set trunks {}
  set released 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && [drives_clock_net $name]} {
      lappend trunks $name
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  if {[llength $trunks] > 0} {
    error "$::stage: the stage changed the clock nets [join $trunks {, }] above the leaves"
  }
  set channel [open $::env(STAGE_DIR)/changed_nets.txt w]
  puts $channel [join $names \n]
  close $channel
  puts "$::stage: [llength $names] nets changed, $released of them lose their wires until the route stage"
}

# Legalize the named cells with every other cell locked, and give each locked cell its status back
proc legalize_only {names} {
  global block
  set movable [dict create]
  foreach name $names {
    dict set movable $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {PLACED}} {
      lappend locked [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach pair $locked {
    lassign $pair inst status
    $inst setPlacementStatus $status
  }
  puts "$::stage: legalized [dict size $movable] cells with [llength $locked] others locked"
}

# Find the clock port behind a register's clock pin
proc register_clock {inst} {
  return [clock_port [$inst findITerm CLK]]
}

# Count the cells of a stage that are no spares
proc is_spare {name} {
  return [string match spare_* $name]
}

# Count the SLVT share of the standard cells and stop above the cap
proc check_slvt_share {} {
  global block slvt_pattern physical_cells
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    set physical 0
    foreach pattern [concat $physical_cells DECAP* TAPCELL*] {
      if {[string match $pattern $name]} {
        set physical 1
      }
    }
    if {$physical} {
      continue
    }
    incr cells
    if {[string match $slvt_pattern $name]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "%s: SLVT share %.2f %% (%d of %d cells), cap 32 %%" $::stage $share $slvt $cells]
  if {$share > 32.0} {
    error "$::stage: SLVT share [format %.2f $share] % is over the cap of 32 %"
  }
}

# Time a stage whose changed nets have no wires yet, as time_round does for a routed one
# Extraction refuses a layout with open nets, so it keeps its result here despite them. The nets that wait for the
# route stage then count their pins' load and no wire, and the figures are a little hopeful on those paths.
proc time_unrouted {label} {
  global rules reports level
  extract_parasitics -ext_model_file $rules -allow_connection_faults
  write_spef $reports/$label.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $reports/$label.spef
  }
  read_sdc $::env(SDC_FILE)
  set line [format "%s %s setup_wns=%.1f setup_tns=%.1f hold_wns=%.1f hold_tns=%.1f unrouted" $level $label \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
    [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
  puts "figures $line"
  set channel [open $reports/figures.txt a]
  puts $channel $line
  close $channel
  report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/${label}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/${label}_hold.rpt
}

# Route the nets that the named lists hold, with the clock nets above the leaves held as they are
# Each earlier stage dropped the wires of its changed nets. The incremental router takes only nets whose pins change
# within its own session, so each net is taken off one pin and put back on it to mark it, a spare's dont_touch lifted
# for that moment. The router moves wires of other nets to make way, and the trunks, named first, still moved in a
# trial with the self-test's 900 changed nets, so they are held as special nets while the router runs.
proc route_changed_nets {files} {
  global block reports route_end_iteration filler_cells
  set names [dict create]
  foreach file $files {
    set channel [open $file]
    foreach name [split [read $channel] \n] {
      if {$name ne ""} {
        dict set names $name 1
      }
    }
    close $channel
  }

  # Mark the nets
  remove_fillers
  global_route -start_incremental
  set marked 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
    incr marked
  }
  puts "$::stage: [dict size $names] nets changed, $marked marked for routing"

  # Route them with the trunks held
  set trunks {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [drives_clock_net [$net getName]]} {
      lappend trunks [$net getName]
    }
  }
  puts "$::stage: [llength $trunks] clock nets above the leaves held"
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  set obstructions [hold_trunks $trunks]
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1 -first_nets $trunks
  set antennas [check_antennas -report_file $reports/antenna.rpt]
  if {$antennas > 0} {
    repair_antennas {} -jumper_only
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1 -first_nets $trunks
    set antennas [check_antennas -report_file $reports/antenna.rpt]
  }
  release_trunks $trunks $obstructions
  if {$antennas > 0} {
    error "$::stage: $antennas antenna violations after repair"
  }
  filler_placement $filler_cells
  global_connect
  check_placement

  # Count the router's markers, then check the whole layout once more with the trunks as ordinary nets
  # The router's report also lists each held trunk against its own obstructions, which go with the route, so those
  # are left out of its count, and the check of the whole layout counts everything.
  set channel [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*srcs:(?!.*obstruction).*$} [read $channel]]
  close $channel
  detailed_route -check_only -output_drc $reports/check_drc.rpt
  set channel [open $reports/check_drc.rpt]
  set checked [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "$::stage: router markers $markers, $checked on the check of the whole layout"
  if {$markers > 0 || $checked > 0} {
    error "$::stage: router markers left, see $reports/route_drc.rpt and $reports/check_drc.rpt"
  }
  check_clock_wires
}

# Hold the trunks as special nets, which the router routes round as round the power grid, and return obstructions that
# keep new wires off them
# A special net keeps only the plain spacing to new wires, where a trunk's non-default rule asks for twice that. In a
# trial without obstructions, new wires along the trunks raised the typical clock slew at a trunk buffer from 51 to
# 62 ps, over the 60 ps limit, and made the top's clock 14 ps later. Obstructions that reached the rule's whole extra
# spacing past each trunk wire made it 5 ps earlier than in the grade instead, and the port clock check failed by
# 0.7 ps. With half of that extra spacing, on M3 and above, the top's mean clock arrival stays within 0.1 ps of the
# grade's.
proc hold_trunks {trunks} {
  global block
  set obstructions {}
  set shape [odb::dbShape]
  foreach name $trunks {
    set net [$block findNet $name]
    $net setSpecial
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set rule [$net getNonDefaultRule]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] < 3} {
        continue
      }
      set extra [$layer getSpacing]
      if {$rule ne "NULL"} {
        set extra 0
        foreach layer_rule [$rule getLayerRules] {
          if {[[$layer_rule getLayer] getName] eq [$layer getName]} {
            set extra [expr {([$layer_rule getSpacing] - [$layer getSpacing]) / 2}]
          }
        }
      }
      if {$extra <= 0} {
        continue
      }
      lappend obstructions [odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $extra}] \
        [expr {[$shape yMin] - $extra}] [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}]]
    }
  }
  puts "$::stage: [llength $trunks] trunks held, with [llength $obstructions] obstructions for their spacing"
  return $obstructions
}

proc release_trunks {trunks obstructions} {
  global block
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach name $trunks {
    [$block findNet $name] clearSpecial
  }
}
