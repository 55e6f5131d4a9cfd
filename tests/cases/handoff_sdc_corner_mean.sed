s/^set_input_delay {\*}\$core -max 400 \$ingress_inputs$/set_input_delay -clock clk -max [expr {400 + [mean_clock_arrival clk]}] $ingress_inputs/
