# CORE CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so its delays get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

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
set control_inputs [get_ports {rst_n slot_start port_enable*}]
set_input_delay {*}$outside -max 300 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# INGRESS
set ingress_inputs [get_ports {ingress_valid* ingress_first* ingress_data*}]
set_input_delay {*}$outside -max 450 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 500 [get_ports ingress_ready*]
set_output_delay {*}$outside -min 0 [get_ports ingress_ready*]

# EGRESS
set_input_delay {*}$outside -max 450 [get_ports egress_ready*]
set_input_delay {*}$outside -min 0 [get_ports egress_ready*]
set egress_outputs [get_ports {egress_valid* egress_first* egress_data*}]
set_output_delay {*}$outside -max 500 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# DISPATCH ATTEMPT
set attempt_outputs [get_ports {dispatch_active* dispatch_dest*}]
set_output_delay {*}$outside -max 800 $attempt_outputs
set_output_delay {*}$outside -min 0 $attempt_outputs

# DISPATCH RESULT
set_input_delay {*}$outside -max 750 [get_ports dispatch_result*]
set_input_delay {*}$outside -min 0 [get_ports dispatch_result*]

# PAYLOAD TO THE TOP
set payload_outputs [get_ports {dispatch_valid* dispatch_data*}]
set_output_delay {*}$outside -max 600 $payload_outputs
set_output_delay {*}$outside -min 0 $payload_outputs

# PAYLOAD FROM THE TOP
set payload_inputs [get_ports {deliver_valid* deliver_data*}]
set_input_delay {*}$outside -max 250 $payload_inputs
set_input_delay {*}$outside -min 0 $payload_inputs

# FREE COUNTS AND STATUS
set status_outputs [get_ports {deliver_free* status_*}]
set_output_delay {*}$outside -max 300 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# SCAN
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
