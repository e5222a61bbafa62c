# Svishtov-TL1 bank partition, scan shift mode

# Shift period in ps
if {![info exists shift_period]} {
    set shift_period 10000.0
}

# Create clock
create_clock -name core_clk -period $shift_period [get_ports core_clk]

# Set uncertainty, setup 3 % of the period
set_clock_uncertainty -setup [expr {ceil(3.0 * $shift_period) / 100.0}] [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The data and tag SRAMs have only a typical view, so they carry a 10 % derate in place of 5 %.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# Shift mode: every scan flop takes its chain input, and the clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]

# Drive inputs
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

# Load ports
set_load 2.0 [all_inputs]
set_load 4.0 [all_outputs]

# Pin budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# Scan pins, half the shift period
set_input_delay {*}$core_reference -max [expr {0.50 * $shift_period}] [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max [expr {0.50 * $shift_period}] [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0.0 [get_ports scan_out*]

# Functional pins keep their shares of the period
set request_inputs [get_ports {req_valid req_addr* req_id*}]
set_input_delay {*}$core_reference -max [expr {0.25 * $shift_period}] $request_inputs
set_input_delay {*}$core_reference -min 0.0 $request_inputs
set centre_inputs [get_ports {core_rst_n flush_clear miss_grant}]
set_input_delay {*}$core_reference -max [expr {0.30 * $shift_period}] $centre_inputs
set_input_delay {*}$core_reference -min 0.0 $centre_inputs
set fill_inputs [get_ports {fill_valid fill_slot* fill_err fill_data*}]
set_input_delay {*}$core_reference -max [expr {0.35 * $shift_period}] $fill_inputs
set_input_delay {*}$core_reference -min 0.0 $fill_inputs

set_output_delay {*}$core_reference -max [expr {0.50 * $shift_period}] [get_ports req_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports req_ready]
set result_outputs [get_ports {ret_* miss_valid miss_line* miss_slot* idle}]
set_output_delay {*}$core_reference -max [expr {0.40 * $shift_period}] $result_outputs
set_output_delay {*}$core_reference -min 0.0 $result_outputs
set_output_delay {*}$core_reference -max [expr {0.35 * $shift_period}] [get_ports lookup_*]
set_output_delay {*}$core_reference -min 0.0 [get_ports lookup_*]
