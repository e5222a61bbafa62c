# Power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps over the standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Lay M5 straps at a fifth of the core pitch over each tag SRAM, onto its M4 supply pins
# A tag SRAM draws its current along M4 pins 14 um long, which two core straps alone fed with 1.7 % of drop.
if {$level eq "tl1_bank"} {
  define_pdn_grid -name tag_sram -voltage_domains CORE -macro -cells {fakeram7_64x28} -halo 0
  add_pdn_stripe -grid tag_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid tag_sram -layers {M4 M5}
  add_pdn_connect -grid tag_sram -layers {M5 M6}
}

# Drop vias from the core M5 straps, which run on over the other SRAMs, onto their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} -halo 0
add_pdn_connect -grid sram -layers {M4 M5}

if {$level eq "tl1_top"} {
  # Run M7 straps over the whole die, onto the partitions' M6 supply pins
  # The M6 to M7 vias get a wider cut pitch because the stock arrays break the V6 spacing rule.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {tl1_bank}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

pdngen
