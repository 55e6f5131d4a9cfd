name = "swf_slice_a1"
include = ["signoff/swf_slice.limits.toml", "signoff/swf_slice_power.toml"]
design = "$a1/designs/swf_slice.json"

# PARTITION VIEWS
# Both partitions are revision A's.
[vars]
a1 = "build/a1"
port_group_slow = "build/swf_port_group/abstract/swf_port_group_SS.lib"
port_group_typical = "build/swf_port_group/abstract/swf_port_group_TT.lib"
port_group_fast = "build/swf_port_group/abstract/swf_port_group_FF.lib"
planes_slow = "build/swf_planes/abstract/swf_planes_SS.lib"
planes_typical = "build/swf_planes/abstract/swf_planes_TT.lib"
planes_fast = "build/swf_planes/abstract/swf_planes_FF.lib"

# The final netlist is proved against the patched RTL's synthesis.
[files]
synth = "$a1/synth/swf_slice/swf_slice.v"
def = "$a1/swf_slice/final.def"
gds = "$a1/swf_slice/final.gds"

# REVISION A AS SHIPPED
# A1 changes only the lower masks of revision A's final top.
[frozen]
start = "build/swf_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "revision A1 is a metal-only stepping: spare cells of revision A's final top are wired into each ring node's enable reset on M1 to M4 and their vias, so every cell, the fill, the clock tree, the pins and the outline stay as shipped and M5 to M9 with their vias are unchanged"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/swf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swf_slice_shift.sdc"]

# MEMORIES AND PARTITIONS
# Each partition's own run is revision A's, on the same GDS and RTL.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

[[macro]]
name = "swf_port_group"
lef = "build/swf_port_group/abstract/swf_port_group.lef"
gds = "build/swf_port_group/final.gds"
lib = { slow = "$port_group_slow", typical = "$port_group_typical", fast = "$port_group_fast" }
report = "build/signoff/swf_port_group/report.json"

[[macro]]
name = "swf_planes"
lef = "build/swf_planes/abstract/swf_planes.lef"
gds = "build/swf_planes/final.gds"
lib = { slow = "$planes_slow", typical = "$planes_typical", fast = "$planes_fast" }
report = "build/signoff/swf_planes/report.json"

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
