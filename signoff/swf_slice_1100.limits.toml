kind = "block"
kit = "asap7"
cells = 18000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.909

# CORE CLOCK, 1100 MHZ GRADE
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# REGISTER RING CLOCK
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# RING PORTS
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SCAN PORTS
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SEGMENTER AND REASSEMBLY INTERFACES
# The adjoining segmenters and reassembly move to the same clock and keep
# their share of the cycle, 40% in and 45% out.
[[timing.port]]
name = "ingress_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.409]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "egress_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.409]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.409]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT AT THE GRADE'S CLOCK
# The port share of a switch 10% faster than the base.
[[goal]]
figure = "bench_port_gbps"
min = 27.5

# OUTLINE
# The die that the utilization targets give: port groups at 56%, the planes
# band at 54%, channels of 10 um and the edge margins of the floorplan.
[[goal]]
figure = "die_area_um2"
max = 170000
