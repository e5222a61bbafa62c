# Flow settings

set level $::env(LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Read
set corners {slow fast}
set corner_code(slow) SS
set corner_code(fast) FF
set corner_code(typical) TT
set vt_flavours {L R SL}
set cell_groups {SEQ INVBUF SIMPLE AO OA}
set macro_cells {fakeram_256x128 fakeram7_64x28 fakeram7_64x256}

# Floorplan
set site asap7sc7p5t
set utilization 0.52
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0
set channel_width 10.0
set strip_height 58.0
switch $level {
  tl1_bank {
    set core_margin 1.08
  }
  tl1_top {
    set core_margin 5.4
    set partition_order {u_bank0 u_bank2 u_bank1 u_bank3}
    set mirrored_partitions {u_bank2 u_bank3}
  }
}

# Macros
switch $level {
  tl1_bank {
    set tag_offset 8.1
  }
  tl1_top {
    # The gap holds the crossbar and its fill register with the 1,040 SRAM pins that face it, and spans the fill pins of
    # the middle partitions above it.
    set staging_gap 43.2
  }
}

# Pins
switch $level {
  tl1_bank {
    set pin_layers {M5}
    set pin_edge_margin 2.0
  }
  tl1_top {
    set pin_layers {M5}
    set pin_edge_margin 5.0
    set north_pin_pitch 0.512
  }
}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
switch $level {
  tl1_bank {
    set supply_pin_layer M6
  }
  tl1_top {
    set supply_pin_layer M7
  }
}

# Scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_band_height 5.4
set synchronizer_pattern {*first_stage*}
switch $level {
  tl1_bank {
    set scan_chains {core_clk {0 1 2 3 4}}
  }
  tl1_top {
    set scan_chains {core_clk {20 21 22} ring_clk {23}}
  }
}

# Placement
set place_density 0.65
set partition_output_buffer BUFx4_ASAP7_75t_R
set routing_layers(tl1_bank) M2-M6
set routing_layers(tl1_top) M2-M7
set physical_cells {TAPCELL* FILLER*}

# Timing repair
# Setup is repaired at the raised clock, so that the base revision leaves the ECO rounds their margin.
set repair_period 1000.0
set setup_margin 0.0
# Hold is padded a little past zero at the fast corner, since extraction moves it by a few ps.
set hold_margin 5.0
# The top counts its partitions as cells, which fill about three quarters of its core.
set max_utilization(tl1_bank) 70
set max_utilization(tl1_top) 90
# The base revision keeps its SLVT share under 28 %, so that an ECO round, which may add 4 %, stays under 32 %.
set slvt_pattern {*_ASAP7_75t_SL}
set slvt_cap 28.0

# Clock tree
# Clock wires are estimated on M5, whose resistance is a third of the platform's clock default. The slew aim holds at
# the slow corner, so that the typical one stays well under the 60 ps that sign-off allows at register clock pins.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 45.0
set clock_max_skew 25.0
set sram_clock_pin clk
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 60.0
set trunk_end_gap 3.0
set clock_slew_limit 60.0
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_reach 50.0
# Each partition's clock pin is held back by a chain of these, the first step guessed at the slow corner in ps.
set partition_delay_buffer BUFx4_ASAP7_75t_L
set partition_delay_step 20.0
set partition_delay_limit 16

# Routing
# Clock nets stay on M4 to M6 at both levels, so that the bank's clock tree and the top's meet the same layers.
set clock_routing_layers(tl1_bank) M4-M6
set clock_routing_layers(tl1_top) M4-M6
# The top keeps more of M2, which the crossbar between the staging SRAMs and the wires past the SRAMs' corners need.
set route_adjustments(tl1_bank) {M2 0.3 M3 0.2}
set route_adjustments(tl1_top) {M2 0.05 M3 0.1}
set route_congestion_iterations 100
set route_end_iteration 64
# Detailed routing starts only within these misses at global route, in ps.
set route_setup_miss 15.0
set route_hold_miss 5.0
# Every flavour needs its own fillers, since a filler must match the implant of the cells beside it. Decap cells are left
# out because, added after routing, their M1 can break the spacing to the wires.
set filler_cells {}
foreach vt $vt_flavours {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Reports
set report_periods {1041.666 1000.0}
set report_path_count 10
