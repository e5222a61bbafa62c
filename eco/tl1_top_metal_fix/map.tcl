# Top, revision metal_fix: map the new logic onto spare cells

# Read every corner, so that the clock slew at the chosen flop can be judged at each before routing
source $::env(FLOW_DIR)/settings.tcl
set corners {slow typical fast}
set core_period $::env(CORE_PERIOD)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(ECO_DIR)/eco.tcl
source [file join [file dirname [info script]] base_layers.tcl]
set stage [file tail $::env(STAGE_DIR)]
set dbu [$block getDbUnitsPerMicron]

note_instances

# Find an instance and check its master, so that the map stops if the start layout is not the one it was written for
proc expect_cell {name pattern} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "map: no instance $name in the start layout"
  }
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "map: $name is a $master, not a $pattern"
  }
  return $inst
}

proc pin_net {name pin pattern} {
  set net [[[expect_cell $name $pattern] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "map: $name/$pin is not connected"
  }
  return [$net getName]
}

# Name the nets that the new logic reads and the pins that it drives
# Each is taken from the self-test revision's final netlist by its cell and pin, and the cell's master is checked.
# DIVERGED: other_differs and INJECTED (both inverted), the acting INJECT, the clear (inverted), the core reset, and
# the sticky fault's clear term, which is the fault held by a clear that did not act, or the registered control compare.
set lockstep {u_lockstep_compare}
set nets(injected_n) [pin_net "$lockstep.injected\$_SDFFE_PP0P_" QN SDFH*]
set nets(other_differs_n) [pin_net _17102_ C AND4*]
set nets(clear_n) [pin_net _17102_ A AND4*]
set nets(core_reset_n) [pin_net _17102_ B AND4*]
set nets(inject_acts) [pin_net _17101_ B NOR2*]
set nets(fault_n) [pin_net "$lockstep.fault_lockstep\$_SDFF_PP0_" QN SDFH*]
set nets(fault_kept_n) [pin_net _16308_ A INV*]
set nets(fault_kept) [pin_net _16308_ Y INV*]
set sinks(fault_kept) [list _16309_ B2 AO32*]

# ID: the ring node's local access (inverted), a register address other than 0, the ring reset (inverted), and the
# next state of the answer's bits 0 and 1
set nets(remote) [pin_net _13468_ A2 AO221*]
set nets(address_nonzero) [pin_net _13458_ C OA211*]
set nets(ring_reset) [pin_net _13468_ C AO221*]
set nets(answer0) [pin_net "u_ring_node.ring_out_data\\\[0\\\]\$_SDFF_PP0_" D SDFH*]
set nets(answer1) [pin_net "u_ring_node.ring_out_data\\\[1\\\]\$_SDFF_PP0_" D SDFH*]
set sinks(answer0) [list "u_ring_node.ring_out_data\\\[0\\\]\$_SDFF_PP0_" D SDFH*]
set sinks(answer1) [list "u_ring_node.ring_out_data\\\[1\\\]\$_SDFF_PP0_" D SDFH*]

# Give the new logic as cells: role, spare cell, inputs (pin net) and output net
# A name in nets() is an existing net, any other a new one. The spare flop has an inverted output only, so DIVERGED is
# read as diverged_n. The flop's clock pin is connected apart, to a leaf net of core_clk.
#   hold       = diverged | injected & other_differs
#   fault_next = reset & (control compare | fault & ~clear | fault & hold | return compare), on the AO32's clear input
#   diverged   = reset & ~clear & ~inject_acts & hold
set core_logic {
  hold       OAI22* {A1 injected_n A2 other_differs_n B1 diverged_n}  Y hold
  hold_inv   INV*   {A hold}                                          Y hold_n
  fault_hold NOR2*  {A fault_n B hold_n}                              Y fault_held
  fault_term OR2*   {A fault_kept B fault_held}                       Y fault_term
  reset_nand NAND2* {A core_reset_n B clear_n}                        Y cleared_or_reset
  keep       NOR2*  {A inject_acts B cleared_or_reset}                Y diverged_keep
  next       AND2*  {A hold B diverged_keep}                          Y diverged_next
  diverged   SDFH*  {D diverged_next}                                 QN diverged_n
}
set core_moves {fault_term fault_kept}

#   identity   = local access & address 0
#   answer0    = answer0 & ~identity          (bit 0 of ID is now 0)
#   answer1    = answer1 | reset & identity   (bit 1 of ID is now 1)
set ring_logic {
  identity     NOR2* {A remote B address_nonzero}     Y identity
  identity_inv INV*  {A identity}                     Y identity_n
  clear_bit0   AND2* {A answer0 B identity_n}         Y answer0_next
  set_term     NOR2* {A ring_reset B identity_n}      Y identity_read
  set_bit1     OR2*  {A answer1 B identity_read}      Y answer1_next
}
set ring_moves {answer0_next answer0 answer1_next answer1}

# Find the spare groups and their free cells
# A spare is free while every input is on its group's tie net and its output is open.
proc spare_group {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  return $group
}

proc spare_is_free {inst} {
  set tie "spare_[spare_group $inst]_low"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    } elseif {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie)} {
      return 0
    }
  }
  return 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  global dbu
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

