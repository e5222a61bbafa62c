# Svishtov-TL1 top, scan shift mode

# Shift period in ps, both clocks
if {![info exists shift_period]} {
    set shift_period 10000.0
}

# Create clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

# Set uncertainty, setup 3 % of the period
set_clock_uncertainty -setup [expr {ceil(3.0 * $shift_period) / 100.0}] [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk ring_clk}]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry a 10 % derate in place of 5 %. The bank's own memories are
# named too, so that the same file serves flat timing across the partitions.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Shift mode: every scan flop takes its chain input, and the clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]
# Test mode makes each synchronized reset follow its reset pin, so that the tester controls the resets.
set_case_analysis 1 [get_ports test_mode]

# Drive inputs
# Timing views are written with port_drivers set to 0, because a driving cell on a clock port would be counted into
# every arc of the view.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

# Load ports
# The tester reaches the ports through the same neighbours as in functional mode (4 fF, AXI 6 fF).
set_load 2.0 [all_inputs]
set_load 4.0 [all_outputs]
set_load 6.0 [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_rready}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# Scan chains 0 to 22 on core_clk, 23 on ring_clk, half the shift period
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_reference -max [expr {0.50 * $shift_period}] [get_ports $core_scan_inputs]
set_input_delay {*}$core_reference -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_reference -max [expr {0.50 * $shift_period}] [get_ports $core_scan_outputs]
set_output_delay {*}$core_reference -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_reference -max [expr {0.50 * $shift_period}] [get_ports {scan_in[23]}]
set_input_delay {*}$ring_reference -min 0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$ring_reference -max [expr {0.50 * $shift_period}] [get_ports {scan_out[23]}]
set_output_delay {*}$ring_reference -min 0.0 [get_ports {scan_out[23]}]

# Functional ports keep their shares of the period
set request_inputs [get_ports {req_*_valid req_*_addr* req_*_id*}]
set_input_delay {*}$core_reference -max [expr {0.35 * $shift_period}] $request_inputs
set_input_delay {*}$core_reference -min 0.0 $request_inputs
set_output_delay {*}$core_reference -max [expr {0.35 * $shift_period}] [get_ports req_*_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports req_*_ready]

set_output_delay {*}$core_reference -max [expr {0.40 * $shift_period}] [get_ports ret_*]
set_output_delay {*}$core_reference -min 0.0 [get_ports ret_*]

set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set_input_delay {*}$core_reference -max [expr {0.55 * $shift_period}] $axi_inputs
set_input_delay {*}$core_reference -min 0.0 $axi_inputs
set_output_delay {*}$core_reference -max [expr {0.55 * $shift_period}] $axi_outputs
set_output_delay {*}$core_reference -min 0.0 $axi_outputs

set_output_delay {*}$core_reference -max [expr {0.50 * $shift_period}] [get_ports fault_*]
set_output_delay {*}$core_reference -min 0.0 [get_ports fault_*]

set_input_delay {*}$ring_reference -max [expr {0.50 * $shift_period}] [get_ports ring_in_*]
set_input_delay {*}$ring_reference -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_reference -max [expr {0.50 * $shift_period}] [get_ports ring_out_*]
set_output_delay {*}$ring_reference -min 0.0 [get_ports ring_out_*]

# Asynchronous resets
# In test mode each reset pin reaches its registers through the bypass without a clock, so it has no input delay.
# The bound keeps it within one shift period of every register, and of the neighbour's register behind each gated
# ready and valid port.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {core_rst_n ring_rst_n}]
# The tester holds the resets steady while it shifts, so no hold or removal check applies from the pins.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossings between core_clk and ring_clk
# The chains never cross domains, so only the synchronizer paths join the clocks, and they get a one period bound.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The first synchronizer stage resolves any overlap with the launching edge, so no hold check applies across.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
