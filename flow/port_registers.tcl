# Port register clock

# Find the registers that take a port group's inputs or drive its outputs
proc port_group_registers {patterns} {
  set points {}
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  if {[llength $inputs] > 0} {
    set points [concat $points [get_fanout -from $inputs -flat -endpoints_only]]
  }
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $outputs] > 0} {
    set points [concat $points [get_fanin -to $outputs -flat -startpoints_only]]
  }
  set registers [dict create]
  foreach point $points {
    if {[get_property $point is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $point]]
    if {[$inst findITerm CLK] ne "NULL" && ![$inst isBlock]} {
      dict set registers $inst 1
    }
  }
  return [dict keys $registers]
}

proc group_arrivals {registers} {
  set arrivals {}
  foreach register $registers {
    lappend arrivals [list $register [pin_arrival $register CLK]]
  }
  return [lsort -real -index 1 $arrivals]
}

proc mean_of {arrivals} {
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  return [expr {$sum / [llength $arrivals]}]
}

# Give the driver of a clock net, or NULL at a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each port group's registers are brought within this of the group's mean arrival at the slow corner, in ps, which
# leaves a third of the port skew check's 30 ps for the routed wires.
set port_clock_aim 20.0
set port_clock_resize_limit 8
set port_groups {
  req_a0 {req_a0_*} req_a1 {req_a1_*} req_b0 {req_b0_*} req_b1 {req_b1_*}
  ret_a0 {ret_a0_*} ret_a1 {ret_a1_*} ret_b0 {ret_b0_*} ret_b1 {ret_b1_*}
  axi {axi_*}
}

# Upsize the tree buffers above the latest register of each group until it comes within the aim of the group's mean
# The long-net buffers cut into the tree after it is built add a stage to some branches only, and the tree builder
# leaves small buffers above some of these. The port skew check judges each port group against its own mean, so the
# branch that carries the group's latest registers is sped up one size at a time, from the buffer above the leaf up.
foreach {group patterns} $port_groups {
  set registers [port_group_registers $patterns]
  if {[llength $registers] == 0} {
    error "port registers: no register found behind the ports $patterns"
  }
  set arrivals [group_arrivals $registers]
  set first_mean [mean_of $arrivals]
  set first_late [expr {[lindex $arrivals end 1] - $first_mean}]
  set resized 0
  while {[lindex $arrivals end 1] - [mean_of $arrivals] > $port_clock_aim} {
    set register [lindex $arrivals end 0]
    set leaf [net_driver [[$register findITerm CLK] getNet]]
    set buffer [net_driver [[$leaf findITerm A] getNet]]
    set size -1
    while {$buffer ne "NULL" && [is_tree_buffer $buffer]} {
      set size [lsearch -exact $clock_buffers [[$buffer getMaster] getName]]
      if {$size >= 0 && $size < [llength $clock_buffers] - 1} {
        break
      }
      set buffer [net_driver [[$buffer findITerm A] getNet]]
    }
    if {$buffer eq "NULL" || ![is_tree_buffer $buffer] || $resized >= $port_clock_resize_limit} {
      error [format "port registers: %s still %.1f ps after its mean, above %s, after %d buffers resized" $group \
        [expr {[lindex $arrivals end 1] - [mean_of $arrivals]}] [$register getName] $resized]
    }
    replace_cell [get_cells [$buffer getName]] [lindex $clock_buffers [expr {$size + 1}]]
    estimate_parasitics -placement
    set arrivals [group_arrivals $registers]
    incr resized
  }
  puts [format "Port group %s: %d registers, latest %.1f ps after the mean before and %.1f ps after, %d buffers resized" \
    $group [llength $registers] $first_late [expr {[lindex $arrivals end 1] - [mean_of $arrivals]}] $resized]
}
