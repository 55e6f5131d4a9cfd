include = ["signoff/swf_slice_1100.limits.toml", "signoff/swf_slice_power.toml"]
design = "designs/swf_slice_1100.json"

# PARTITION VIEWS
# The partitions' timing views come from their layouts. An early run of the
# top on its synthesized netlist may set these to empty strings, and the paths
# through the partitions are then left out.
[vars]
grade = "build/grade_1100"
port_group_slow = "$grade/swf_port_group/abstract/swf_port_group_SS.lib"
port_group_typical = "$grade/swf_port_group/abstract/swf_port_group_TT.lib"
port_group_fast = "$grade/swf_port_group/abstract/swf_port_group_FF.lib"
planes_slow = "$grade/swf_planes/abstract/swf_planes_SS.lib"
planes_typical = "$grade/swf_planes/abstract/swf_planes_TT.lib"
planes_fast = "$grade/swf_planes/abstract/swf_planes_FF.lib"

[files]
synth = "$grade/synth/swf_slice/swf_slice.v"
def = "$grade/swf_slice/final.def"
gds = "$grade/swf_slice/final.gds"

# MODES
# The SDCs take the grade's period and budgets from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/swf_slice_func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/swf_slice_shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }

# MEMORIES AND PARTITIONS
# Each partition's run is the grade's own.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

[[macro]]
name = "swf_port_group"
lef = "$grade/swf_port_group/abstract/swf_port_group.lef"
gds = "$grade/swf_port_group/final.gds"
lib = { slow = "$port_group_slow", typical = "$port_group_typical", fast = "$port_group_fast" }
report = "$grade/signoff/swf_port_group/report.json"

[[macro]]
name = "swf_planes"
lef = "$grade/swf_planes/abstract/swf_planes.lef"
gds = "$grade/swf_planes/final.gds"
lib = { slow = "$planes_slow", typical = "$planes_typical", fast = "$planes_fast" }
report = "$grade/signoff/swf_planes/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_en_ring = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flip-flops for scan flops after the floorplan and stitches the chains after the first global placement"

# RESET SYNCHRONIZERS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter a two-flop synchronizer in their own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode the synchronizers' flip-flops shift through their chains like every other scan flop, and the reset pins stay inactive while the chains shift"

# PORT ENABLES
[[crossing]]
scheme = "synchroniser"
from = ["g_ring*.u_ring_node.port_enable*"]
reason = "the ring's enable registers reach the core through the two-flop enable synchronizers"

# STATUS COPY HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_control.copy_request*"]
reason = "the ring's copy request of the four-phase handshake enters a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_status.copy_acknowledge*", "u_port_status.restart_count*"]
reason = "the core's acknowledge of the four-phase handshake and its running flag enter two-flop synchronizers in the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_control.ingress_hwm_clear*", "u_ring_control.egress_hwm_clear*"]
reason = "the clear masks stay still while the request is high, and the core reads them only in the capture that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_port_status.holding_fail_count*", "u_port_status.holding_ingress_hwm*", "u_port_status.holding_egress_hwm*"]
reason = "the holding register stays still while the acknowledge is high, and the ring copies it only when the synchronized acknowledge meets its request"