array set free {}
array set group_cells {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set group [spare_group $inst]
  lappend group_cells($group) $inst
  if {[spare_is_free $inst]} {
    lappend free($group) $inst
  }
}
puts "map: [array size group_cells] spare groups, [llength [concat {*}[lmap {g cells} [array get free] {set cells}]]] free spares"

# Give the places of the cells that a block of logic joins: the drivers of the nets it reads and the cells it feeds
proc anchors {logic moves} {
  global block nets sinks
  set points {}
  foreach {role pattern inputs pin output} $logic {
    foreach {input_pin name} $inputs {
      if {[info exists nets($name)]} {
        set net [$block findNet $nets($name)]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend points [center [$iterm getInst]]
          }
        }
      }
    }
  }
  foreach {new old} $moves {
    lappend points [center [expect_cell [lindex $sinks($old) 0] [lindex $sinks($old) 2]]]
  }
  return $points
}

# Find the leaf nets of core_clk with no clock gate between them and the port
# A leaf net is one that drives registers, and its path to the port may pass only buffers and inverters.
proc ungated_leaves {} {
  global block
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [drives_clock_net [$net getName]]} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [[$iterm getInst] getName]]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    set current $net
    set gated 0
    for {set depth 0} {$depth < 32} {incr depth} {
      if {[llength [$current getBTerms]] > 0} {
        break
      }
      set driver ""
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        set gated 1
        break
      }
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} {
        set gated 1
        break
      }
      set next ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      set current $next
    }
    if {!$gated && [llength [$current getBTerms]] > 0 && [[lindex [$current getBTerms] 0] getName] eq "core_clk"} {
      lappend leaves $net
    }
  }
  return $leaves
}
set leaves [ungated_leaves]
puts "map: [llength $leaves] leaf nets of core_clk with no clock gate above them"

# Give the nearest pin of a leaf net to a point, and its distance
proc nearest_leaf {point} {
  global leaves
  set best {}
  set best_distance 1e9
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      set distance [distance_um $point [center [$iterm getInst]]]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  return [list $best $best_distance]
}

# Rank the groups for a block of logic by the wire to the cells it joins, and for the flop the wire to a leaf
# A group must hold a free spare of each cell the logic needs. A micron of clock wire counts twice, since the leaf
# net's slew and the tree's balance both take it.
proc spare_of {group pattern taken} {
  global free
  if {![info exists free($group)]} {
    return ""
  }
  foreach inst $free($group) {
    if {[string match $pattern [[$inst getMaster] getName]] && [lsearch -exact $taken [$inst getName]] < 0} {
      return $inst
    }
  }
  return ""
}

