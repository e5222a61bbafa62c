# Scan insertion

# Find the net of a port, making one if the port is unconnected
proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Find the net on a pin, making one if the pin is open
proc pin_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Swap every plain flop for its scan twin, with the scan enable connected
# ASAP7 has no scan flop with an asynchronous reset, so the reset synchronizers keep their flops.
proc swap_scan_flops {} {
  upvar #0 scan_flop_map scan_flop_map
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net $block scan_en]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^([^_]+)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> base suffix]
        && [dict exists $scan_flop_map $base]} {
      lappend flops [list $inst [$db findMaster [dict get $scan_flop_map $base]$suffix]]
    }
  }
  foreach pair $flops {
    lassign $pair inst scan_master
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
  }
  puts "Swapped [llength $flops] flops for scan flops"
}

# Trace a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Stitch the scan flops of each clock into chains by location
# Flops are taken in horizontal bands, alternately west to east and east to west, and the run is cut into chains of equal length.
# A chain never ends on a synchronizer, so that no scan output is read straight from a crossing.
proc stitch_scan_chains {} {
  upvar #0 scan_chains scan_chains scan_band_height band_height synchronizer_pattern synchronizer_pattern
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

  set by_clock {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend by_clock [clock_port [$inst findITerm CLK]] $inst
    }
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $scan_chains $clock]} {
      error "scan: [llength [dict get $by_clock $clock]] scan flops on clock '$clock', which has no chain"
    }
  }

  dict for {clock chains} $scan_chains {
    set keyed {}
    foreach inst [dict get $by_clock $clock] {
      lassign [$inst getLocation] x y
      set band [expr {int($y / ($band_height * $dbu))}]
      set key [expr {$band % 2 == 0 ? $x : -$x}]
      lappend keyed [list $band $key $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }

    set count [llength $chains]
    set total [llength $ordered]
    for {set index 0} {$index < $count} {incr index} {
      set chain [lindex $chains $index]
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]
      set members [lrange $ordered $first $last]

      # Start the chain at the flop nearest its scan input, so that both ends of the loop lie near the ports
      # The run is a serpentine, so the flop before that one is near the port too and ends the chain.
      set port_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
      set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
      set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
      set nearest 0
      set best_distance -1
      set position 0
      foreach inst $members {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_distance $distance
          set nearest $position
        }
        incr position
      }
      set members [concat [lrange $members $nearest end] [lrange $members 0 [expr {$nearest - 1}]]]

      # Move the last flop that is no synchronizer to the end
      for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
        if {![string match $synchronizer_pattern [[lindex $members $position] getName]]} {
          break
        }
      }
      if {$position < 0} {
        error "scan: chain $chain holds synchronizers only"
      }
      set tail [lindex $members $position]
      set members [concat [lreplace $members $position $position] [list $tail]]

      # Connect scan input, flop to flop, and a buffer to the scan output
      set previous [port_net $block "scan_in\[$chain\]"]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [pin_net $block $inst QN]
      }
      set out_port [$block findBTerm "scan_out\[$chain\]"]
      set old_net [$out_port getNet]
      if {$old_net ne "NULL"} {
        $out_port disconnect
        if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
          foreach iterm [$old_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $old_net
        }
      }
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
      set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      $out_port connect $out_net
      puts "Chain $chain on $clock: [llength $members] flops"
    }
  }
}
