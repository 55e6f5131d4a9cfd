# The first scan flop of the netlist has its scan enable tied low. Its chain
# still traces from port to port, but that flop takes its functional input.
0,/\.SE(/s/\.SE([^)]*)/.SE(1'b0)/
