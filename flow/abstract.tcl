source $::env(FLOW_DIR)/load.tcl
read_db [layout_output final.odb]

# The views are written from the SDC without its driving cells, which the
# timing model would otherwise count into every arc at the clock port, and
# with scan_en free, so that the top can time its chains through the
# partition in shift mode.
set view_sdc [filtered_sdc view {{^\s*set_driving_cell\b} {^\s*set_case_analysis\s+0\s+\[get_ports scan_en\]}}]
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef [layout_output final.spef]
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# TIMING VIEW OF THIS CORNER
set corner_name [string tolower $corner]
file mkdir [layout_output abstract]
write_timing_model -library_name $::cfg(level)_$corner_name -cell_name $::cfg(level) \
  [layout_output abstract/$::cfg(level)_$corner.lib]

# LEF, ONCE
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [layout_output abstract/$::cfg(level).lef]
}
