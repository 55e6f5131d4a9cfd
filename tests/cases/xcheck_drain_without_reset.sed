# The egress drain's word flags lose their reset, so egress_valid follows unknown state.
s/^      full <= 2'b00;$/      full <= full;/
