# Top, self-test ECO: route the changed nets

source [file join [file dirname [info script]] stage.tcl]

note_instances

# Collect the nets that the stages before changed
set names [dict create]
foreach file $::env(CHANGED_NETS) {
  set channel [open $file]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $channel
}

# Route them incrementally
# Each earlier stage dropped the wires of its changed nets. The incremental router takes only nets whose pins change
# within its own session, so each net is taken off one pin and put back on it to mark it, a spare's dont_touch
# lifted for that moment.
remove_fillers
global_route -start_incremental
set marked 0
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  incr marked
}
puts "route: [dict size $names] nets changed in the stages before, $marked marked for routing"

# Route with the clock nets above the leaves giving way last
# The grade's round routing stops if it rewires such a net. With the self-test's new flops on leaf nets next to the
# leaf buffers, the router moved a trunk's wire to make way in a first trial, so the trunks are named first here.
set trunks {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [drives_clock_net [$net getName]]} {
    lappend trunks [$net getName]
  }
}
puts "route: [llength $trunks] clock nets above the leaves give way last"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1 -first_nets $trunks
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
  repair_antennas {} -jumper_only
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1 -first_nets $trunks
  set antennas [check_antennas -report_file $reports/antenna.rpt]
  if {$antennas > 0} {
    error "route: $antennas antenna violations after repair"
  }
}
filler_placement $filler_cells
global_connect
check_placement

# Count the router's markers and stop on any, or on a rewired trunk
set channel [open $reports/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "route: router markers $markers"
if {$markers > 0} {
  error "route: $markers router markers left, see $reports/route_drc.rpt"
}
check_clock_wires

set changes [list_changes $reports/changes.txt]
check_slvt_share
time_round route
write_round
