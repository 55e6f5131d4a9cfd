# The first scan flop of the netlist loses its scan input, which cuts its chain.
0,/\.SI(/s/\.SI([^)]*)/.SI()/
