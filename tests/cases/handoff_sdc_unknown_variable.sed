s/^set_input_delay {\*}\$core -max 400 \$ingress_inputs$/set_input_delay {*}$core_clock -max 400 $ingress_inputs/
