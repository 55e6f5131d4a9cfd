source $::env(FLOW_DIR)/load.tcl
read_db $::env(HANDOFF_DATABASE)
set output $::env(HANDOFF_OUTPUT)
file mkdir $output

# The slice's views are written as the partitions' are, with the partitions'
# own views of this corner loaded: without the driving cells, and with both
# scan enables free so that the chains' ports keep their arcs.
set view_sdc [filtered_sdc view {{^\s*set_driving_cell\b} {^\s*set_case_analysis\s+0\s+\[get_ports scan_en(_ring)?\]}}]
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_PARASITICS)
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Every partition instance must have its timing view, or the model would
# leave out every path through it.
foreach instance [get_cells *] {
  set master [[[ord::get_db_block] findInst [get_full_name $instance]] getMaster]
  if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
    error "views: [get_full_name $instance] has no timing view of [$master getName]"
  }
}

# CLOCK AT THE PARTITION PINS
# The top's tree delay to each partition's clock pin, early and late, for the
# integration notes.
set arrivals [open $::env(BUILD_DIR)/partition_clocks.tsv w]
puts $arrivals [join {corner pin early_ps late_ps} \t]
foreach instance [get_cells *] {
  if {[[[[ord::get_db_block] findInst [get_full_name $instance]] getMaster] isBlock]} {
    set pin [get_pins [get_full_name $instance]/clk]
    puts $arrivals [join [list $corner [get_full_name $pin] [format %.1f [get_property $pin arrival_min_rise]] \
      [format %.1f [get_property $pin arrival_max_rise]]] \t]
  }
}
close $arrivals

# TIMING VIEW OF THIS CORNER
write_timing_model -library_name $::cfg(level)_[string tolower $corner] -cell_name $::cfg(level) \
  $output/$::cfg(level)_$corner.lib

# LEF, ONCE
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $output/$::cfg(level).lef
}
