# Floorplan and scan target check
#
# Holds a level's floorplan or placed DEF and the flow's settings to the specification's floorplan and scan targets.
# Run in OpenROAD once a stage with LEVEL, STAGE (floorplan or placed), DEF, FLOW_HOME and, for the top, BANK_LEF set.
# Prints every check, then exits non-zero if any failed.

set level $::env(LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set failures 0
source [file join [file dirname [info script]] report.tcl]

# Read the flow's settings as the flow does
source flow/settings.tcl

# Check the settings against the targets
set top_layer(tl1_bank) M6
set top_layer(tl1_top) M7
check settings/utilization [expr {abs($utilization - 0.52) < 1e-6}] "utilization setting $utilization"
check settings/routing_layers [string match "*-$top_layer($level)" $routing_layers($level)] \
  "routing layers $routing_layers($level), highest allowed $top_layer($level)"
check settings/supply_pin_layer [expr {$supply_pin_layer eq $top_layer($level)}] \
  "supply pins on $supply_pin_layer"
if {$level eq "tl1_top"} {
  check settings/channel_width [expr {$channel_width <= 12.0}] "channel width $channel_width um"
}

# Read a DEF with the kit's views into a fresh database
proc load_def {def_file} {
  global platform_dir level
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_64x256} {
    read_lef $platform_dir/lef/$macro.lef
  }
  if {$level eq "tl1_top"} {
    read_lef $::env(BANK_LEF)
  }
  read_def $def_file
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc is_macro {inst} {
  return [string match "BLOCK*" [[$inst getMaster] getType]]
}

proc is_filler {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name]}]
}

# Utilization of cells and macros over the core
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  return [expr {100.0 * $area / $core_area}]
}

set block [load_def $::env(DEF)]

# Floorplan stage: outline sized from the counted netlist
if {$::env(STAGE) eq "floorplan"} {
  if {$level eq "tl1_bank"} {
    set floorplan_utilization [utilization $block]
    check floorplan/utilization [expr {abs($floorplan_utilization - 52.0) <= 1.0}] \
      [format "%.2f %% of the core at the floorplan, target 52 %%" $floorplan_utilization]
  }
  if {$failures > 0} {
    puts "floorplan check of $level at the floorplan: $failures failed"
    exit 1
  }
  puts "floorplan check of $level at the floorplan: all passed"
  exit 0
}

# Placed design
set die [$block getDieArea]
set die_width [microns $block [$die dx]]
set die_height [microns $block [$die dy]]
set placed_utilization [utilization $block]
puts [format "note  placed utilization %.2f %%, die %.3f x %.3f um" $placed_utilization $die_width $die_height]

# Keep-outs: no standard cell within the macro halo
set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend macros $inst
  }
}
set halo_dbu [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst [$block getInsts] {
  if {[is_macro $inst] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_dbu && [$box xMax] > [$keep xMin] - $halo_dbu &&
        [$box yMin] < [$keep yMax] + $halo_dbu && [$box yMax] > [$keep yMin] - $halo_dbu} {
      if {![is_filler $inst]} {
        incr intruders
        if {$intruders <= 5} {
          puts "note  [$inst getName] lies within $macro_halo um of [$macro getName]"
        }
      }
    }
  }
}
check keepouts/macro_halo [expr {$intruders == 0}] "$intruders cells inside the $macro_halo um halo of [llength $macros] macros"

# Side of the die that a pin lies on
proc pin_side {block bterm} {
  set die [$block getDieArea]
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} {
        lappend sides south
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend sides north
      } elseif {[$box xMin] <= [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc pin_layer {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [[$box getTechLayer] getName]
}

# Pins: sides by group, and the highest layer
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set highest [lsearch $layer_order $top_layer($level)]
set wrong_side {}
set too_high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$level eq "tl1_bank"} {
    set expected {south}
    if {[string match "scan_*" $name]} {
      set expected {south north}
    }
  } else {
    if {[regexp {^(req_|ret_|axi_)} $name]} {
      set expected {south}
    } else {
      set expected {north}
    }
  }
  set sides [pin_side $block $bterm]
  if {[llength $sides] != 1 || [lsearch $expected [lindex $sides 0]] < 0} {
    lappend wrong_side "$name ($sides)"
  }
  if {[lsearch $layer_order [pin_layer $bterm]] > $highest} {
    lappend too_high $name
  }
}
check pins/sides [expr {[llength $wrong_side] == 0}] \
  "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
