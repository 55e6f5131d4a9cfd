name = "swf_slice_revb"
include = ["signoff/swf_slice.limits.toml", "signoff/swf_slice_power.toml"]
design = "$revb/designs/swf_slice.json"

# PARTITION VIEWS
# The port groups are revision A's. The planes are revision B's ECO.
[vars]
revb = "build/revb"
port_group_slow = "build/swf_port_group/abstract/swf_port_group_SS.lib"
port_group_typical = "build/swf_port_group/abstract/swf_port_group_TT.lib"
port_group_fast = "build/swf_port_group/abstract/swf_port_group_FF.lib"
planes = "$revb/swf_planes"

# The top's layout is revision A's. Only its GDS is streamed again, with the
# revision-B planes inside.
[files]
synth = "build/synth/swf_slice/swf_slice.v"
def = "build/swf_slice/final.def"
gds = "$revb/swf_slice/final.gds"

# REVISION A AS ROUTED
# The top is compared with its database before fill, so that its cells,
# wires, pins and outline, and the port groups' places in it, are shown to
# be those of revision A.
[frozen]
start = "build/swf_slice/eco.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/swf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swf_slice_shift.sdc"]

# MEMORIES AND PARTITIONS
# Each partition's own run is named. The port groups' is revision A's, on the
# same GDS and RTL, and the planes' is revision B's.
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
lef = "$planes/abstract/swf_planes.lef"
gds = "$planes/final.gds"
lib = { slow = "$planes/abstract/swf_planes_SS.lib", typical = "$planes/abstract/swf_planes_TT.lib", fast = "$planes/abstract/swf_planes_FF.lib" }
report = "build/signoff_revb/swf_planes/report.json"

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

# ECO SIZE
# The specification's limit for the change: cells added or moved.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
