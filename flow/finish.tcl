source $::env(FLOW_DIR)/load.tcl
read_db [layout_output eco.odb]

# FILL
# Every gap in the rows gets filler cells, which carry only the rails, so no
# wire is disturbed. The taps stay where they are. Hard placement blockages
# served only the placement of logic and go first, since a row left open
# under one breaks its n-well off from the taps.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement $::cfg(finish.fillers)
global_connect
check_placement -verbose

save_stage final
write_verilog [layout_output final.v]

# PARASITICS
# One extraction serves every corner, since the platform has one set of rules.
read_timing_setup
extract_routed final
