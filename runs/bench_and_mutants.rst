===================================
Testbench, reference model, mutants
===================================

The top-level testbench was written from the specification, apart from the
RTL. It carries its own cycle-exact model of the ports and a scoreboard, and
checks every port in every cycle. Its eleven runs take about 5 s together in
Verilator, as sign-off runs them.

Comparison with the reference model
===================================

Seven runs of the bench were printed as port traces and replayed through the
Python reference model (``tests/compare_model.py``), on commit 7ce3f05. Every
cycle of every port agreed:

=============== ======= ========
Run             Cycles  Failed
=============== ======= ========
random seed 1   3,233   0
random seed 2   2,823   0
core_reset      1,863   0
framing         3,043   0
full            3,853   0
hotspot         7,633   0
workload        4,203   0
=============== ======= ========

The workload run carried one cell a slot on every port, 26.67 Gb/s against
the 25 Gb/s goal.

A failure the bench found
=========================

The ``disable`` run failed on the first RTL. A port disabled through the ring
during a core reset raised ``ingress_ready`` in its first cycle out of the
reset and took one more cell. The port group's copy of the enable reset to 1,
and the last reset cycle computed ``ingress_ready`` without it. The enable now
follows the ring through the reset (commit 2806dc3), and the run passes.

Mutants
=======

Sign-off's mutant check ran on commit c583634 (``--only
lock,design,bench,mutants``, 14 minutes on four cores)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  bench        15 of 15 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 809 s
    figures: bench_port_gbps=26.67 bench_mean_port_gbps=26.67 bench_cycles=4207

Six mutants survived, in the ring node's write decode, the planes' room count,
a dispatcher stream window, the dispatcher's cursor reset, the egress free
count's update cycle and the status capture. Each gets a better test; the
record of that work follows in the runs table.
