s/^set_input_delay {\*}\$core -max \$port_input_delay \$ingress_inputs$/set_input_delay -clock clk -max [expr {$port_input_delay + [mean_clock_arrival clk]}] $ingress_inputs/
