# Pin placement

# List the bits of the named ports, each bus from bit 0 up
proc port_bits {block names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [$block getBTerms] {
      set bit [$bterm getName]
      regsub {\[[0-9]+\]$} $bit {} base
      if {$base eq $name} {
        lappend found $bit
      }
    }
    if {[llength $found] == 0} {
      error "pins: no port $name"
    }
    lappend bits {*}[lsort -dictionary $found]
  }
  return $bits
}

# Interleave the bits of two ports, bit by bit
proc interleave {block first second} {
  set bits {}
  foreach a [port_bits $block [list $first]] b [port_bits $block [list $second]] {
    lappend bits $a $b
  }
  return $bits
}

# Spread pins evenly over a stretch of one edge, alternating the layers
proc spread_pins {bits x_from x_to y layers} {
  set count [llength $bits]
  set pitch [expr {($x_to - $x_from) / double(max($count, 1))}]
  set index 0
  foreach bit $bits {
    set x [expr {$x_from + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $bit -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set placed {}
if {$level eq "tl1_bank"} {
  # Order the south edge so that request and return pins sit at the east end, fill and miss pins to the west
  set west [port_bits $block {fill_data fill_slot fill_err fill_valid miss_grant miss_valid miss_slot miss_line
    flush_clear core_rst_n idle}]
  set east [port_bits $block {lookup_valid lookup_hit lookup_way ret_valid ret_id ret_err ret_data
    req_ready req_valid req_id req_addr}]
  set south [concat $west $east]
  set middle [expr {[llength $south] / 2}]
  set south [linsert $south $middle core_clk]
  spread_pins $south $pin_edge_margin [expr {$die_width - $pin_edge_margin}] 0.0 $pin_layers

  # Put the scan pins on the north edge, in the channel between the west pair of data SRAMs
  # The top's scan ports lie on its north edge, right above the partitions, so these pins meet them there.
  set scan [port_bits $block {scan_en scan_in scan_out}]
  set channel_x0 [expr {$core_x0 + $data_width + $macro_halo}]
  set channel_x1 [expr {$core_x0 + $data_width + $gap - $macro_halo}]
  spread_pins $scan $channel_x0 $channel_x1 $die_height $pin_layers
  set placed [concat $south $scan]
} else {
  # Order the south edge as the neighbour does: port 0 pair, AXI, port 1 pair, core A and B bit by bit
  set south {}
  foreach port {0 1} {
    if {$port == 1} {
      lappend south {*}[port_bits $block {axi_arvalid axi_arready axi_araddr axi_arid axi_arlen axi_arsize
        axi_arburst axi_rvalid axi_rready axi_rdata axi_rid axi_rresp axi_rlast}]
    }
    foreach field {valid ready addr id} {
      lappend south {*}[interleave $block req_a${port}_$field req_b${port}_$field]
    }
    foreach field {valid id data err} {
      lappend south {*}[interleave $block ret_a${port}_$field ret_b${port}_$field]
    }
  }
  spread_pins $south $pin_edge_margin [expr {$die_width - $pin_edge_margin}] 0.0 $pin_layers

  # Put each partition's scan ports right above its scan pins
  # Chain k of bank b is scan_in and scan_out bit 5b + k.
  set north {}
  foreach name $partition_order {
    set inst [$block findInst $name]
    regexp {([0-9]+)$} $name -> bank
    foreach direction {scan_in scan_out} {
      for {set chain 0} {$chain < 5} {incr chain} {
        set box [[$inst findITerm "$direction\[$chain\]"] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set port "$direction\[[expr {5 * $bank + $chain}]\]"
        place_pin -pin_name $port -layer [lindex $pin_layers 0] -location [list $x $die_height] -force_to_die_boundary
        lappend north $port
      }
    }
  }

  # Gather the top's own scan, ring, reset and fault pins round the core clock at the centre of the north edge
  set own_scan_in {}
  set own_scan_out {}
  foreach chain [concat [dict get $scan_chains core_clk] [dict get $scan_chains ring_clk]] {
    lappend own_scan_in "scan_in\[$chain\]"
    lappend own_scan_out "scan_out\[$chain\]"
  }
  set centre [concat $own_scan_in [port_bits $block {scan_en test_mode ring_rst_n ring_clk ring_in_valid ring_in_data
    core_clk core_rst_n fault_lockstep fault_axi ring_out_valid ring_out_data}] $own_scan_out]
  set span [expr {[llength $centre] * $north_pin_pitch}]
  set start [expr {$die_width / 2.0 - $span / 2.0}]
  spread_pins $centre $start [expr {$start + $span}] $die_height $pin_layers
  set placed [concat $south $north $centre]
}

# Check that every signal port has its place
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] has no place"
  }
}
puts "Placed [llength $placed] pins"