proc rank_groups {label logic moves exclude} {
  global group_cells reports
  set points [anchors $logic $moves]
  set ranked {}
  set table [open $reports/groups_$label.txt w]
  puts $table "# Groups scored for the $label logic, written by eco/tl1_top_metal_fix/map.tcl"
  puts $table [format "%-5s %10s %10s %8s %s" group logic_um leaf_um score leaf]
  foreach group [lsort [array names group_cells]] {
    if {$group in $exclude} {
      continue
    }
    set taken {}
    set fits 1
    set wire 0.0
    set leaf_wire 0.0
    set leaf ""
    foreach {role pattern inputs pin output} $logic {
      set spare [spare_of $group $pattern $taken]
      if {$spare eq ""} {
        set fits 0
        break
      }
      lappend taken [$spare getName]
      foreach point $points {
        set wire [expr {$wire + [distance_um [center $spare] $point] / [llength $points]}]
      }
      if {$pattern eq "SDFH*"} {
        lassign [nearest_leaf [center $spare]] leaf leaf_wire
        set leaf [$leaf getName]
      }
    }
    if {!$fits} {
      puts $table [format "%-5s %10s %10s %8s %s" $group - - - "lacks a free spare"]
      continue
    }
    set score [expr {$wire + 2.0 * $leaf_wire}]
    puts $table [format "%-5s %10.1f %10.1f %8.1f %s" $group $wire $leaf_wire $score $leaf]
    lappend ranked [list $group $score]
  }
  close $table
  if {[llength $ranked] == 0} {
    error "map: no spare group holds the cells of the $label logic"
  }
  return [lsort -real -index 1 $ranked]
}

set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Connect the spares of a block of logic
# Each input leaves the group's tie net, each output gets its net, and the cells that the logic now feeds leave their
# old net. A spare's dont_touch is lifted only while its pins change.
set used {}
array set changed {}
proc mark_changed {net} {
  global changed
  if {$net ne "NULL"} {
    set changed([$net getName]) 1
  }
}

proc net_of {name} {
  global block nets
  set full [expr {[info exists nets($name)] ? $nets($name) : "metal_fix_$name"}]
  set net [$block findNet $full]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $full]
  }
  return $net
}

proc reconnect {iterm net} {
  global undo
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  lappend undo [list $iterm [$iterm getNet]]
  mark_changed [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  mark_changed $net
  $inst setDoNotTouch $held
}

# Put every pin that reconnect moved since the list was emptied back on its old net
proc undo_connections {} {
  global undo
  foreach entry [lreverse $undo] {
    lassign $entry iterm net
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    if {$net ne "NULL"} {
      $iterm connect $net
    }
    $inst setDoNotTouch $held
  }
  set undo {}
}

proc connect_logic {label group logic moves} {
  global sinks used spares_of
  set taken {}
  foreach {role pattern inputs pin output} $logic {
    set spare [spare_of $group $pattern $taken]
    lappend taken [$spare getName]
    set spares_of($role) $spare
    foreach {input_pin name} $inputs {
      reconnect [$spare findITerm $input_pin] [net_of $name]
    }
    reconnect [$spare findITerm $pin] [net_of $output]
    lappend used [list [$spare getName] [[$spare getMaster] getName] $label $role [[net_of $output] getName]]
  }
  foreach {new old} $moves {
    lassign $sinks($old) name pin pattern
    reconnect [[expect_cell $name $pattern] findITerm $pin] [net_of $new]
  }
}

# Give the worst setup slack at SS through the driver of each net that the core logic reads, in ps
proc tap_slacks {} {
  global block nets core_logic
  set slacks [dict create]
  foreach {role pattern inputs pin output} $core_logic {
    foreach {input_pin name} $inputs {
      if {![info exists nets($name)] || [dict exists $slacks $name]} {
        continue
      }
      foreach iterm [[$block findNet $nets($name)] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          dict set slacks $name [get_property $driver slack_max]
        }
      }
    }
  }
  return $slacks
}

# Time the taps of the start layout from its cells' places, as each candidate below is timed
estimate_parasitics -placement
set slacks_before [tap_slacks]

# Put the core logic in the group whose taps cost the paths through them least at SS
# The core logic taps nets of the self-test's paths from the INJECT synchronizers to the marker flops. The group
# nearest by wire alone, in the south strip, hung 50 um of wire on the AND3 that drives the acting INJECT, and the
# route stage then read -40.2 ps at SS (run metal-fix-layout-3). Each group is connected, timed from the cells'
# places and disconnected again. A path may lose slack down to 50 ps, and anything it loses below that counts.
proc connect_core {group} {
  global core_logic core_moves spares_of flop leaf leaf_distance
  connect_logic core $group $core_logic $core_moves
  set flop $spares_of(diverged)
  lassign [nearest_leaf [center $flop]] leaf leaf_distance
  reconnect [$flop findITerm CLK] $leaf
}

