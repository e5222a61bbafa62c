# Synthesis of one level

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# Read the slow corner, LVT first so that flops and clock buffers come from it
foreach vt {L R SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
  }
}

# Read the macros last, since the first library sets the time unit
foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# Bar cells the layout cannot use
# DFFHQx4 and the other flops without a scan twin are barred, so that every flop can be swapped for SDFH later.
# The full adder cell is barred because its carry chain is slower than the adders built from gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* FAx1*}

# Keep every register of the source, stored with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
# The top keeps each bank as a black box, to be filled by the partition's own layout
set read_options [list -top $level]
if {$level eq "tl1_top"} {
  lappend read_options -blackbox tl1_bank
}
read_rtl {*}$read_options {*}$::env(RTL_FILES)

# The constraints take the port reference from the sign-off command's SDC procedures, which lie outside their folder
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build the netlist, keeping its inner stages for the equivalence checker
synthesize -stages $out_dir/stages
report_results
report_cell_usage

# Write the netlist and its cell count
# The top's count stays in the log, since its banks have no library view yet.
write_netlist $out_dir/netlist.v
if {$level ne "tl1_top"} {
  write_cell_counts -netlist $out_dir/netlist.v -top $level $out_dir/$level.cells.txt
}
write_register_record $out_dir/$level.registers.tsv
