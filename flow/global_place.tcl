source $::env(FLOW_DIR)/load.tcl
read_db [layout_output scan.odb]
read_timing_setup

# BAND REGIONS
if {[info exists ::cfg(regions.last_stage)] && ($::cfg(regions.last_stage) || $::cfg(regions.planes) || $::cfg(regions.strap_keepout) > 0)} {
  source $::env(FLOW_DIR)/planes_regions.tcl
}

# FIRST PLACEMENT
set options [list -density $::cfg(placement.density) -timing_driven]
if {$::cfg(placement.routability)} {
  lappend options -routability_driven
}
global_placement {*}$options
if {[info exists ::cfg(payload.registers)]} {
  source $::env(FLOW_DIR)/payload_place.tcl
}

# SPARE CELLS
file mkdir [layout_output reports]
source $::env(FLOW_DIR)/spares.tcl

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# PORT BUFFERS
# Every switching port gets a buffer of its own, once the scan ports are wired.
buffer_ports -buffer_cell $::cfg(placement.port_buffer)

# PLACEMENT WITH THE CHAINS
global_placement -incremental {*}$options
if {[info exists ::cfg(payload.registers)]} {
  payload_release
}
estimate_parasitics -placement
repair_design

save_stage global_place
