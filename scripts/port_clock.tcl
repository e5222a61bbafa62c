# Clock arrival at the port registers

# Load the flat design in functional mode
if {[info exists ::env(MODE)] && $::env(MODE) ne "" && $::env(MODE) ne "func"} {
  puts "FAIL  settings: the port registers are judged in func mode, not $::env(MODE)"
  exit 1
}
set ::env(MODE) func
set ::env(VIEW) flat
set load_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

# A port group may spread at most this far from its own mean. The kit's bar for registers on port paths is 5 % of the
# period or 30 ps, and the 30 ps reading is the tighter one at both clocks, so it is the one used here.
set spread_limit [setting PORT_SPREAD_LIMIT 30.0]
set report_file $report_dir/port_clock_$corner.rpt
set report [open $report_file w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc judge {name ok detail} {
  check $name $ok $detail
  puts $::report "[expr {$ok ? "pass" : "FAIL"}]  $name: $detail"
}

# Map every register to its clock pin
foreach clock_pin [all_registers -clock_pins] {
  set name [get_full_name $clock_pin]
  set register_clock([string range $name 0 [expr {[string last / $name] - 1}]]) $clock_pin
}
say "Flat tl1_top at corner $corner, func mode: [array size register_clock] registers including the SRAMs"
say [format "Sign-off runs %s and %s, core_clk period %.3f ps" $top_out $bank_out $period]
say "Drivers with loads and no parasitics: [expr {$unannotated_loaded + $partial}]"

proc instance_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# Registers that the given pins feed (from) or that feed them (to), as a list of instance names
proc registers_of {direction pins} {
  if {[llength $pins] == 0} {
    return {}
  }
  if {$direction eq "from"} {
    set points [get_fanout -from $pins -flat -endpoints_only]
  } else {
    set points [get_fanin -to $pins -flat -startpoints_only]
  }
  set found {}
  foreach point $points {
    set instance [instance_of [get_full_name $point]]
    if {[info exists ::register_clock($instance)]} {
      dict set found $instance 1
    }
  }
  return [dict keys $found]
}

# Late clock arrival at each register, with the constraints' derates
proc arrivals {registers} {
  set values {}
  foreach instance $registers {
    set arrival [get_property $::register_clock($instance) arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
      lappend values $arrival
    }
  }
  return $values
}

proc statistics {values} {
  if {[llength $values] == 0} {
    return {0 0 0 0 0 0}
  }
  set sorted [lsort -real $values]
  set minimum [lindex $sorted 0]
  set maximum [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set deviation [expr {max($maximum - $mean, $mean - $minimum)}]
  return [list [llength $values] $minimum $maximum $mean [expr {$maximum - $minimum}] $deviation]
}

proc group_line {group clock values inside} {
  lassign [statistics $values] count minimum maximum mean spread deviation
  return [format "%-20s %-9s %6d %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $group $clock $count $inside $minimum $maximum $mean \
    $spread $deviation]
}

# Collect the top's port registers by interface
set interfaces {
  req_a0 core_clk {req_a0_*}
  req_a1 core_clk {req_a1_*}
  req_b0 core_clk {req_b0_*}
  req_b1 core_clk {req_b1_*}
  ret_a0 core_clk {ret_a0_*}
  ret_a1 core_clk {ret_a1_*}
  ret_b0 core_clk {ret_b0_*}
  ret_b1 core_clk {ret_b1_*}
  axi core_clk {axi_*}
  ring ring_clk {ring_*}
}
set group_order {}
foreach {interface clock patterns} $interfaces {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs] + [llength $outputs] == 0} {
    judge ports/$interface 0 "no port matches $patterns"
    continue
  }
  set members [lsort -unique [concat [registers_of from $inputs] [registers_of to $outputs]]]
  set group "top $interface"
  set group_clock($group) $clock
  set group_members($group) $members
  lappend group_order $group
  foreach member $members {
    dict set top_port_registers($clock) $member 1
  }
}
foreach clock {core_clk ring_clk} {
  set group "top all on $clock"
  set group_clock($group) $clock
  set group_members($group) [dict keys $top_port_registers($clock)]
  lappend group_order $group
}

# Collect each partition's registers on paths from or to its pins, leaving out the clock and the scan pins
foreach bank $banks {
  set pins {}
  foreach pin [get_pins $bank/*] {
    set pin_name [string range [get_full_name $pin] [string length $bank/] end]
    if {![regexp {^(core_clk|scan_|test_mode)} $pin_name]} {
      lappend pins $pin
    }
  }
  set inputs {}
  set outputs {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set members {}
  foreach instance [concat [registers_of from $inputs] [registers_of to $outputs]] {
    if {[string match $bank/* $instance]} {
      dict set members $instance 1
    }
  }
  set group "$bank pins"
  set group_clock($group) core_clk
  set group_members($group) [dict keys $members]
  lappend group_order $group
}

# Print the arrival of each group and judge its spread
say ""
say "Late clock arrival at the port registers, corner $corner, func mode (ps)"
say [format "%-20s %-9s %6s %7s %8s %8s %8s %8s %8s" group clock count "in bank" min max mean spread "off mean"]
foreach group $group_order {
  set values [arrivals $group_members($group)]
  set group_arrivals($group) $values
  set inside [llength [lsearch -all -regexp $group_members($group) {^u_bank[0-9]+/}]]
  say [group_line $group $group_clock($group) $values $inside]
}
say ""
foreach group $group_order {
  lassign [statistics $group_arrivals($group)] count minimum maximum mean spread deviation
  judge "port_clock/$corner/[string map {{ } _} $group]" [expr {$count > 0 && $deviation <= $spread_limit}] \
    [format "%d registers within %.1f ps of their mean %.1f ps, limit %.1f ps" $count $deviation $mean $spread_limit]
}

# Collect the partition registers on each interface's own pins
set interface_pins {req {req_} ret {ret_} axi {fill_ miss_}}
foreach bank $banks {
  foreach {kind prefixes} $interface_pins {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $bank/*] {
      set pin_name [string range [get_full_name $pin] [string length $bank/] end]
      foreach prefix $prefixes {
        if {[string match $prefix* $pin_name]} {
          if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
          } else {
            lappend outputs $pin
          }
        }
      }
    }
    set interface_registers($bank,$kind) {}
    foreach instance [concat [registers_of from $inputs] [registers_of to $outputs]] {
      if {[string match $bank/* $instance]} {
        dict set interface_registers($bank,$kind) $instance 1
      }
    }
  }
}

# Compare each top port register with the partition registers that a path through the interface's pins joins to it
say ""
say "Skew from the top's port registers to the partition registers on the same interface, corner $corner (ps)"
say [format "%-8s %-9s %5s %8s %7s %9s %9s %9s" top partition top partners pairs "mean skew" least most]
foreach group $group_order {
  if {![regexp {^top (req|ret|axi)} $group -> kind]} {
    continue
  }
  foreach bank $banks {
    set pairs($bank) {}
    set top_side($bank) {}
    set bank_side($bank) {}
  }
  foreach instance $group_members($group) {
    if {[regexp {^u_bank[0-9]+/} $instance]} {
      continue
    }
    set launch_pins {}
    set capture_pins {}
    foreach pin [get_pins -of_objects [get_cells -of_objects $register_clock($instance)]] {
      set pin_name [get_property $pin lib_pin_name]
      if {[get_property $pin direction] eq "output"} {
        lappend launch_pins $pin
      } elseif {![get_property $pin is_register_clock] && $pin_name ni {SI SE}} {
        lappend capture_pins $pin
      }
    }
    set own_arrival [lindex [arrivals [list $instance]] 0]
    foreach partner [lsort -unique [concat [registers_of from $launch_pins] [registers_of to $capture_pins]]] {
      if {![regexp {^(u_bank[0-9]+)/} $partner -> bank] || ![dict exists $interface_registers($bank,$kind) $partner]} {
        continue
      }
      if {![info exists partner_arrival($partner)]} {
        set partner_arrival($partner) [lindex [arrivals [list $partner]] 0]
      }
      lappend pairs($bank) [expr {$partner_arrival($partner) - $own_arrival}]
      dict set top_side($bank) $instance 1
      dict set bank_side($bank) $partner 1
    }
  }
  set joined 0
  foreach bank $banks {
    if {[llength $pairs($bank)] == 0} {
      continue
    }
    incr joined
    lassign [statistics $pairs($bank)] count least most mean
    say [format "%-8s %-9s %5d %8d %7d %+9.1f %+9.1f %+9.1f" [lindex $group 1] $bank [dict size $top_side($bank)] \
      [dict size $bank_side($bank)] $count $mean $least $most]
  }
  if {$joined == 0} {
    say [format "%-8s no path to a partition register through the partition's %s pins" [lindex $group 1] $kind]
  }
}
say "Skew is the partition register's arrival less the top register's, so a positive figure means the partition is clocked later."

if {$failures > 0} {
  say "port clock check at $corner: $failures failed"
} else {
  say "port clock check at $corner: all passed"
}
close $report
puts "wrote $report_file"
exit [expr {$failures > 0}]
