source $::env(FLOW_DIR)/load.tcl
set name $::env(A1_CHECK_NAME)
read_def [layout_output $name.def]
file mkdir [layout_output reports]

# The whole layout is checked, so that the counts of the start layout and of
# revision A1 can be set side by side.
set antennas [check_antennas -report_file [layout_output reports/a1_antennas_$name.rpt]]
set faults [check_wiring]
drt::check_drc -output_file [layout_output reports/a1_drc_$name.rpt]
set violations 0
set report [open [layout_output reports/a1_drc_$name.rpt]]
foreach line [split [read $report] \n] {
  if {[regexp {^\s*violation type:} $line]} {
    incr violations
  }
}
close $report

set summary [open [layout_output reports/a1_checks_$name.txt] w]
puts $summary "antenna_violations $antennas"
puts $summary "wiring_faults $faults"
puts $summary "drc_violations $violations"
close $summary
puts "checks $name: $antennas antenna violations, $faults wiring faults, $violations rule violations"
