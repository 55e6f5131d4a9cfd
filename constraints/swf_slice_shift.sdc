# CORE CLOCK
# Shift runs at 10 ns in every grade. The budgets of the functional paths
# follow the grade's period in CORE_PERIOD_PS, as in function mode.
set period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1000}]
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# SCAN CHAINS BY CLOCK
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# SLICE PORTS
# The specification's budgets, 40% of the period in and 45% out.
set port_input_delay [expr {round(0.40 * $period)}]
set port_output_delay [expr {round(0.45 * $period)}]

# INGRESS
set ingress_inputs [get_ports {ingress_valid* ingress_first* ingress_data*}]
set_input_delay {*}$core -max $port_input_delay $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max $port_output_delay [get_ports ingress_ready*]
set_output_delay {*}$core -min 0 [get_ports ingress_ready*]

# EGRESS
set_input_delay {*}$core -max $port_input_delay [get_ports egress_ready*]
set_input_delay {*}$core -min 0 [get_ports egress_ready*]
set egress_outputs [get_ports {egress_valid* egress_first* egress_data*}]
set_output_delay {*}$core -max $port_output_delay $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# CORE SCAN CHAINS
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 5000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# REGISTER RING
set ring_inputs [get_ports ring_in_*]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# RING SCAN CHAIN
set_input_delay {*}$ring -max 5000 [get_ports scan_en_ring]
set_input_delay {*}$ring -min 0 [get_ports scan_en_ring]
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[20]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[20]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[20]}]

# RESETS
set reset_inputs [get_ports {rst_n ring_rst_n}]

# Both resets are asynchronous at the pins and enter two-flop synchronizers of
# their own domain. We bound the wire to the first stage to one core period and
# check no hold against an edge that the reset does not follow.
set_max_delay $period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# The clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer or in a holding register that a synchronized handshake
# qualifies, so we bound each to one core period without the clock latency and
# without a hold check.
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
