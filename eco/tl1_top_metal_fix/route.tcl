# Top, revision metal_fix: route the changed nets

source [file join $::env(ECO_DIR) tl1_top_selftest stage.tcl]
source [file join [file dirname [info script]] base_layers.tcl]

note_instances

# Route the nets that the map stage changed, with the clock nets above the leaves held
route_changed_nets [list $::env(CHANGED_NETS)]

check_base_layers
time_round route
write_round
