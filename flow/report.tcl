source $::env(FLOW_DIR)/load.tcl
read_db [layout_output final.odb]

# The mode's own SDC is read as sign-off reads it, once to find the clocks
# and again on the extracted wires with the tree built, so that the port
# budgets count from the registers' mean clock arrival.
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef [layout_output final.spef]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set name final_$::env(MODE)_$corner
file mkdir [layout_output reports]
set report [layout_output reports/$name.rpt]
report_checks -path_delay max -group_path_count 10 -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 1 >> $report

set summary [open [layout_output reports/$name.txt] w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
foreach clock [get_clocks *] {
  puts $summary [format "latency_%s_ps %.1f" [get_full_name $clock] [mean_clock_arrival [get_full_name $clock]]]
}
close $summary
puts "report: [string trim [exec cat [layout_output reports/$name.txt]]]"
