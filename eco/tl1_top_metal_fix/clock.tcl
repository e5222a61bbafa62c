# Top, revision metal_fix: reroute the req_b0 leaf nets that the self-test's routing rewired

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

# Reroute them with their sinks unchanged
set listing $::env(STAGE_DIR)/changed_nets.txt
set channel [open $listing w]
puts $channel [join $rewired \n]
close $channel
route_changed_nets [list $listing]

check_base_layers
time_round clock
write_round
