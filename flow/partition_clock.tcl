# Partition clock delay

# Read the partitions' mean register latency at the slow corner, written with their timing views
set channel [open $::env(BANK_VIEWS)/tl1_bank_SS.latency]
set partition_latency [string trim [read $channel]]
close $channel

# Give the rising core clock arrival at a pin at the slow corner, midway between early and late
proc slow_clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "partition clock: no rising core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Chain buffers ahead of each partition's clock pin until its registers come within one buffer of the strip's mean
# arrival, without passing it
# The tree balances the pins against the latest sinks in the partitions' views, the SRAM clock pins, so the
# partitions' registers would run well ahead of the strip's. A buffer is added only while the partition stays at or
# before the strip's mean after it, because the partitions' scan outputs take about 500 ps of the partition's own
# delay to the top's ports and have little slack at 1.05 GHz, so a partition that runs after the strip takes its
# lateness from them.
set target [mean_clock_arrival core_clk slow]
set step $partition_delay_step
set clock_lead 8.0
set trim_buffer BUFx4_ASAP7_75t_SL
foreach name $partition_order {
  set inst [$block findInst $name]
  set box [[$inst findITerm core_clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[[$inst getBBox] yMin] / double($dbu) - $macro_halo - 1.0}]
  set pin [get_pins $name/core_clk]
  set first [slow_clock_arrival $pin]
  set arrival $first
  set count 0
  while {$target - ($arrival + $partition_latency) > $step} {
    if {$count >= $partition_delay_limit} {
      error "partition clock: $name still [format %.1f [expr {$target - $arrival - $partition_latency}]] ps early after $count buffers"
    }
    incr count
    insert_buffer -buffer_cell $partition_delay_buffer -load_pins [list $name/core_clk] -location [list $x $y] \
      -buffer_name ${name}_clock_delay_$count -net_name ${name}_clock_delay_net_$count
    foreach net [$block getNets] {
      if {[string match ${name}_clock_delay_net_$count* [$net getName]]} {
        $net setSigType CLOCK
      }
    }
    estimate_parasitics -placement
    set previous $arrival
    set arrival [slow_clock_arrival $pin]
    set step [expr {max($arrival - $previous, 1.0)}]
  }
  # Trim the chain with faster buffers, from its last, until the partition's registers lead the strip's mean by
  # the scan ports' margin
  # The partitions' scan outputs need their registers well before the strip's mean at 1.05 GHz: bank 3's, at 5.7 ps
  # before it, missed by 2.8 ps. One step of the chain is about 25 ps, so the chain alone can leave almost no lead.
  set trimmed 0
  set input [$inst findITerm core_clk]
  while {$trimmed < $count && $target - ($arrival + $partition_latency) < $clock_lead} {
    set buffer NULL
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    replace_cell [get_cells [$buffer getName]] $trim_buffer
    estimate_parasitics -placement
    set arrival [slow_clock_arrival $pin]
    set input [$buffer findITerm A]
    incr trimmed
  }
  puts [format "Delayed the clock pin of %s by %d buffers, %d of them trimmed, from %.1f to %.1f ps: its registers at %.1f ps against the strip's %.1f ps" \
    $name $count $trimmed $first $arrival [expr {$arrival + $partition_latency}] $target]
}
detailed_placement
estimate_parasitics -placement