check pins/layers [expr {[llength $too_high] == 0}] \
  "[llength $too_high] signal pins above $top_layer($level) [lrange $too_high 0 4]"

# Supply pins on the level's top supply layer
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check pins/supply_layer [expr {$supply_layers eq $top_layer($level)}] "supply pins on $supply_layers"

# Side that a macro's signal pins face, from the pins' mean position
proc macro_pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set mean [expr {$sum / max($count, 1)}]
  if {$mean < ([$box xMin] + [$box xMax]) / 2.0} {
    return west
  }
  return east
}

# Free width in front of a macro's pin edge, up to the next macro that overlaps it in y or the core edge
proc free_width {block inst side macros} {
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {$side eq "west"} {
    set limit [$core xMin]
    foreach other $macros {
      set obox [$other getBBox]
      if {$other ne $inst && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin] && [$obox xMax] <= [$box xMin]} {
        set limit [expr {max($limit, [$obox xMax])}]
      }
    }
    return [microns $block [expr {[$box xMin] - $limit}]]
  }
  set limit [$core xMax]
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin] && [$obox xMin] >= [$box xMax]} {
      set limit [expr {min($limit, [$obox xMin])}]
    }
  }
  return [microns $block [expr {$limit - [$box xMax]}]]
}

if {$level eq "tl1_bank"} {
  # Macros: four data SRAMs in the north half, pins facing a logic channel; four tag SRAMs in the south half
  set core [$block getCoreArea]
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set data_count 0
  set tag_count 0
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set side [macro_pin_side $inst]
    set free [free_width $block $inst $side $macros]
    if {$master eq "fakeram_256x128"} {
      incr data_count
      check macros/[$inst getName] [expr {[$box yMin] >= $core_middle - 1 && $free >= 10.0}] \
        [format "data SRAM %s, pins face %s with %.1f um free, bottom at %.1f um" [$inst getOrient] $side $free \
          [microns $block [$box yMin]]]
    } elseif {$master eq "fakeram7_64x28"} {
      incr tag_count
      check macros/[$inst getName] [expr {[$box yMax] <= $core_middle && $free >= 5.0}] \
        [format "tag SRAM %s, pins face %s with %.1f um free, top at %.1f um" [$inst getOrient] $side $free \
          [microns $block [$box yMax]]]
    }
  }
  check macros/count [expr {$data_count == 4 && $tag_count == 4}] "$data_count data and $tag_count tag SRAMs"

  # Request and return pins in the east half, where the mirrored neighbour's meet them
  set east 0
  set total 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^(req_|ret_)} [$bterm getName]]} {
      incr total
      if {[pin_x $bterm] > ([$die xMin] + [$die xMax]) / 2} {
        incr east
      }
    }
  }
  check pins/request_return_east [expr {$total > 0 && $east == $total}] "$east of $total request and return pins in the east half"
} else {
  # Outline: a 2:1 rectangle
  set aspect [expr {$die_width / $die_height}]
  check outline/aspect [expr {abs($aspect - 2.0) <= 0.02}] [format "width over height %.3f" $aspect]

  # Partitions in one row along the north: bank 0, 2, 1, 3, banks 2 and 3 mirrored, channels at most 12 um
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "tl1_bank"} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set order {}
  set orients {}
  set channels {}
  set previous ""
  set core [$block getCoreArea]
  set north_gap 0.0
  foreach pair [lsort -integer -index 0 $partitions] {
    set inst [lindex $pair 1]
    lappend order [$inst getName]
    lappend orients [$inst getOrient]
    set north_gap [expr {max($north_gap, [microns $block [expr {[$core yMax] - [[$inst getBBox] yMax]}]])}]
    if {$previous ne ""} {
      lappend channels [format "%.2f" [microns $block [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]]
    }
    set previous $inst
  }
  check partitions/order [expr {$order eq {u_bank0 u_bank2 u_bank1 u_bank3}}] "west to east $order"
  check partitions/orientation [expr {$orients eq {R0 MY R0 MY}}] "orientations $orients"
  set widest 0.0
  foreach channel $channels {
    set widest [expr {max($widest, $channel)}]
  }
  check partitions/channels [expr {[llength $channels] == 3 && $widest <= 12.0 && [lsort -real $channels] eq [lsort -real $channels]}] \
    "channels $channels um, at most 12"
  check partitions/north_row [expr {$north_gap <= 2.0}] [format "partitions within %.2f um of the core's north edge" $north_gap]

  # South edge order, west to east: port 0 requests and returns, AXI, port 1, core A and B bit by bit
  set south {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(req_|ret_|axi_)} [$bterm getName]]} {
      lappend south [list [pin_x $bterm] [$bterm getName]]
    }
  }
  set names {}
  foreach pair [lsort -integer -index 0 $south] {
    lappend names [lindex $pair 1]
  }
  proc group_of {name} {
    if {[regexp {^req_[ab]0_} $name]} { return 0 }
    if {[regexp {^ret_[ab]0_} $name]} { return 1 }
    if {[regexp {^axi_} $name]} { return 2 }
    if {[regexp {^req_[ab]1_} $name]} { return 3 }
    if {[regexp {^ret_[ab]1_} $name]} { return 4 }
    return 9
  }
  set out_of_order 0
  set last_group 0
  foreach name $names {
    set group [group_of $name]
    if {$group < $last_group} {
      incr out_of_order
    }
    set last_group [expr {max($last_group, $group)}]
  }
  check pins/south_groups [expr {$out_of_order == 0}] "$out_of_order pins out of the group order port 0, AXI, port 1"
  set unpaired 0
  for {set index 0} {$index < [llength $names]} {incr index} {
    set name [lindex $names $index]
    if {[regexp {^(req|ret)_a([01])_(.*)$} $name -> kind port rest]} {
      if {[lindex $names [expr {$index + 1}]] ne "${kind}_b${port}_$rest"} {
        incr unpaired
      }
    }
  }
  check pins/interleaved [expr {$unpaired == 0}] "$unpaired core A pins not followed by the same core B pin"
}

