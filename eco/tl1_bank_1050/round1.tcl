# Bank partition, 1.05 GHz round 1

source $::env(FLOW_DIR)/settings.tcl
set core_period $::env(CORE_PERIOD)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read.tcl
source $::env(ECO_DIR)/eco.tcl

# Time the 1.0 GHz layout at 1.05 GHz
# Its sign-off parasitics give +32.0 ps at 952.38 ps, led by the queue's credit count into req_ready, and the way
# rotation after the data SRAM read keeps more than 45 ps. The round changes nothing and keeps the layout as the
# grade's, so that the top's round and the hand-off read the bank's own 1.05 GHz figures.
time_round start
note_instances
set changes [list_changes $reports/changes.txt]
write_round
