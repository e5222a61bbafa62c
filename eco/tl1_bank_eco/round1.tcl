# Bank partition, ECO round 1

source $::env(FLOW_DIR)/settings.tcl
set core_period $::env(CORE_PERIOD)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read.tcl
source $::env(ECO_DIR)/eco.tcl

# Time the routed base at 1.0 GHz
# The base flow repaired setup against 1.0 GHz, and the bank meets it with margin, so this round changes nothing.
# It keeps the routed base as the revision's layout, so that the top's rounds and the hand-off read the bank's own
# 1.0 GHz figures.
time_round base
note_instances
set changes [list_changes $reports/changes.txt]
write_round
