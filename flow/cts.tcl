# Clock tree

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/read.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(TOOLS_DIR)/router.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set_routing_layers -signal $routing_layers($level)

# Estimate clock wires on a mid layer, where the router will put them
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off the clock
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers around them, so
# they are left out of the tree and hung on its register leaves once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_clocks [list $iterm [clock_port $iterm]]
    $iterm disconnect
  }
}
puts "Took [llength $sram_clocks] SRAM clock pins off the clock"

# Lay the trunk of the top
set clock_net_options {}
if {$level eq "tl1_top"} {
  source $::env(FLOW_DIR)/trunk.tcl
  set clock_net_options [list -clk_nets $clock_nets -distance_between_buffers $strip_clock_reach]
}

# Build the tree
build_clock_tree $clock_buffers $clock_root_buffer $clock_max_slew $clock_max_skew $clock_net_options

# Cut the top's long nets between tree buffers with a buffer midway
# The tree prices these nets too lightly: routed under their spacing rule through the band above the staging SRAMs,
# nets of 69 and 86 um between two buffers reached 83 and 65 ps of slew at the typical corner.
if {$level eq "tl1_top"} {
  set long_nets {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] x0 y0
    set loads {}
    set far 0
    set far_x $x0
    set far_y $y0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[lsearch -exact $clock_buffers [[$load getMaster] getName]] < 0} {
        set loads {}
        break
      }
      lassign [$load getLocation] x y
      lappend loads [list [$load getName]/[[$iterm getMTerm] getName] [expr {abs($x - $x0) + abs($y - $y0)}]]
      if {abs($x - $x0) + abs($y - $y0) > $far} {
        set far [expr {abs($x - $x0) + abs($y - $y0)}]
        set far_x $x
        set far_y $y
      }
    }
    if {[llength $loads] > 0 && $far > $strip_clock_span * $dbu} {
      lappend long_nets [list $loads $far [expr {($x0 + $far_x) / 2.0 / $dbu}] [expr {($y0 + $far_y) / 2.0 / $dbu}]]
    }
  }
  set index 0
  foreach long_net $long_nets {
    lassign $long_net loads far x y
    set far_pins {}
    foreach load $loads {
      if {[lindex $load 1] > $far / 2} {
        lappend far_pins [lindex $load 0]
      }
    }
    insert_buffer -buffer_cell $clock_root_buffer -load_pins $far_pins -location [list $x $y] \
      -buffer_name clock_repeater_$index -net_name clock_repeater_net_$index
    foreach net [$block getNets] {
      if {[string match clock_repeater_net_$index* [$net getName]]} {
        $net setSigType CLOCK
      }
    }
    incr index
  }
  puts "Cut [llength $long_nets] tree nets longer than $strip_clock_span um with a buffer midway"
}

# Give each SRAM clock pin a chain of buffers of its own, fed from the nearest net one level above the register leaves
# The SRAM clock pins sit at the far ends of the macros, where no register leaf passes. Fed from above the leaves, the
# chain brings the pin near the registers' arrival, with a buffer every 50 um to keep its slew. The root nets at the
# top's strip lie nearer, but would clock the staging SRAMs some 300 ps before the registers. Nets behind a clock gate
# are passed over, since the SRAMs take the free-running clock.
# Trace a clock net back through buffers alone to its port; a net behind a clock gate has none
proc ungated_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_tree_buffer {inst} {
  upvar #0 clock_buffers clock_buffers
  return [expr {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] >= 0 && ![string match clock_trunk_* [$inst getName]]}]
}
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![is_tree_buffer $inst]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set leaf_buffers [$inst getName] 1
      break
    }
  }
}
set inner {}
foreach inst [$block getInsts] {
  if {![is_tree_buffer $inst]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $leaf_buffers [[$iterm getInst] getName]]} {
      lappend inner [list $net $inst [ungated_port $net]]
      break
    }
  }
}
# Find the registers that drive an SRAM's inputs, through buffers and inverters
proc driving_registers {sram} {
  set registers [dict create]
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver NULL
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      if {[$driver findITerm CLK] ne "NULL"} {
        dict set registers $driver 1
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return [dict keys $registers]
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin] arrival_max_rise]
}

# Time the tree before the top's staging SRAMs are fed
# Their 256-bit write data comes straight from the R input register, whose leaves spread over the strip. The nearest
# inner net once clocked both SRAMs 40 to 50 ps after that register, and hold repair then put about 1,000 buffers on the
# write data at the centre of the strip, where detailed routing failed. The top therefore takes the inner net whose
# arrival, with one leaf stage for each buffer of the chain, comes nearest to the mean arrival of the SRAM's driving
# registers. The banks keep the nearest net.
if {$level eq "tl1_top"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
}

