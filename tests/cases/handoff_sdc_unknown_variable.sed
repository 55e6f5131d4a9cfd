s/^set_input_delay {\*}\$core -max \$port_input_delay \$ingress_inputs$/set_input_delay {*}$core_clock -max $port_input_delay $ingress_inputs/
