source $::env(FLOW_DIR)/load.tcl
read_db [layout_output placed.odb]

# The views are written from the SDC without its driving cells, which the
# timing model would otherwise count into every arc at the clock port.
set source_sdc [open $::env(SDC)]
set plain_sdc [layout_output abstract/$::cfg(level)_no_driver.sdc]
file mkdir [file dirname $plain_sdc]
set output [open $plain_sdc w]
foreach line [split [read $source_sdc] \n] {
  if {![regexp {^\s*set_driving_cell\b} $line]} {
    puts $output $line
  }
}
close $source_sdc
close $output
read_sdc $plain_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# TIMING VIEW OF THIS CORNER
set corner_name [string tolower $corner]
write_timing_model -library_name $::cfg(level)_$corner_name -cell_name $::cfg(level) \
  [layout_output abstract/$::cfg(level)_$corner.lib]

# LEF, ONCE
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [layout_output abstract/$::cfg(level).lef]
}
