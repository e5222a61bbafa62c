# Clock trunk of the top

# Find the central channel, between the middle two partitions
set west_box [[$block findInst [lindex $partition_order 1]] getBBox]
set east_box [[$block findInst [lindex $partition_order 2]] getBBox]
set channel_x [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
set trunk_top [expr {[$west_box yMax] - round($trunk_end_gap * $dbu)}]
set trunk_bottom [expr {[$west_box yMin] - round($trunk_end_gap * $dbu)}]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

# Chain buffers from the north clock pin down the channel into the south strip
# The tree builder then starts from the last buffer, so that the strip's registers and the partitions' clock pins are
# all reached from below the partitions.
set port_net [[$block findBTerm core_clk] getNet]
set loads {}
foreach iterm [$port_net getITerms] {
  lappend loads $iterm
}
set count [expr {int(ceil(double($trunk_top - $trunk_bottom) / ($trunk_step * $dbu))) + 1}]
set previous $port_net
for {set index 0} {$index < $count} {incr index} {
  set y [expr {$trunk_top - $index * ($trunk_top - $trunk_bottom) / ($count - 1)}]
  set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_$index"]
  set net [odb::dbNet_create $block "clock_trunk_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$channel_x - [$trunk_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set previous $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $previous
}
detailed_placement
puts [format "Laid the core clock trunk: %d buffers over %.1f um of the central channel" $count \
  [expr {($trunk_top - $trunk_bottom) / double($dbu)}]]

# Build the trees from the trunk's end and from the ring clock pin
set clock_nets [list [$previous getName] [[[$block findBTerm ring_clk] getNet] getName]]

# Keep the tree's own nets in the strip short
# A reach of 50 um added a level to the whole tree and left the wires over staging SRAM 0 too crowded to route, so
# the tree keeps 70 um and the nets between its buffers over 60 um are cut after it is built. Each cut puts a
# buffer on one branch alone. At 40 um it cut 19 nets and spread the port registers' clock arrival over 97 ps at SS,
# and at 60 um it cuts 7, the spread is 30 ps and the worst clock slew is 51 ps at the typical corner.
set strip_clock_reach 70.0
set strip_clock_span 60.0
