name = "swf_planes_revb"
include = "signoff/swf_planes.limits.toml"
design = "$revb/designs/swf_planes.json"

# LAYOUT
# Revision B is the functional ECO of revision A's final planes database. Its
# design file is generated from the committed one and names the patched RTL
# and constraints.
[vars]
revb = "build/revb"
layout = "$revb/swf_planes"
synth = "$revb/synth/swf_planes"
start = "build/swf_planes/final.def"

[files]
synth = "$synth/swf_planes.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# REVISION A AS ROUTED
# Only the new cells may be placed, so every cell of revision A keeps its
# place, and its pins, ports and outline stay as they are.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["*priority_lower*"]
reason = "each plane's priority register is a new sink, on an existing leaf of the tree"

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# MODES
# The patched constraints, in which the attempt's budget has lost the reserve
# that revision A kept for the priority gates.
[[mode]]
name = "func"
sdc = ["$revb/constraints/swf_planes_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$revb/constraints/swf_planes_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the chains after the first global placement, and the ECO adds each plane's priority register to that plane's chain"

# PORT BUDGETS
# Those of revision A, from the timing budgets notes of the specification,
# but the attempt's, which arrives 320 ps after the edge without the reserve.
[[timing.port]]
name = ["dispatch_active*", "dispatch_dest*"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["dispatch_result*"]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["dispatch_valid*", "dispatch_data*"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["deliver_valid*", "deliver_data*"]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["deliver_free*", "rst_n", "slot_start", "plane_setup*"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.050]
output_ns = [0.0, 5.050]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ECO SIZE
# The specification's limit for the change: cells added or moved.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
