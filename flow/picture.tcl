# Layout picture

source $::env(FLOW_DIR)/settings.tcl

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
read_def $::env(PICTURE_DEF)

save_image -resolution 0.1 $::env(PICTURE_FILE)

# Save a small copy, about 900 pixels wide, where one is asked for
if {[info exists ::env(PICTURE_SMALL)]} {
  set block [ord::get_db_block]
  set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
  save_image -resolution [expr {$die_width / 900.0}] $::env(PICTURE_SMALL)
}
