# Kit and design

# Read the Liberty of each corner
define_corners {*}$corners
foreach corner $corners {
  set code $corner_code($corner)
  foreach vt $vt_flavours {
    foreach group $cell_groups {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_*.lib*]] 0]
    }
  }

  # The SRAMs have a typical view only, which serves every corner with its own derate in the constraints
  foreach macro $macro_cells {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  if {$level eq "tl1_top"} {
    read_liberty -corner $corner $::env(BANK_VIEWS)/tl1_bank_$corner_code($corner).lib
  }
}

# Read the layout of the previous stage, or the netlist
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_cells {
    read_lef $platform_dir/lef/$macro.lef
  }
  if {$level eq "tl1_top"} {
    read_lef $::env(BANK_VIEWS)/tl1_bank.lef
  }
  read_verilog $::env(NETLIST)
  link_design $level
}

# Read constraints and wire values
# Stop on a constraint that names an object the design lacks, since it would otherwise only warn and constrain nothing.
with_output_to_variable sdc_messages {read_sdc $::env(SDC_FILE)}
puts -nonewline $sdc_messages
set missing [regexp -all -line {^\[WARNING [^]]*\] .* not found\.?$} $sdc_messages]
if {$missing > 0} {
  error "constraints: $missing objects named in $::env(SDC_FILE) not found"
}
source $platform_dir/setRC.tcl
