# Floorplan

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/read.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(TOOLS_DIR)/router.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

# Count cells and macros, each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  regsub {_ASAP7_75t_.*$} [$master getName] {} base
  if {[dict exists $scan_flop_map $base]} {
    regsub {^[^_]+} [$master getName] [dict get $scan_flop_map $base] scan_name
    set master [$db findMaster $scan_name]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "Counted %d cells of %.1f um2 and macros of %.1f um2" $cell_count $cell_area $macro_area]

# Size the outline
# A bank is shaped so that four of them in one row, with their channels and the south strip, make a 2:1 top.
# Its height is then h = 2w + 1.5c - s, and the core h - 2m by w - 2m holds cells and macros at the target utilization.
if {$level eq "tl1_bank"} {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set offset [expr {2 * $core_margin + 1.5 * $channel_width - $strip_height}]
  set core_width [expr {(-$offset + sqrt($offset * $offset + 8.0 * $core_target)) / 4.0}]
  set sites [expr {int(ceil($core_width / $site_width))}]
  set rows [expr {int(ceil($core_target / ($sites * $site_width) / $row_height))}]
} else {
  set partition [$db findMaster tl1_bank]
  set partition_width [expr {[$partition getWidth] / double($dbu)}]
  set partition_height [expr {[$partition getHeight] / double($dbu)}]
  set die_width [expr {4 * $partition_width + 3 * $channel_width + 2 * $core_margin}]
  set sites [expr {int(ceil(($die_width - 2 * $core_margin) / $site_width))}]
  set rows [expr {int(round(($die_width / 2.0 - 2 * $core_margin) / $row_height))}]
}
initialize_core_rows $site $rows $sites $core_margin
source $platform_dir/openRoad/make_tracks.tcl

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
puts [format "Die %.3f x %.3f um, core utilization %.1f %%" $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Place and check macros
source $::env(FLOW_DIR)/macros.tcl
check_macros

# Cut the rows under every macro halo
# The tap step cuts rows only beside a macro and leaves the rows under a south or north halo whole, where the
# legalizer then put a few cells.
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if {![[$inst getMaster] isBlock] || $halo eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set keep_x0 [expr {[$box xMin] - [$halo xMin]}]
  set keep_y0 [expr {[$box yMin] - [$halo yMin]}]
  set keep_x1 [expr {[$box xMax] + [$halo xMax]}]
  set keep_y1 [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $keep_y1 || [$row_box yMax] <= $keep_y0 ||
        [$row_box xMin] >= $keep_x1 || [$row_box xMax] <= $keep_x0} {
      continue
    }
    set row_name [$row getName]
    set row_site [$row getSite]
    set row_orient [$row getOrient]
    set row_direction [$row getDirection]
    set step [$row getSpacing]
    set row_end [$row_box xMax]
    lassign [$row getOrigin] row_x row_y
    odb::dbRow_destroy $row

    # Keep the parts west and east of the halo, on the site grid
    set west_sites [expr {($keep_x0 - $row_x) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${row_name}_w $row_site $row_x $row_y $row_orient $row_direction $west_sites $step
    }
    set east_x [expr {$row_x + (($keep_x1 - $row_x + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_end - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${row_name}_e $row_site $east_x $row_y $row_orient $row_direction $east_sites $step
    }
  }
}

# Place taps, scan flops, grid and pins
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
swap_scan_flops
source $::env(FLOW_DIR)/pdn.tcl
source $::env(FLOW_DIR)/pins.tcl

# Check supplies
check_supply_pins 1

# Save the floorplan
write_db $::env(STAGE_DIR)/$level.odb
write_def $::env(STAGE_DIR)/$level.def