# Scan chains: trace each backward from its scan_out port, through scan flops' SI pins, to its scan_in port
proc scan_flop {inst} {
  return [string match "SDFH*" [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {}
}

proc input_net {inst pin_name} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ($pin_name eq "" || [[$iterm getMTerm] getName] eq $pin_name)} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend chain_ports [list $index $bterm]
  }
}
set expected_chains(tl1_bank) 5
set expected_chains(tl1_top) 24
set total_flops 0
foreach inst [$block getInsts] {
  if {[scan_flop $inst]} {
    incr total_flops
  }
}
set chained 0
set longest 0
set broken {}
set lengths {}
foreach pair [lsort -integer -index 0 $chain_ports] {
  set index [lindex $pair 0]
  set net [[lindex $pair 1] getNet]
  set length 0
  set started ""
  set first ""
  set steps 0
  while {$net ne "NULL" && $steps < 100000} {
    incr steps
    set driver [driver_of $net]
    if {[llength $driver] == 0} {
      break
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      set started [$object getName]
      break
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[scan_flop $inst]} {
      incr length
      if {$length == 1} {
        set first [$inst getName]
      }
      set net [input_net $inst SI]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [input_net $inst ""]
    } elseif {$master eq "tl1_bank"} {
      set started "partition [$inst getName]"
      break
    } else {
      set started "cell [$inst getName] ($master)"
      break
    }
  }
  # At the top, chains 0 to 19 pass through the partitions, whose flops the top cannot see
  set through_partition [expr {$level eq "tl1_top" && $index < 20}]
  if {$through_partition} {
    if {![string match "partition u_bank*" $started]} {
      lappend broken "scan_out\[$index\] traced to '$started' in place of a partition"
    }
  } else {
    if {$started ne "scan_in\[$index\]"} {
      lappend broken "scan_out\[$index\] traced to '$started' after $length flops"
    }
    lappend lengths "$index:$length"
  }
  # The chain's last flop feeds scan_out and must not be a synchronizer's first stage
  if {[string match "*first_stage*" $first]} {
    lappend broken "scan_out\[$index\] ends on synchronizer first stage $first"
  }
  set chained [expr {$chained + $length}]
  set longest [expr {max($longest, $length)}]
}
check scan/chain_count [expr {[llength $chain_ports] == $expected_chains($level)}] \
  "[llength $chain_ports] chains, expected $expected_chains($level)"
check scan/chains_complete [expr {[llength $broken] == 0}] "[llength $broken] broken [lrange $broken 0 3]"
check scan/every_flop [expr {$chained == $total_flops}] "$chained of $total_flops scan flops on a chain"
check scan/chain_length [expr {$longest <= 1200}] "longest chain $longest flops, at most 1200; lengths $lengths"

if {$failures > 0} {
  puts "floorplan check of $level: $failures failed"
  exit 1
}
puts "floorplan check of $level: all passed"
exit 0
