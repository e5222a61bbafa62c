# Top, self-test ECO: synthesized netlist with the grade's scan chains

source $::env(FLOW_DIR)/settings.tcl
set core_period $::env(CORE_PERIOD)
source $::env(FLOW_DIR)/read.tcl
source $::env(FLOW_DIR)/scan.tcl
source [file join [file dirname [info script]] inversions.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# Swap the flops for scan flops, as the base did after its floorplan
swap_scan_flops

# Read the grade's scan sources
set channel [open $::env(CHAIN_FILE)]
set si_source [dict create]
set so_source [dict create]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line kind name source_kind source
  dict set [expr {$kind eq "si" ? "si_source" : "so_source"}] $name [list $source_kind $source]
}
close $channel

proc source_net {source_kind source} {
  global block
  if {$source_kind eq "port"} {
    return [port_net $block $source]
  }
  set inst [$block findInst $source]
  if {$inst eq "NULL"} {
    error "scan netlist: the grade's scan flop $source is not in the netlist"
  }
  return [pin_net $block $inst QN]
}

# Connect each flop's scan input as the grade does, and tie the new flops' scan inputs low
# The new flops join the chains in the stitch stage, once they are placed.
set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] selftest_scan_tie]
set tie_net [odb::dbNet_create $block selftest_scan_tie_net]
[$tie_low findITerm L] connect $tie_net
set stitched 0
set tied {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $si_source $name]} {
    [$inst findITerm SI] connect [source_net {*}[dict get $si_source $name]]
    incr stitched
  } else {
    [$inst findITerm SI] connect $tie_net
    lappend tied $name
  }
}
if {$stitched != [dict size $si_source]} {
  error "scan netlist: [expr {[dict size $si_source] - $stitched}] scan flops of the grade are not in the netlist"
}
if {[llength $tied] == 0} {
  odb::dbInst_destroy $tie_low
  odb::dbNet_destroy $tie_net
}

# Drive each scan output of the top's chains from its last flop through a buffer, in place of the tied buffer
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
dict for {port source} $so_source {
  regexp {\[(\d+)\]} $port -> chain
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      set input_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$input_net getITerms] 0] getInst]
        odb::dbNet_destroy $input_net
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm A] connect [source_net {*}$source]
  [$buffer findITerm Y] connect $out_net
  $bterm connect $out_net
}

puts "scan netlist: $stitched scan inputs as in the grade, [llength $tied] new flops tied low, [dict size $so_source] scan outputs"
foreach name $tied {
  puts "scan netlist: tied $name"
}
# Write the netlist as synthesis gave it, with scan, as the reference of the equivalence check
write_verilog $::env(REFERENCE_OUT)

# Push inversions through the ANDs and ORs that read mostly inverted signals, and fold inverters into their gates
# Synthesis of the patched sources maps the comparators' equality trees as ANDs of XNORs, where the grade holds the
# same bits as XORs. Taken in as they stand, each XNOR comes back as the grade's XOR and a new inverter.
lassign [push_inversions any_cell] pushed removed_inverters added_inverters
puts "scan netlist: $pushed ANDs and ORs take their inputs inverted, $removed_inverters inverters removed and $added_inverters added"
set folded [fold_inverters any_cell]
puts "scan netlist: $folded inverters folded into the gates before them"

write_verilog $::env(NETLIST_OUT)
