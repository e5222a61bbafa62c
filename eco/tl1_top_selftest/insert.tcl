# Top, self-test ECO: insert the new logic

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] inversions.tcl]

# Note the grade's cells, nets and clock wires
note_instances
note_nets
remove_fillers

# Take the new netlist into the routed grade
set changed [take_netlist $::env(NETLIST_IN)]
puts "insert: the netlist update changed $changed nets"

# Push inversions through the new gates and fold new inverters into them, as for the netlist
# The update maps nets of the new netlist onto the grade's nets of opposite sense with inverters of its own. Only new
# cells change here, so the grade's cells keep their masters.
proc new_cell {inst} {
  return [expr {![info exists ::noted([$inst getName])]}]
}
set pushed_total 0
set folded_total 0
for {set round 0} {$round < 3} {incr round} {
  lassign [push_inversions new_cell] pushed removed added
  set folded [fold_inverters new_cell]
  incr pushed_total $pushed
  incr folded_total $folded
  if {$pushed + $folded == 0} {
    break
  }
}
puts "insert: $pushed_total new gates take their inputs inverted, $folded_total new inverters folded"

# Move new loads of an input port behind the port's buffer
# The new netlist reads the ports straight, so the update hangs new gates on a port's own net, ahead of the buffer that
# the grade gives every port.
set moved_loads 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set port_buffer NULL
  set new_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[new_cell $inst]} {
      lappend new_loads $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set port_buffer $inst
    }
  }
  if {$port_buffer eq "NULL" || [llength $new_loads] == 0} {
    continue
  }
  set buffered [[$port_buffer findITerm Y] getNet]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $buffered
    incr moved_loads
  }
  puts "insert: [llength $new_loads] new loads of port [$bterm getName] moved behind [$port_buffer getName]"
}
puts "insert: $moved_loads new loads moved behind port buffers"

# Share the new tie cells
# The update gives every constant input of the new logic a tie cell of its own. Each new tie cell within 50 um of one
# kept before it hands its loads over and goes.
set tie_reach [expr {round(50.0 * $dbu)}]
set kept_ties {}
set shared_ties 0
foreach inst [$block getInsts] {
  if {[info exists noted([$inst getName])] || ![regexp {^TIE(LO|HI)} [[$inst getMaster] getName] -> polarity]} {
    continue
  }
  set pin [expr {$polarity eq "LO" ? "L" : "H"}]
  lassign [$inst getLocation] x y
  set target ""
  foreach kept $kept_ties {
    lassign $kept kept_polarity kept_x kept_y kept_net
    if {$kept_polarity eq $polarity && abs($kept_x - $x) + abs($kept_y - $y) <= $tie_reach} {
      set target $kept_net
      break
    }
  }
  set net [[$inst findITerm $pin] getNet]
  if {$target eq ""} {
    lappend kept_ties [list $polarity $x $y $net]
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $target
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr shared_ties
}
puts "insert: [llength $kept_ties] new tie cells kept, $shared_ties shared out"

# Hang each new register on the leaf net of the nearest register of its own clock
# The new netlist clocks its registers from the clock ports. A register on a port or a trunk would move the tree's
# balance, so each joins a leaf net of the built tree, next to the registers it talks to.
set old_registers {}
set new_registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[info exists noted([$inst getName])]} {
    lappend old_registers $inst
  } else {
    lappend new_registers $inst
  }
}
set channel [open $reports/new_registers.txt w]
foreach inst $new_registers {
  set clock [register_clock $inst]
  if {$clock ni {core_clk ring_clk}} {
    error "insert: new register [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance -1
  foreach other $old_registers {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {($best_distance < 0 || $distance < $best_distance) && [register_clock $other] eq $clock} {
      set best $other
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  if {[drives_clock_net [$leaf getName]]} {
    error "insert: [$leaf getName] next to [$inst getName] is no leaf net"
  }
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $leaf
  puts $channel [format "%s %s %s %.2f %.2f next to %s" [$inst getName] $clock [$leaf getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$best getName]]
}
close $channel
puts "insert: [llength $new_registers] new registers hung on leaf nets"

# Legalize the new cells next to the places the update gave them, with every other cell locked
# The update may also give a kept cell another master and place, which then needs legalizing too.
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![info exists noted($name)]
      || $noted($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend new_cells $name
  }
}
# Keep the new cells out of the corners beside the staging SRAMs' pin edges while they are legalized
# The grade's wires fill the band between each staging SRAM and the partitions, where the fill buses leave its pin
# edge for the banks. New cells legalized there left 111 router markers after the repair stage's routing of the
# changed nets, all within x = 200 to 220 um and y = 40 to 60 um beside SRAM 0 (run mend-selftest-2), and 61 within
# x = 261 to 265 um and y = 47 to 58 um beside SRAM 1 (run mend-selftest-4). Each box reaches 23 um inside the pin
# edge and 10 um out into the gap between the SRAMs, and from 16 um below the SRAM's top up to the partitions.
set staging_rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_fill_stage.* [$inst getName]]} {
    lappend staging_rams $inst
  }
}
if {[llength $staging_rams] != 2} {
  error "insert: [llength $staging_rams] staging SRAMs found, 2 expected"
}
set partition_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tl1_bank"} {
    lappend partition_bottom [[$inst getBBox] yMin]
  }
}
set partition_bottom [tcl::mathfunc::min {*}$partition_bottom]
set gap_centre 0
foreach ram $staging_rams {
  set box [$ram getBBox]
  set gap_centre [expr {$gap_centre + ([$box xMin] + [$box xMax]) / 4}]
}
set keep_outs {}
foreach ram $staging_rams {
  set box [$ram getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $gap_centre} {
    set x_low [expr {[$box xMax] - round(23 * $dbu)}]
    set x_high [expr {[$box xMax] + round(10 * $dbu)}]
  } else {
    set x_low [expr {[$box xMin] - round(10 * $dbu)}]
    set x_high [expr {[$box xMin] + round(23 * $dbu)}]
  }
  set y_low [expr {[$box yMax] - round(16 * $dbu)}]
  lappend keep_outs [odb::dbBlockage_create $block $x_low $y_low $x_high $partition_bottom]
  puts [format "insert: new cells kept out of (%.1f, %.1f) to (%.1f, %.1f) um beside %s" [expr {$x_low / double($dbu)}] \
    [expr {$y_low / double($dbu)}] [expr {$x_high / double($dbu)}] [expr {$partition_bottom / double($dbu)}] [$ram getName]]
}
if {[llength $new_cells] > 0} {
  legalize_only $new_cells
}
foreach keep_out $keep_outs {
  odb::dbBlockage_destroy $keep_out
}

# List the changes, drop the changed wires and time the stage
set changes [list_changes $reports/changes.txt]
release_changed_nets
check_slvt_share
time_unrouted insert
write_round
