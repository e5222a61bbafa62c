# Top, self-test ECO: scan chains of the grade

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Follow a net back through buffers to the flop output or the scan input port that feeds it
# Repairs put buffers, hold buffers and pairs of inverters on the shift path, and these are stepped over. Any other
# cell on the path, or an odd count of inverters, stops the trace, since the netlist then would not match.
proc chain_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [even_source $net $inversions port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "chains: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [even_source $net $inversions flop [$inst getName]]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      error "chains: [$net getName] is driven by $master [$inst getName], neither a buffer nor a scan flop"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "chains: no source within 64 buffers of [$net getName]"
}

proc even_source {net inversions kind name} {
  if {$inversions % 2} {
    error "chains: $inversions inverters between $name and [$net getName]"
  }
  return [list $kind $name]
}

# Write the source of every scan input and every scan output of the top
set channel [open $::env(CHAIN_FILE) w]
puts $channel "# Scan sources of [file tail $::env(INPUT_DB)], written by eco/tl1_top_selftest/chains.tcl"
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  puts $channel [list si [$inst getName] {*}[chain_source [[$inst findITerm SI] getNet]]]
  incr flops
}
set outputs 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain] && $chain >= 20} {
    puts $channel [list so [$bterm getName] {*}[chain_source [$bterm getNet]]]
    incr outputs
  }
}
close $channel
puts "chains: sources of $flops scan inputs and $outputs scan outputs written to $::env(CHAIN_FILE)"