# Even out the clock of each port group's registers
if {$level eq "tl1_top"} {
  source $::env(FLOW_DIR)/port_registers.tcl
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach pair $sram_clocks {
  lassign $pair iterm port
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Take the driving registers' mean arrival and the delay of their leaf stage
  set target ""
  if {$level eq "tl1_top"} {
    set arrivals {}
    set stages {}
    foreach register [driving_registers [$iterm getInst]] {
      set arrival [pin_arrival $register CLK]
      lappend arrivals $arrival
      foreach pin [[[$register findITerm CLK] getNet] getITerms] {
        if {[$pin isOutputSignal]} {
          set leaf_input [[[$pin getInst] findITerm A] getNet]
          foreach upper [$leaf_input getITerms] {
            if {[$upper isOutputSignal]} {
              lappend stages [expr {$arrival - [pin_arrival [$upper getInst] Y]}]
            }
          }
        }
      }
    }
    if {[llength $arrivals] == 0 || [llength $stages] == 0} {
      error "clock tree: no driving register found for [[$iterm getInst] getName]"
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set stage_delay [expr {[tcl::mathop::+ {*}$stages] / [llength $stages]}]
  }

  set best ""
  set best_distance -1
  set best_error -1
  foreach candidate $inner {
    lassign $candidate net driver driver_port
    if {$driver_port ne $port} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    set error 0.0
    if {$target ne ""} {
      set buffers [expr {max(1, int(ceil($distance / ($sram_clock_reach * $dbu))))}]
      set error [expr {abs([pin_arrival $driver Y] + $buffers * $stage_delay - $target)}]
    }
    if {$best_distance < 0 || $error < $best_error - 1.0 || (abs($error - $best_error) <= 1.0 && $distance < $best_distance)} {
      set best $net
      set best_distance $distance
      set best_error $error
      lassign [$driver getLocation] start_x start_y
    }
  }
  if {$target ne ""} {
    puts [format "%s: its driving registers arrive at %.1f ps on average, and the chosen net's estimate is %.1f ps off" \
      [[$iterm getInst] getName] $target $best_error]
  }
  if {$best eq ""} {
    error "clock tree: no inner net of $port for [[$iterm getInst] getName]"
  }

  # Place the last buffer just outside the macro's halo, on the side of the pin, and space the others along the way
  set macro_box [[$iterm getInst] getBBox]
  set step [expr {round(($macro_halo + 0.5) * $dbu)}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set end_x [expr {[$macro_box xMin] - $step - [$buffer_master getWidth]}]
  } else {
    set end_x [expr {[$macro_box xMax] + $step}]
  }
  set end_y [expr {$pin_y - [$buffer_master getHeight] / 2}]
  set count [expr {max(1, int(ceil($best_distance / ($sram_clock_reach * $dbu))))}]
  set previous $best
  for {set stage 1} {$stage <= $count} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_${index}_$stage"]
    set net [odb::dbNet_create $block "sram_clock_net_${index}_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($start_x + ($end_x - $start_x) * $stage / double($count))}] \
      [expr {round($start_y + ($end_y - $start_y) * $stage / double($count))}]
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  $iterm connect $previous
  puts [format "Fed %s through %d buffers from %s, %.1f um away" [[$iterm getInst] getName] $count [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  incr index
}
detailed_placement
estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt

# Time the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Bring the partitions' registers to the strip's arrival
if {$level eq "tl1_top"} {
  source $::env(FLOW_DIR)/partition_clock.tcl
}

# Repair setup against the raised clock and hold at the fast corner
repair_against_raised_clock -placement 1

# Legalize and check
detailed_placement
check_placement
estimate_parasitics -placement
check_macros
check_supply_pins

# Save the tree and its netlist
write_db $::env(STAGE_DIR)/$level.odb
write_def $::env(STAGE_DIR)/$level.def
write_verilog -remove_cells $physical_cells $::env(STAGE_DIR)/$level.v

# Report the worst paths, hold, skew and clock slew
report_checks -path_delay max -scenes slow -group_path_count $report_path_count -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/setup_960.rpt
report_checks -path_delay min -scenes fast -group_path_count $report_path_count -digits 1 > $reports/hold.rpt
report_clock_skew -digits 1 > $reports/skew.rpt
write_summary $reports/summary.rpt "clock tree"
