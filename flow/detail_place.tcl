source $::env(FLOW_DIR)/load.tcl
read_db [layout_output global_place.odb]
read_timing_setup

# LEGAL PLACEMENT
detailed_placement
if {$::cfg(placement.repair_timing)} {
  estimate_parasitics -placement
  repair_setup 0
  detailed_placement
}
check_placement -verbose

# PLACED TIMING
estimate_parasitics -placement
file mkdir [layout_output reports]
set report [layout_output reports/placed_timing.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "placed: worst setup slack [format %.1f [sta::worst_slack -max]] ps"
report_wns
report_tns
report_design_area

save_stage placed
