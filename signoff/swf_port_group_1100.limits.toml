kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[[timing.clock]]
name = "*"
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# SRAM POWER FOR STATIC IR DROP
# 2 mW at 1.0 GHz, scaled with the clock.
[power]
macro_mw.fakeram7_64x256 = 2.2

# OUTLINE
# The die that 56% utilization gives.
[[goal]]
figure = "die_area_um2"
max = 36100

# THROUGHPUT AT THE GRADE'S CLOCK
[[goal]]
figure = "bench_port_gbps"
min = 27.5
