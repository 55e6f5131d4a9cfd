source $::env(FLOW_DIR)/load.tcl
read_db [layout_output $::env(ROUTE_FROM).odb]
read_timing_setup
set tree_built [expr {$::env(ROUTE_FROM) ne "placed"}]

# GLOBAL ROUTE
# Congestion is allowed so that a layout too crowded to route still gives its
# overflow and the map of where it sits.
file mkdir [layout_output reports]
global_route -allow_congestion -verbose \
  -congestion_report_file [layout_output reports/congestion.rpt]

# REPAIR ON THE ROUTES
# Behind the tree, timing is repaired on the global routes, and the routes of
# the nets that repair touched are updated.
if {$tree_built} {
  estimate_parasitics -global_routing
  read_tree_sdc
  report_stage_timing global_route_before_repair

  global_route -start_incremental
  repair_design
  repair_setup $::cfg(repair.setup_margin)
  class_paths_on_slvt
  repair_hold $::cfg(repair.hold_margin)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file [layout_output reports/congestion.rpt]

  estimate_parasitics -global_routing
  report_stage_timing global_route
}
write_guides [layout_output route.guide]

save_stage global_route
