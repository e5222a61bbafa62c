# Svishtov-TL1 top, functional mode

# Periods in ps (the 1.0 GHz revision sets core_period to 1000)
if {![info exists core_period]} {
    set core_period 1041.666
}
set ring_period 10000.0

# Create clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Set uncertainty, setup 3 % of each period rounded up to 0.01 ps
set_clock_uncertainty -setup [expr {ceil(3.0 * $core_period) / 100.0}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {ceil(3.0 * $ring_period) / 100.0}] [get_clocks ring_clk]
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

# Scan shift has its own mode, so the shift enable is held off here and every scan flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]
# Test mode bypasses the reset synchronizers for scan, so it is held off to time the synchronized resets.
set_case_analysis 0 [get_ports test_mode]

# Drive inputs
# Timing views are written with port_drivers set to 0, because a driving cell on a clock port would be counted into
# every arc of the view.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

# Load ports
# Neighbours on both edges take an output through about 15 um of wire into one buffer or flop input (4 fF), and
# the AXI link leaves for the far side of the GPU through a channel repeater with a longer stub (6 fF).
# Each input carries the stub from the neighbour's driver (2 fF).
set_load 2.0 [all_inputs]
set_load 4.0 [all_outputs]
set_load 6.0 [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_rready}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# Port budgets as shares of the core period
# The ECO rounds read these names too.
set request_budget_share 0.35
set return_budget_share 0.40
set axi_budget_share 0.55

# core_clk: request ports
set request_inputs [get_ports {req_*_valid req_*_addr* req_*_id*}]
set_input_delay {*}$core_reference -max [expr {$request_budget_share * $core_period}] $request_inputs
set_input_delay {*}$core_reference -min 0.0 $request_inputs
set_output_delay {*}$core_reference -max [expr {$request_budget_share * $core_period}] [get_ports req_*_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports req_*_ready]

# core_clk: return ports
set_output_delay {*}$core_reference -max [expr {$return_budget_share * $core_period}] [get_ports ret_*]
set_output_delay {*}$core_reference -min 0.0 [get_ports ret_*]

# core_clk: AXI4 read channels
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set_input_delay {*}$core_reference -max [expr {$axi_budget_share * $core_period}] $axi_inputs
set_input_delay {*}$core_reference -min 0.0 $axi_inputs
set_output_delay {*}$core_reference -max [expr {$axi_budget_share * $core_period}] $axi_outputs
set_output_delay {*}$core_reference -min 0.0 $axi_outputs

# core_clk: fault flags
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] [get_ports fault_*]
set_output_delay {*}$core_reference -min 0.0 [get_ports fault_*]

# ring_clk: register ring
set_input_delay {*}$ring_reference -max [expr {0.50 * $ring_period}] [get_ports ring_in_*]
set_input_delay {*}$ring_reference -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_reference -max [expr {0.50 * $ring_period}] [get_ports ring_out_*]
set_output_delay {*}$ring_reference -min 0.0 [get_ports ring_out_*]

# Scan ports on the clock of their chain
# With scan_en held at 0 no scan input reaches a register, and each scan output carries the last flop of its chain,
# which still toggles. Both keep half a period of their chain's clock so that no port is left unconstrained.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] [get_ports $core_scan_inputs]
set_input_delay {*}$core_reference -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] [get_ports $core_scan_outputs]
set_output_delay {*}$core_reference -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_reference -max [expr {0.50 * $ring_period}] [get_ports {scan_in[23]}]
set_input_delay {*}$ring_reference -min 0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$ring_reference -max [expr {0.50 * $ring_period}] [get_ports {scan_out[23]}]
set_output_delay {*}$ring_reference -min 0.0 [get_ports {scan_out[23]}]

# Asynchronous resets
# Each reset is asserted without a clock and released through its synchronizer, so it has no input delay.
# The bound keeps the assertion within one period of its own clock at every clear pin, and at the neighbour's
# register behind each gated ready and valid port, since a path to a port also counts that port's output delay.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# Release is retimed by the synchronizers, so no hold or removal check applies from the pins.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossings between core_clk and ring_clk
# Commands and status cross only through two-flop synchronizers, so each crossing gets a one core period bound in place
# of a timed relation between the asynchronous clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The first synchronizer stage resolves any overlap with the launching edge, so no hold check applies across.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
