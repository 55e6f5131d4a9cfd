source $::env(FLOW_DIR)/load.tcl
read_def [layout_output eco/spliced.def]

# The spliced DEF already holds revision A's fill and every net but the
# changed ones, so it is saved as it is.
save_stage final
write_verilog [layout_output final.v]

# PARASITICS
read_timing_setup
extract_routed final
