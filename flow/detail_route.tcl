source $::env(FLOW_DIR)/load.tcl
read_db [layout_output global_route.odb]
read_timing_setup
estimate_parasitics -global_routing
read_tree_sdc

# DETAILED ROUTE
file mkdir [layout_output reports]
detailed_route -output_drc [layout_output reports/route_drc.rpt] \
  -bottom_routing_layer $::cfg(routing.bottom_layer) -top_routing_layer $::cfg(routing.top_layer) -verbose 1

save_stage routed
