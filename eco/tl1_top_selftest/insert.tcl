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

# Find the leaf nets that clock the port registers
# A new sink on such a net delays the port registers that the port clock check judges: with 27 new registers on one
# leaf net next to the req_b0 port registers, that group spread 30.2 ps from its mean at SS, against 30 ps.
set port_leaf_nets {}
set port_pins [concat [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only] \
  [get_fanin -to [all_outputs] -flat -startpoints_only]]
foreach pin $port_pins {
  set pin_name [get_full_name $pin]
  set register [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  if {$register eq "NULL" || [$register findITerm CLK] eq "NULL"} {
    continue
  }
  set net [[$register findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict set port_leaf_nets [$net getName] 1
  }
}
puts "insert: [dict size $port_leaf_nets] leaf nets clock port registers and take no new register"

# Hang each new register on the leaf net of the nearest register of its own clock
# The new netlist clocks its registers from the clock ports. A register on a port or a trunk would move the tree's
# balance, so each joins a leaf net of the built tree, next to the registers it talks to. On core_clk that is never a
# port register's leaf net, and no leaf net takes more than a few, so that no leaf buffer's load grows much. The ring
# clock has only a few leaf nets, and its 10 ns period leaves its port registers far from the check's bar.
set leaf_new_sinks 4
set leaf_added [dict create]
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
    if {$best_distance >= 0 && $distance >= $best_distance} {
      continue
    }
    set other_leaf [[$other findITerm CLK] getNet]
    if {$other_leaf eq "NULL"} {
      continue
    }
    if {$clock eq "core_clk" && ([dict exists $port_leaf_nets [$other_leaf getName]]
        || ([dict exists $leaf_added [$other_leaf getName]]
            && [dict get $leaf_added [$other_leaf getName]] >= $leaf_new_sinks))} {
      continue
    }
    if {[register_clock $other] eq $clock} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "insert: no leaf net of $clock free for [$inst getName]"
  }
  set leaf [[$best findITerm CLK] getNet]
  dict incr leaf_added [$leaf getName]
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
if {[llength $new_cells] > 0} {
  legalize_only $new_cells
}

# List the changes, drop the changed wires and time the stage
set changes [list_changes $reports/changes.txt]
release_changed_nets
check_slvt_share
time_unrouted insert
write_round
