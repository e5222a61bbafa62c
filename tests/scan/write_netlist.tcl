# Placed netlist for the scan simulation

read_db $::env(INPUT_DB)

# Leave out the tap cells, which have no pins and no model
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
puts "Wrote $::env(NETLIST_OUT)"
