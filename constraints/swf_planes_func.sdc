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
set_input_delay {*}$outside -max [expr {round(0.30 * $period)}] $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# DISPATCH ATTEMPT
# The attempt leaves the port group 200 ps after the edge and crosses the top's
# wires (120 ps at 1,000 ps). The four stages keep 480 ps in every grade, and
# 200 ps more are held so that the next revision's gate in each of the four
# stages still fits in the forward half of the loop. A faster grade takes its
# cycle's loss from the top's wires, which join facing pins.
set attempt_inputs [get_ports {dispatch_active* dispatch_dest*}]
set_input_delay {*}$outside -max [expr {$period - 480}] $attempt_inputs
set_input_delay {*}$outside -min 0 $attempt_inputs

# DISPATCH RESULT
# The top's wires and the port group's 250 ps. The planes keep 630 ps in
# every grade, and a faster grade takes its loss from the top's wires.
set_output_delay {*}$outside -max [expr {$period - 630}] [get_ports dispatch_result*]
set_output_delay {*}$outside -min 0 [get_ports dispatch_result*]

# PAYLOAD THROUGH THE PLANES
# The payload crosses the four stages between two of the top's registers. The
# planes keep 550 ps of the cycle in every grade, and the top's registers and
# channel wires the rest, shared 4 to 5 between the two sides.
set payload_top_share [expr {$period - 550}]
set payload_input_delay [expr {round(4 * $payload_top_share / 9.0)}]
set payload_output_delay [expr {$payload_top_share - $payload_input_delay}]

# PAYLOAD FROM THE TOP
set payload_inputs [get_ports {dispatch_valid* dispatch_data*}]
set_input_delay {*}$outside -max $payload_input_delay $payload_inputs
set_input_delay {*}$outside -min 0 $payload_inputs

# PAYLOAD TO THE TOP
set payload_outputs [get_ports {deliver_valid* deliver_data*}]
set_output_delay {*}$outside -max $payload_output_delay $payload_outputs
set_output_delay {*}$outside -min 0 $payload_outputs

# FREE COUNTS FROM THE PORT GROUPS
set_input_delay {*}$outside -max [expr {round(0.30 * $period)}] [get_ports deliver_free*]
set_input_delay {*}$outside -min 0 [get_ports deliver_free*]

# SCAN
set_input_delay {*}$outside -max [expr {round(0.40 * $period) + 50}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {round(0.45 * $period) + 50}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
