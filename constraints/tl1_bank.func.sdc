# Svishtov-TL1 bank partition, functional mode

# Period in ps (the 1.0 GHz revision sets core_period to 1000)
if {![info exists core_period]} {
    set core_period 1041.666
}

# Create clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Set uncertainty, setup 3 % of the period rounded up to 0.01 ps
set_clock_uncertainty -setup [expr {ceil(3.0 * $core_period) / 100.0}] [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The data and tag SRAMs have only a typical view, so they carry a 10 % derate in place of 5 %.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# Scan shift has its own mode, so the shift enable is held off here and every scan flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

# Drive inputs
# Timing views for the top are written with port_drivers set to 0, because a driving cell on the clock port would
# be counted into every arc of the view.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

# Load ports
# Every output meets the top's repeater or register in the south strip through about 15 um of wire (4 fF), and
# every input carries the stub from the top's driver (2 fF).
set_load 2.0 [all_inputs]
set_load 4.0 [all_outputs]

# Pin budgets
# Each input is launched by a top register (port register, fill register, grant, flush_clear, synchronized reset):
# about 80 ps clock to output at SS, up to 30 ps of clock skew against the mean, and the wire across the south strip.
# The request pins face the port registers of their pair, 30 to 60 um away (about 50 ps), so 25 % (260 ps) holds
# them with margin and leaves the tag SRAM address mux and its 50 ps setup the rest.
# Grant and flush_clear come from the tracker and the flush sequencer at the centre of the strip, up to about 230 um
# away (about 200 ps buffered), and the synchronized reset from the top's own reset tree, which spans as far. They get
# 30 % (312 ps), and the bank spends the rest on the fan-out of flush_clear and reset to every register.
# The fill bus runs the same distance and the bank registers it at the pins, so it gets 35 % (365 ps).
# Each output leaves a bank register. The top needs, after the pin, its wire and logic plus its own port budget:
#   req_ready: one AND gate and the port's own 35 %, about 150 ps + 365 ps, so 50 %.
#   ret_*: the return port register and the lockstep compare (136-bit XOR and OR tree, about 150 ps) under the pair,
#     about 250 ps, so 40 %.
#   lookup_*: the lockstep compare of four bits into a register, about 160 ps, so 35 %.
#   miss_*: the wire to the tracker at the centre and its take logic, about 350 ps, so 40 %.
#   idle: the wire to the flush sequencer and its drain condition, about 300 ps, so 40 %.
# Scan pins keep half a period, and with scan_en held at 0 no scan input reaches a register.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# Request inputs
set request_inputs [get_ports {req_valid req_addr* req_id*}]
set_input_delay {*}$core_reference -max [expr {0.25 * $core_period}] $request_inputs
set_input_delay {*}$core_reference -min 0.0 $request_inputs

# Grant, flush and reset inputs
set centre_inputs [get_ports {core_rst_n flush_clear miss_grant}]
set_input_delay {*}$core_reference -max [expr {0.30 * $core_period}] $centre_inputs
set_input_delay {*}$core_reference -min 0.0 $centre_inputs

# Fill inputs
set fill_inputs [get_ports {fill_valid fill_slot* fill_err fill_data*}]
set_input_delay {*}$core_reference -max [expr {0.35 * $core_period}] $fill_inputs
set_input_delay {*}$core_reference -min 0.0 $fill_inputs

# Ready output
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] [get_ports req_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports req_ready]

# Return, lookup, miss and idle outputs
set result_outputs [get_ports {ret_* miss_valid miss_line* miss_slot* idle}]
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $result_outputs
set_output_delay {*}$core_reference -min 0.0 $result_outputs
set_output_delay {*}$core_reference -max [expr {0.35 * $core_period}] [get_ports lookup_*]
set_output_delay {*}$core_reference -min 0.0 [get_ports lookup_*]

# Scan pins
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0.0 [get_ports scan_out*]
