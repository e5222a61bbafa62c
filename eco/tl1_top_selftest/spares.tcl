# Top, self-test ECO: spare cell groups

source [file join [file dirname [info script]] stage.tcl]

note_instances
note_nets

# Mix of one group, cell and count
# The mix follows the self-test logic that later fixes will most likely touch: comparators (XOR, AOI and OAI), their
# reduction (NAND, NOR, AND, OR), inverters and a buffer for drive, and a scan flop for a register. The RVT XOR has no
# arcs in the fast library, so the group takes the LVT one.
set spare_mix {
  INVx2_ASAP7_75t_R 2
  BUFx4_ASAP7_75t_R 1
  NAND2xp5_ASAP7_75t_R 2
  NOR2xp33_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1
  AOI22xp5_ASAP7_75t_R 1
  OAI22xp5_ASAP7_75t_R 1
  XOR2xp5_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R

# Pitch of the groups in both directions, in um
# Groups at a 60 um pitch along the south strip and each channel leave every point of the top's standard-cell area
# within about 30 um of wire of a group, so that a spare gate adds at most a few ps of wire to a fixed path.
set spare_pitch 60.0

# Find the south strip and the channels between the partitions
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set outline [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[[$inst getMaster] getName] eq "tl1_bank"} {
    lappend partitions $outline
  } else {
    lappend macros $outline
  }
}
set partitions [lsort -integer -index 0 $partitions]
set strip_top [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 1}]]
set regions [list [list strip $core_x0 $core_y0 $core_x1 $strip_top]]
for {set index 0} {$index < [llength $partitions] - 1} {incr index} {
  lappend regions [list channel$index [lindex $partitions $index 2] $strip_top \
    [lindex $partitions [expr {$index + 1}] 0] $core_y1]
}

# Measure each region's area, the part the macros take and the part the cells leave free
proc overlap {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  set width [expr {min($bx1, $x1) - max($bx0, $x0)}]
  set height [expr {min($by1, $y1) - max($by0, $y0)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}
set micron2 [expr {double($dbu) * $dbu}]
set plan [open $reports/spare_plan.txt w]
puts $plan "# Spare plan of the self-test ECO, written by eco/tl1_top_selftest/spares.tcl"
puts $plan [format "%-9s %9s %9s %9s %9s %9s %9s" region width height area macros cells free]
set total_free 0.0
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set macro_area 0.0
  foreach box $macros {
    set macro_area [expr {$macro_area + [overlap $box $x0 $y0 $x1 $y1]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set free [expr {$area - $macro_area - $cell_area}]
  set total_free [expr {$total_free + $free}]
  set region_free($name) $free
  puts $plan [format "%-9s %9.1f %9.1f %9.0f %9.0f %9.0f %9.0f" $name [expr {($x1 - $x0) / double($dbu)}] \
    [expr {($y1 - $y0) / double($dbu)}] [expr {$area / $micron2}] [expr {$macro_area / $micron2}] \
    [expr {$cell_area / $micron2}] [expr {$free / $micron2}]]
}

# Set out the groups on the pitch, in the middle of the strip and down the middle of each channel
# A point that falls on a macro or its halo slides along its row of points to the nearest free place within half a
# pitch, which puts a group into the crossbar's gap between the staging SRAMs. It is left out if there is none, or if
# it lands within three quarters of a pitch of the group before it.
proc on_macro {x y} {
  foreach box $::macros {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
      return 1
    }
  }
  return 0
}
set pitch [expr {round($spare_pitch * $dbu)}]
set step [expr {round(0.54 * $dbu)}]
set groups {}
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set along [expr {$name eq "strip" ? "x" : "y"}]
  set start [expr {$along eq "x" ? $x0 : $y0}]
  set end [expr {$along eq "x" ? $x1 : $y1}]
  for {set position [expr {$start + $pitch / 2}]} {$position < $end} {incr position $pitch} {
    set found ""
    for {set shift 0} {$shift <= $pitch / 2 && $found eq ""} {incr shift $step} {
      foreach candidate [list [expr {$position - $shift}] [expr {$position + $shift}]] {
        if {$found ne "" || $candidate < $start || $candidate >= $end} {
          continue
        }
        set x [expr {$along eq "x" ? $candidate : ($x0 + $x1) / 2}]
        set y [expr {$along eq "x" ? ($y0 + $y1) / 2 : $candidate}]
        if {![on_macro $x $y]} {
          set found [list $name $x $y]
        }
      }
    }
    if {$found eq ""} {
      continue
    }
    if {[llength $groups] > 0 && [lindex $groups end 0] eq $name} {
      lassign [lindex $groups end] - last_x last_y
      if {abs([lindex $found 1] - $last_x) + abs([lindex $found 2] - $last_y) < 0.75 * $pitch} {
        continue
      }
    }
    lappend groups $found
  }
}

# Create each group round its point, inputs tied low through the group's own tie cell and outputs open
# The gates and tie cells are kept from the repairs by dont_touch. The scan flop is left free, since a dont_touch
# flop stops the tree builder.
set spares {}
set group_area 0.0
set index 0
foreach group $groups {
  lassign $group region x y
  set prefix [format spare_%02d $index]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  lappend spares [list $tie $index $region]
  set offset 0
  foreach {cell count} $spare_mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no cell $cell"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      regexp {^([A-Za-z0-9]+)_} $cell -> short
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $short]_$copy]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          [$inst findITerm [$mterm getName]] connect $low
        }
      }
      set offset [expr {$offset + [$master getWidth]}]
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      if {![string match SDFH* $cell]} {
        $inst setDoNotTouch 1
      }
      lappend spares [list $inst $index $region]
    }
  }
  incr index
}
foreach item $spares {
  set master [[lindex $item 0] getMaster]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $micron2}]
}

puts $plan ""
puts $plan [format "free area %.0f um2, %d groups at a pitch of %.0f um, %d cells a group with its tie cell, %.1f um2 a group, %.2f %% of the free area" \
  [expr {$total_free / $micron2}] [llength $groups] $spare_pitch [expr {[llength $spares] / max(1, [llength $groups])}] \
  [expr {$group_area / max(1, [llength $groups])}] [expr {100.0 * $group_area * $micron2 / $total_free}]]
close $plan

# Legalize the spares with every other cell locked
legalize_only [lmap item $spares {[lindex $item 0] getName}]

# Write the spare list for the hand-off
set channel [open $::env(STAGE_DIR)/spares.txt w]
puts $channel "# Spare cells of the self-test ECO, written by eco/tl1_top_selftest/spares.tcl"
puts $channel "# cell instance x_um y_um group region"
foreach item $spares {
  lassign $item inst group region
  lassign [$inst getLocation] x y
  puts $channel [format "%s %s %.3f %.3f %d %s" [[$inst getMaster] getName] [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $group $region]
}
close $channel
puts "spares: [llength $spares] cells in [llength $groups] groups"

set changes [list_changes $reports/changes.txt]
release_changed_nets
check_slvt_share
time_unrouted spares
write_round
