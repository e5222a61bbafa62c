# Top, self-test ECO: stitch the new flops into the scan chains

source [file join [file dirname [info script]] stage.tcl]

note_instances
note_nets

# Collect the chain flops of each clock and the new flops, whose scan inputs the insert stage tied low
# The netlist update may put a new flop's scan input on any constant low net of the grade, so a new flop is told by its
# scan input's driver, a tie cell. The spare flops are tied too and stay out of the chains.
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set new_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare [$inst getName]] && [tied_low [$inst findITerm SI]]} {
    lappend new_flops $inst
  }
}
set new_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops]
set chain_flops [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $name] && $inst ni $new_flops} {
    dict lappend chain_flops [register_clock $inst] $inst
  }
}

# Put each new flop into its clock's chain just ahead of the nearest chain flop
# Taking the place ahead of a flop leaves every chain's first input and last output where they were, so no chain gains
# a new end and none can end on a synchronizer. The new flop takes over the scan input net of the flop it precedes,
# with any buffers on it, and drives that flop's scan input from its own output.
set channel [open $reports/stitch.txt w]
puts $channel "# New flops and the chain flop that each precedes, written by eco/tl1_top_selftest/stitch.tcl"
foreach inst $new_flops {
  set clock [register_clock $inst]
  if {![dict exists $chain_flops $clock]} {
    error "stitch: [$inst getName] is clocked from '$clock', which has no chain at the top"
  }
  lassign [$inst getLocation] x y
  set next ""
  set best_distance -1
  foreach other [dict get $chain_flops $clock] {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set next $other
      set best_distance $distance
    }
  }
  set scan_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_net
  [$next findITerm SI] connect [pin_net $block $inst QN]
  dict lappend chain_flops $clock $inst
  puts $channel [format "%s %s ahead of %s, %.1f um" [$inst getName] $clock [$next getName] \
    [expr {$best_distance / double($dbu)}]]
}
close $channel
puts "stitch: [llength $new_flops] new flops stitched"

# Remove the tie cells that the new flops left without loads
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]] || [is_spare [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    puts "stitch: removed the tie cell [$inst getName], which drives nothing now"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Check each chain's last flop before its scan output
# SYNCHRONIZER_PATTERN replaces the flow's pattern, so that a run can show the check stopping.
if {[info exists ::env(SYNCHRONIZER_PATTERN)]} {
  set synchronizer_pattern $::env(SYNCHRONIZER_PATTERN)
}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain] || $chain < 20} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match SDFH* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
    error "stitch: no scan flop found behind scan_out\[$chain\]"
  }
  if {[string match $synchronizer_pattern [$driver getName]]} {
    error "stitch: chain $chain ends on the synchronizer stage [$driver getName]"
  }
  puts "stitch: chain $chain ends on [$driver getName]"
}

set changes [list_changes $reports/changes.txt]
release_changed_nets
time_unrouted stitch
write_round
