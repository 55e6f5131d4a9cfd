source $::env(FLOW_DIR)/load.tcl
read_db [layout_output eco.odb]

# FILL
# Every gap in the rows gets filler cells, which carry only the rails, so no
# wire is disturbed. The taps stay where they are.
filler_placement $::cfg(finish.fillers)
global_connect
check_placement -verbose

save_stage final
write_verilog [layout_output final.v]

# PARASITICS
# One extraction serves every corner, since the platform has one set of rules.
read_timing_setup
extract_routed final
