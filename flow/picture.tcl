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
