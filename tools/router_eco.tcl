# Router's own commands for functional ECOs

# Have the routed design take on a new netlist and return the count of nets whose pins changed
# Registers are paired by name and equal nets are proven, so cells that still serve stay with their places and wires.
# New cells get a place near their neighbours that is not yet legal.
proc take_netlist {file} {
  return [update_netlist $file]
}