set core_group ""
set core_cost 1e9
set changed_before [array get changed]
set used_before $used
foreach entry [rank_groups core $core_logic $core_moves {}] {
  lassign $entry group score
  set undo {}
  connect_core $group
  estimate_parasitics -placement
  set cost 0.0
  set costliest ""
  dict for {name slack} [tap_slacks] {
    set loss [expr {min([dict get $slacks_before $name], 50.0) - $slack}]
    if {$loss > $cost} {
      set cost $loss
      set costliest $name
    }
  }
  puts [format "map: core logic in group %s (score %.1f) costs %.1f ps at SS on the paths through %s" $group $score \
    $cost [expr {$costliest eq "" ? "no tapped net" : $costliest}]]
  if {$cost < $core_cost} {
    set core_cost $cost
    set core_group $group
  }
  undo_connections
  array unset changed
  array set changed $changed_before
  set used $used_before
}
set undo {}
connect_core $core_group
puts [format "map: the core logic goes to group %s, at a cost of %.1f ps" $core_group $core_cost]
puts [format "map: %s takes its clock from %s, %.1f um from the leaf's nearest pin" [$flop getName] [$leaf getName] \
  $leaf_distance]

# Put the ring logic in the nearest other group
# Its paths run on ring_clk, with ten times the core's period.
set ring_group [lindex [rank_groups ring $ring_logic $ring_moves [list $core_group]] 0 0]
connect_logic ring $ring_group $ring_logic $ring_moves
puts "map: the ring logic goes to group $ring_group"

# Check that each new net has one driver and a load
foreach name [array names changed] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers + [llength [$net getBTerms]] == 0 || ($loads == 0 && ![string match spare_*_low $name])} {
    error "map: net $name has $drivers drivers and $loads loads"
  }
}

# Judge the clock slew at the spare flop at every corner before routing
# The nets are estimated from their pins' places here, the routed ones too, so the leaf's other sinks are shown beside
# the flop for comparison. The sign-off's bar for a clock pin is 60 ps at the typical corner.
estimate_parasitics -placement
proc clock_slew {pin corner} {
  with_output_to_variable output [list report_slews -scenes $corner -digits 2 $pin]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $output -> rise fall]} {
    error "map: no slew read for [get_full_name $pin] at $corner: $output"
  }
  return [expr {max($rise, $fall)}]
}
set flop_clock [get_pins [$flop getName]/CLK]
set slews [open $reports/clock_slew.txt w]
puts $slews "# Clock slew at the spare flop and the worst other sink of its leaf net, placement estimate, written by eco/tl1_top_metal_fix/map.tcl"
puts $slews [format "%-8s %10s %10s" corner flop_ps leaf_ps]
set typical_slew 0.0
foreach corner $corners {
  set flop_slew [clock_slew $flop_clock $corner]
  set worst 0.0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$flop getName]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [clock_slew $pin $corner])}]
    }
  }
  puts $slews [format "%-8s %10.1f %10.1f" $corner $flop_slew $worst]
  puts [format "map: clock slew at %s at %s %.1f ps, worst other sink of %s %.1f ps" [$flop getName] $corner $flop_slew \
    [$leaf getName] $worst]
  if {$corner eq "typical"} {
    set typical_slew $flop_slew
  }
}
close $slews
if {$typical_slew > 60.0} {
  error "map: clock slew at [$flop getName] is $typical_slew ps at the typical corner, over 60 ps"
}

# Write the spares used and the changed nets, and drop the changed nets' wires until the route stage
set listing [open $::env(STAGE_DIR)/spares_used.txt w]
puts $listing "# Spare cells that revision metal_fix uses, written by eco/tl1_top_metal_fix/map.tcl"
puts $listing "# instance cell logic role output_net"
foreach entry $used {
  puts $listing [join $entry " "]
}
close $listing
set names [lsort [array names changed]]
set channel [open $::env(STAGE_DIR)/changed_nets.txt w]
puts $channel [join $names \n]
close $channel
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "map: [llength $used] spares used, [llength $names] nets changed"

# Check that no cell moved or changed, then write the layout and a netlist with unrouted parasitics for the port clock
list_changes $reports/changes.txt
check_base_layers
extract_parasitics -ext_model_file $rules -allow_connection_faults
write_spef $reports/map.spef
write_round
