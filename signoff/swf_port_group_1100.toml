include = "signoff/swf_port_group_1100.limits.toml"
design = "designs/swf_port_group_1100.json"

# LAYOUT
# A run may judge a copy of the layout taken at one moment (-D layout=...,
# -D synth=...), while the flow goes on writing its own folder.
[vars]
layout = "build/grade_1100/swf_port_group"
synth = "build/grade_1100/synth/swf_port_group"

[files]
synth = "$synth/swf_port_group.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
# The SDCs take the grade's period and budgets from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/swf_port_group_func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/swf_port_group_shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flip-flops for scan flops after the floorplan and stitches the chains after the first global placement"

# PORT BUDGETS
# The grade's budgets of the partition's ports are derived in the specification's
# notes on the 1100 MHz grade, and the SDCs give the same numbers.
[[timing.port]]
name = ["ingress_*", "egress_*"]
input_ns = [0.0, 0.414]
output_ns = [0.0, 0.459]

[[timing.port]]
name = ["dispatch_active*", "dispatch_dest*"]
output_ns = [0.0, 0.709]

[[timing.port]]
name = ["dispatch_result*"]
input_ns = [0.0, 0.659]

[[timing.port]]
name = ["dispatch_valid*", "dispatch_data*"]
output_ns = [0.0, 0.545]

[[timing.port]]
name = ["deliver_valid*", "deliver_data*"]
input_ns = [0.0, 0.227]

[[timing.port]]
name = ["deliver_free*", "status_*"]
output_ns = [0.0, 0.273]

[[timing.port]]
name = ["rst_n", "slot_start", "port_enable*"]
input_ns = [0.0, 0.273]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.414]
output_ns = [0.0, 0.459]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.050]
output_ns = [0.0, 5.050]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
