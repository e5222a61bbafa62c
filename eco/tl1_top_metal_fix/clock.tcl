# Top, revision metal_fix: reroute the req_b0 leaf nets that the self-test's routing rewired, and move the earliest
# req_b0 port registers to the group's latest leaf

source [file join $::env(ECO_DIR) tl1_top_selftest stage.tcl]
source [file join [file dirname [info script]] base_layers.tcl]

note_instances

# Read the routing of the leaf clock nets from a DEF
proc leaf_routes {file} {
  set routes [dict create]
  set channel [open $file]
  set inside 0
  set name ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> net]} {
      set name [expr {[string match clknet_leaf_* $net] ? $net : ""}]
    }
    if {$name ne ""} {
      dict append routes $name "[string trim $line]\n"
    }
  }
  close $channel
  return $routes
}

# Give a route's register clock pins
proc route_sinks {route} {
  return [lsort [regexp -all -inline {\( \S+ CLK \)} $route]]
}

# Find the port registers of req_b0: those its inputs feed, and the one that drives its ready output
# The timer and the database escape the brackets of a name differently, so both are compared without escapes.
proc plain {name} {
  return [string map {\\ ""} $name]
}
set port_registers [dict create]
foreach pin [get_fanout -from [get_ports req_b0_* -filter "direction == input"] -flat -endpoints_only] {
  set name [get_full_name $pin]
  dict set port_registers [plain [string range $name 0 [expr {[string last / $name] - 1}]]] 1
}
foreach pin [get_fanin -to [get_ports req_b0_* -filter "direction == output"] -flat -startpoints_only] {
  set name [get_full_name $pin]
  dict set port_registers [plain [string range $name 0 [expr {[string last / $name] - 1}]]] 1
}
puts "clock: [dict size $port_registers] registers on the req_b0 ports"

# Find their leaf nets whose wires the self-test's routing changed while their sinks stayed
set grade [leaf_routes $::env(GRADE_DEF)]
set selftest [leaf_routes $::env(SELFTEST_DEF)]
set rewired {}
foreach name [lsort [dict keys $selftest]] {
  if {![dict exists $grade $name] || [dict get $grade $name] eq [dict get $selftest $name]} {
    continue
  }
  if {[route_sinks [dict get $grade $name]] ne [route_sinks [dict get $selftest $name]]} {
    continue
  }
  set clocks_port 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[dict exists $port_registers [plain [[$iterm getInst] getName]]]} {
      set clocks_port 1
    }
  }
  if {$clocks_port} {
    lappend rewired $name
  }
}
puts "clock: [llength $rewired] req_b0 leaf nets rewired by the self-test with their sinks kept: [join $rewired {, }]"
if {[llength $rewired] == 0} {
  error "clock: no req_b0 leaf net to reroute"
}

# Time the layout as the route stage left it, and take each req_b0 port register's clock arrival at the slow corner
extract_parasitics -ext_model_file $rules
write_spef $reports/start.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/start.spef
}
read_sdc $::env(SDC_FILE)
set registers {}
set leaf_arrivals [dict create]
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set clock_pin [get_pins -quiet [$inst getName]/CLK]
  if {[llength $clock_pin] == 0} {
    continue
  }
  set leaf [[[$inst findITerm CLK] getNet] getName]
  set arrival [get_property $clock_pin arrival_max_rise]
  lappend registers [list $arrival $inst $leaf]
  dict lappend leaf_arrivals $leaf $arrival
}
set registers [lsort -real -index 0 $registers]

# Move the earliest port registers to the leaf whose req_b0 registers arrive latest, among those that clock five or more
# Rerouting the rewired leaf net, and in a trial every req_b0 leaf net, left the group's spread at the sign-off's 30.3 ps:
# the self-test's routing moved every top leaf of core_clk about 1.3 ps earlier against the partitions, above the leaves,
# where the stepping keeps the wires. The latest register of the group is a partition's, so the group's spread is its
# distance from the mean. Four registers moved in a trial took the spread 1.3 ps lower, seven 1.8 ps, and four are
# taken. Each moved register is an exception of the sign-off's frozen clock tree.
set port_moves 4
set target ""
set latest 0.0
dict for {leaf arrivals} $leaf_arrivals {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {[llength $arrivals] >= 5 && $mean > $latest} {
    set latest $mean
    set target $leaf
  }
}
puts [format "clock: %s holds the latest req_b0 registers, mean %.1f ps" $target $latest]
set changed [dict create]
foreach name [concat $rewired [list $target]] {
  dict set changed $name 1
}
set moved 0
set listing [open $::env(STAGE_DIR)/moved_registers.txt w]
puts $listing "# req_b0 port registers moved to another leaf net of core_clk, written by eco/tl1_top_metal_fix/clock.tcl"
puts $listing "# register from_leaf to_leaf arrival_ps"
foreach entry $registers {
  lassign $entry arrival inst leaf
  if {$moved == $port_moves} {
    break
  }
  if {$leaf eq $target} {
    continue
  }
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect [$block findNet $target]
  dict set changed $leaf 1
  puts $listing [format "%s %s %s %.1f" [$inst getName] $leaf $target $arrival]
  puts [format "clock: %s moves from %s to %s (%.1f ps)" [$inst getName] $leaf $target $arrival]
  incr moved
}
close $listing

# Reroute the rewired and the changed leaf nets with their trunks held
set listing $::env(STAGE_DIR)/changed_nets.txt
set channel [open $listing w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
route_changed_nets [list $listing]

check_base_layers
time_round clock

# Report the clock slew at the moved registers at both corners
set slews [open $reports/clock_slew.txt w]
puts $slews "# Clock slew at the moved req_b0 port registers, written by eco/tl1_top_metal_fix/clock.tcl"
puts $slews [format "%-60s %8s %8s" register slow_ps fast_ps]
set channel [open $::env(STAGE_DIR)/moved_registers.txt]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set pin [get_pins [lindex $line 0]/CLK]
  set values {}
  foreach corner {slow fast} {
    with_output_to_variable output [list report_slews -scenes $corner -digits 2 $pin]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $output -> rise fall]} {
      error "clock: no slew read at [lindex $line 0] at $corner"
    }
    lappend values [expr {max($rise, $fall)}]
  }
  puts $slews [format "%-60s %8.1f %8.1f" [lindex $line 0] {*}$values]
  puts [format "clock: slew at %s %.1f ps slow, %.1f ps fast" [lindex $line 0] {*}$values]
}
close $channel
close $slews

write_round
