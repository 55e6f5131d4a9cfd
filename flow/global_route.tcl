source $::env(FLOW_DIR)/load.tcl
read_db [layout_output placed.odb]
read_timing_setup

# GLOBAL ROUTE
# Congestion is allowed so that a band too low to route still gives its
# overflow and the map of where it sits.
file mkdir [layout_output reports]
global_route -allow_congestion -verbose \
  -congestion_report_file [layout_output reports/congestion.rpt]
write_guides [layout_output route.guide]

save_stage global_route
