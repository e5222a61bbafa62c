# Top, self-test ECO: route the changed nets

source [file join [file dirname [info script]] stage.tcl]

note_instances

# Route the nets that the repair stage changed
route_changed_nets $::env(CHANGED_NETS)

set changes [list_changes $reports/changes.txt]
check_slvt_share
time_round route
write_round
