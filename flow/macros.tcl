# Macro placement

# Find macros by their master, in the order of their instance names
proc find_macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# Place one macro on the row and site grid, with its halo on the sides named (west south east north)
proc place_on_grid {inst x y orientation {halo_sides {1 1 1 1}}} {
  upvar #0 site_width site_width row_height row_height core core dbu dbu macro_halo macro_halo
  set core_x [expr {[$core xMin] / double($dbu)}]
  set core_y [expr {[$core yMin] / double($dbu)}]
  set x [expr {$core_x + floor(($x - $core_x) / $site_width) * $site_width}]
  set y [expr {$core_y + floor(($y - $core_y) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  lassign $halo_sides west south east north
  odb::dbBox_create $inst [expr {$west * $halo}] [expr {$south * $halo}] [expr {$east * $halo}] [expr {$north * $halo}]
}

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

if {$level eq "tl1_bank"} {
  set data_rams [find_macros_of $block fakeram_256x128]
  set tag_rams [find_macros_of $block fakeram7_64x28]
  set data_master [[lindex $data_rams 0] getMaster]
  set data_width [expr {[$data_master getWidth] / double($dbu)}]
  set data_height [expr {[$data_master getHeight] / double($dbu)}]

  # Stand the data SRAMs along the north edge in two facing pairs
  # The SRAM pins lie on the west edge, so the west SRAM of each pair is mirrored and both face the logic between them.
  set gap [expr {($core_x1 - $core_x0 - 4 * $data_width) / 2.0}]
  set data_y [expr {$core_y1 - $data_height}]
  # The middle pair stands back to back one site apart, since the site grid would otherwise leave 20 nm between their
  # M4 edges, which the router counts as a spacing fault.
  set data_x [list $core_x0 \
    [expr {$core_x0 + $data_width + $gap}] \
    [expr {$core_x0 + 2 * $data_width + $gap + $site_width}] \
    [expr {$core_x1 - $data_width}]]
  foreach inst $data_rams x $data_x orientation {MY R0 MY R0} {
    place_on_grid $inst $x $data_y $orientation
  }

  # Stack the tag SRAMs at the east edge above the request pins, facing the logic
  # The stack has one halo round it and none between its SRAMs, because the power grid clips the M5 straps over each
  # SRAM at a neighbour's halo. The tap step still keeps rows out of the gaps.
  set tag_master [[lindex $tag_rams 0] getMaster]
  set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
  set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
  set tag_x [expr {$core_x1 - $tag_width}]
  set tag_pitch [expr {(ceil($tag_height / $row_height) + 1) * $row_height}]
  set last [expr {[llength $tag_rams] - 1}]
  set index 0
  foreach inst $tag_rams {
    set halo_sides [list 1 [expr {$index == 0}] 1 [expr {$index == $last}]]
    place_on_grid $inst $tag_x [expr {$core_y0 + $tag_offset + $index * $tag_pitch}] R0 $halo_sides
    incr index
  }
} else {
  # Set the partitions in one row along the north edge, the mirrored pair members flipped
  set partition_y [expr {$core_y1 - $partition_height}]
  set x $core_x0
  foreach name $partition_order {
    set inst [$block findInst $name]
    set orientation [expr {[lsearch -exact $mirrored_partitions $name] >= 0 ? "MY" : "R0"}]
    place_on_grid $inst $x $partition_y $orientation
    set x [expr {$x + $partition_width + $channel_width}]
  }

  # Put the staging SRAMs in the south strip, centred under the boundary of the middle partitions
  # Both face the crossbar logic in the gap between them. They stand on the south edge of the core, so that the band
  # above them is twice as high for the fill buses that fan out there to the partitions' pins. The port wires below
  # them run in the core margin.
  set staging_rams [find_macros_of $block fakeram7_64x256]
  set staging_master [[lindex $staging_rams 0] getMaster]
  set staging_width [expr {[$staging_master getWidth] / double($dbu)}]
  set staging_height [expr {[$staging_master getHeight] / double($dbu)}]
  set centre [expr {$core_x0 + 2 * $partition_width + 1.5 * $channel_width}]
  set staging_y $core_y0
  place_on_grid [lindex $staging_rams 0] [expr {$centre - $staging_gap / 2.0 - $staging_width}] $staging_y MY
  place_on_grid [lindex $staging_rams 1] [expr {$centre + $staging_gap / 2.0}] $staging_y R0
}
