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
route_round

set changes [list_changes $reports/changes.txt]
check_slvt_share
time_round route
write_round
