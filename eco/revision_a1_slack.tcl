source $::env(FLOW_DIR)/load.tcl
set stage $::env(A1_SLACK_STAGE)
read_db [layout_output $stage.odb]

# The function mode is read as the final reports read it, with the tree
# built and the port budgets counted from the mean clock arrival.
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef [layout_output $stage.spef]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ENABLE REGISTERS
proc slack {pin kind} {
  set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set pins [get_pins $::env(A1_ENABLE_PINS)]
if {[llength $pins] == 0} {
  error "slack: no pin matches $::env(A1_ENABLE_PINS)"
}
file mkdir [layout_output reports]
set name enable_slack_${stage}_$corner
set report [open [layout_output reports/$name.txt] w]
puts $report "register\tsetup_ps\thold_ps"
set setup {}
set hold {}
foreach pin $pins {
  set late [slack $pin max]
  set early [slack $pin min]
  puts $report "[get_full_name $pin]\t$late\t$early"
  if {$late ne "-"} { lappend setup $late }
  if {$early ne "-"} { lappend hold $early }
}
if {[llength $setup] == 0 || [llength $hold] == 0} {
  error "slack: the enable registers have no timed path"
}
puts $report [format "enable_setup_wns_ps %.1f" [tcl::mathfunc::min {*}$setup]]
puts $report [format "enable_hold_wns_ps %.1f" [tcl::mathfunc::min {*}$hold]]
puts $report [format "top_setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "top_hold_wns_ps %.1f" [sta::worst_slack -min]]
close $report
report_checks -to $pins -path_delay min_max -digits 1 > [layout_output reports/$name.rpt]
puts "slack: [exec tail -n 4 [layout_output reports/$name.txt]]"
