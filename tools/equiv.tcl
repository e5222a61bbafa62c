# Placed netlist for the equivalence check

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Take the scan outputs off, since the source ties them low and only the stitched chains drive them
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "Took $removed scan outputs off $level"

write_verilog -remove_cells $physical_cells $::env(NETLIST_OUT)
