# Top, ECO round 1

source $::env(FLOW_DIR)/settings.tcl
set core_period $::env(CORE_PERIOD)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read.tcl
source $::env(ECO_DIR)/eco.tcl

# Time the routed base at 1.0 GHz
# The base flow repaired setup against 1.0 GHz. The top meets it by 24.6 ps alone and by 23.7 ps in flat timing
# across the partitions, and hold by 6.4 ps, so this round changes nothing and keeps the routed base as the
# revision's layout. On an earlier layout of the same RTL a repair to a 40 ps setup margin changed no cell but took the
# wires off 162 nets, and routing them again rewired clock nets above the leaves, which a round may not do.
time_round base
note_instances
set changes [list_changes $reports/changes.txt]
write_round
