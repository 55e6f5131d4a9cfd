include = "signoff/swf_planes_1100.limits.toml"
design = "designs/swf_planes_1100.json"

# LAYOUT
# A run may judge a copy of the layout taken at one moment (-D layout=...,
# -D synth=...), while the flow goes on writing its own folder.
[vars]
layout = "build/grade_1100/swf_planes"
synth = "build/grade_1100/synth/swf_planes"

[files]
synth = "$synth/swf_planes.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MEMORIES
# The planes are tested where they stand, by the top's bench, whose port
# groups hold the SRAMs.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# MODES
# The SDCs take the grade's period and budgets from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/swf_planes_func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/swf_planes_shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }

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
name = ["dispatch_active*", "dispatch_dest*"]
input_ns = [0.0, 0.429]

[[timing.port]]
name = ["dispatch_result*"]
output_ns = [0.0, 0.279]

[[timing.port]]
name = ["dispatch_valid*", "dispatch_data*"]
input_ns = [0.0, 0.160]

[[timing.port]]
name = ["deliver_valid*", "deliver_data*"]
output_ns = [0.0, 0.199]

[[timing.port]]
name = ["deliver_free*", "rst_n", "slot_start", "plane_setup*"]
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
