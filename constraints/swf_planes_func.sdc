# CORE CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SCAN ENABLE
# Function mode holds scan_en low, which keeps the scan multiplexers on their
# data inputs and the clock gates' test enables off.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# CONTROL FROM THE TOP
set control_inputs [get_ports {rst_n slot_start plane_setup*}]
set_input_delay {*}$outside -max 300 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# DISPATCH ATTEMPT
# The attempt arrives 320 ps after the edge (200 ps in the port group, 120 ps
# of top wire). We add 200 ps so that the next revision's gate in each of the
# four stages still fits in the forward half of the loop.
set attempt_inputs [get_ports {dispatch_active* dispatch_dest*}]
set_input_delay {*}$outside -max 520 $attempt_inputs
set_input_delay {*}$outside -min 0 $attempt_inputs

# DISPATCH RESULT
set_output_delay {*}$outside -max 370 [get_ports dispatch_result*]
set_output_delay {*}$outside -min 0 [get_ports dispatch_result*]

# PAYLOAD FROM THE TOP
set payload_inputs [get_ports {dispatch_valid* dispatch_data*}]
set_input_delay {*}$outside -max 200 $payload_inputs
set_input_delay {*}$outside -min 0 $payload_inputs

# PAYLOAD TO THE TOP
set payload_outputs [get_ports {deliver_valid* deliver_data*}]
set_output_delay {*}$outside -max 250 $payload_outputs
set_output_delay {*}$outside -min 0 $payload_outputs

# FREE COUNTS FROM THE PORT GROUPS
set_input_delay {*}$outside -max 300 [get_ports deliver_free*]
set_input_delay {*}$outside -min 0 [get_ports deliver_free*]

# SCAN
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
