# CORE CLOCK
# A grade names its period in CORE_PERIOD_PS, and the budgets below follow it.
# The base leaves it unset and runs at 1,000 ps.
set period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1000}]
create_clock -name clk -period $period [get_ports clk]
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
set_input_delay {*}$outside -max [expr {round(0.30 * $period)}] $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# SLICE PORTS
# The slice's own budgets, 40% of the period in and 45% out, and 50 ps for
# the top's port buffer and wire.
set port_input_delay [expr {round(0.40 * $period) + 50}]
set port_output_delay [expr {round(0.45 * $period) + 50}]

# INGRESS
set ingress_inputs [get_ports {ingress_valid* ingress_first* ingress_data*}]
set_input_delay {*}$outside -max $port_input_delay $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max $port_output_delay [get_ports ingress_ready*]
set_output_delay {*}$outside -min 0 [get_ports ingress_ready*]

# EGRESS
set_input_delay {*}$outside -max $port_input_delay [get_ports egress_ready*]
set_input_delay {*}$outside -min 0 [get_ports egress_ready*]
set egress_outputs [get_ports {egress_valid* egress_first* egress_data*}]
set_output_delay {*}$outside -max $port_output_delay $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# DISPATCH ATTEMPT
# The attempt register has 200 ps to the pins in every grade, and the top and
# the planes take the rest of the cycle.
set attempt_outputs [get_ports {dispatch_active* dispatch_dest*}]
set_output_delay {*}$outside -max [expr {$period - 200}] $attempt_outputs
set_output_delay {*}$outside -min 0 $attempt_outputs

# DISPATCH RESULT
# The 2:1 select into the next attempt register keeps 250 ps in every grade.
set_input_delay {*}$outside -max [expr {$period - 250}] [get_ports dispatch_result*]
set_input_delay {*}$outside -min 0 [get_ports dispatch_result*]

# PAYLOAD TO THE TOP
set payload_outputs [get_ports {dispatch_valid* dispatch_data*}]
set_output_delay {*}$outside -max [expr {round(0.60 * $period)}] $payload_outputs
set_output_delay {*}$outside -min 0 $payload_outputs

# PAYLOAD FROM THE TOP
set payload_inputs [get_ports {deliver_valid* deliver_data*}]
set_input_delay {*}$outside -max [expr {round(0.25 * $period)}] $payload_inputs
set_input_delay {*}$outside -min 0 $payload_inputs

# FREE COUNTS AND STATUS
set status_outputs [get_ports {deliver_free* status_*}]
set_output_delay {*}$outside -max [expr {round(0.30 * $period)}] $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# SCAN
set_input_delay {*}$outside -max $port_input_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $port_output_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
