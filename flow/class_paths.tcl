source $::env(FLOW_DIR)/load.tcl
set stage $::env(CLASS_STAGE)
read_db [layout_output $stage.odb]

# A placed stage is timed on estimated wires with ideal clocks, a routed one
# on its extraction with the tree built, as the flow's own reports are.
if {[file exists [layout_output $stage.spef]]} {
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef [layout_output $stage.spef]
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  read_timing_setup
  estimate_parasitics -placement
}

# PATH CLASSES
# Each class is a list of path sets, each of -from, -to and -through objects.
set srams [get_cells -quiet -filter "ref_name == fakeram7_64x256" *]
proc ports {patterns} {
  return [get_ports -quiet $patterns]
}
proc pins {args} {
  return [get_pins -quiet $args]
}
switch $::env(LEVEL) {
  swf_port_group {
    set classes [list \
      loop_forward [list [list {} [ports {dispatch_active* dispatch_dest*}]]] \
      loop_backward [list [list [ports dispatch_result*] {}]] \
      sram_read [list [list $srams {}]] \
      sram_write [list [list {} $srams]] \
      ingress [list [list [ports {ingress_valid* ingress_first* ingress_data*}] {}] [list {} [ports ingress_ready*]]] \
      egress [list [list [ports egress_ready*] {}] [list {} [ports {egress_valid* egress_first* egress_data*}]]] \
      control [list [list [ports {rst_n slot_start port_enable*}] {}] [list {} [ports {status_* deliver_free*}]]] \
      payload [list [list {} [ports {dispatch_valid* dispatch_data*}]] [list [ports {deliver_valid* deliver_data*}] {}]] \
      all [list [list {} {}]]]
  }
  swf_planes {
    set classes [list \
      loop_forward [list [list [ports {dispatch_active* dispatch_dest*}] {}]] \
      loop_backward [list [list {} [ports dispatch_result*]]] \
      payload [list [list [ports {dispatch_valid* dispatch_data*}] {}] [list {} [ports {deliver_valid* deliver_data*}]]] \
      control [list [list [ports {rst_n slot_start plane_setup* deliver_free*}] {}]] \
      all [list [list {} {}]]]
  }
  swf_slice {
    set classes [list \
      ingress [list [list [ports {ingress_valid* ingress_first* ingress_data*}] {}] [list {} [ports ingress_ready*]]] \
      egress [list [list [ports egress_ready*] {}] [list {} [ports {egress_valid* egress_first* egress_data*}]]] \
      loop_forward [list [list {} {} [pins u_planes/dispatch_active* u_planes/dispatch_dest*]]] \
      loop_backward [list [list {} {} [pins u_planes/dispatch_result*]]] \
      payload_planes [list [list {} {} [pins u_planes/dispatch_valid* u_planes/dispatch_data*]]] \
      payload_port_groups [list [list {} {} [pins u_port_group_*/deliver_valid* u_port_group_*/deliver_data*]]] \
      ring [list [list [ports {ring_in_* ring_rst_n}] {}] [list {} [ports ring_out_*]]] \
      all [list [list {} {}]]]
  }
}

# WORST PATHS BY CLASS
set worst_paths {}
proc class_ends {sets delay} {
  set ends {}
  foreach set $sets {
    lassign $set from to through
    set options [list -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $from]} {
      lappend options -from $from
    }
    if {[llength $to]} {
      lappend options -to $to
    }
    if {[llength $through]} {
      lappend options -through $through
    }
    lappend ends {*}[find_timing_paths {*}$options]
  }
  return $ends
}

file mkdir [layout_output reports]
set summary [open [layout_output reports/classes_${stage}_$corner.tsv] w]
puts $summary "class\tendpoints\tsetup_wns_ps\tsetup_tns_ps\tviolating\thold_wns_ps"
set ten_worst [open [layout_output reports/classes_${stage}_${corner}_worst.tsv] w]
puts $ten_worst "class\tslack_ps\tstartpoint\tendpoint"
foreach {name sets} $classes {
  set class_paths {}
  set worst {}
  set total 0.0
  set violating 0
  set count 0
  set worst_end {}
  foreach end [class_ends $sets max] {
    set slack [get_property $end slack]
    incr count
    lappend class_paths [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
      set worst_end $end
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr violating
    }
  }
  foreach path [lrange [lsort -real -index 0 $class_paths] 0 9] {
    puts $ten_worst [format "%s\t%.1f\t%s\t%s" $name {*}$path]
  }
  set hold {}
  foreach end [class_ends $sets min] {
    set slack [get_property $end slack]
    if {$hold eq {} || $slack < $hold} {
      set hold $slack
    }
  }
  puts $summary [format "%s\t%d\t%s\t%.1f\t%d\t%s" $name $count \
    [expr {$worst eq {} ? "-" : [format %.1f $worst]}] $total $violating [expr {$hold eq {} ? "-" : [format %.1f $hold]}]]
  if {$worst_end ne {}} {
    lappend worst_paths $name [get_property $worst_end startpoint] [get_property $worst_end endpoint]
  }
}

close $ten_worst

# WORST PORT PATHS
# The ten worst setup paths that start at an input or end at an output,
# clocks aside, each with its start, end and slack.
set port_ends [class_ends [list [list [all_inputs -no_clocks] {}] [list {} [all_outputs]]] max]
set port_paths {}
foreach end $port_ends {
  lappend port_paths [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}
set port_table [open [layout_output reports/ports_${stage}_$corner.tsv] w]
puts $port_table "slack_ps\tstartpoint\tendpoint"
foreach path [lrange [lsort -real -index 0 $port_paths] 0 9] {
  puts $port_table [format "%.1f\t%s\t%s" {*}$path]
}
close $port_table

# THRESHOLD SHARE
set flavors [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor] &&
      ![string match TAPCELL* [[$inst getMaster] getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    dict incr flavors $flavor
  }
}
set cells [expr {[dict get $flavors R] + [dict get $flavors L] + [dict get $flavors SL]}]
puts $summary [format "cells\t%d\tSLVT\t%d\t%.1f%%" $cells [dict get $flavors SL] [expr {100.0 * [dict get $flavors SL] / max(1, $cells)}]]
close $summary

set paths [layout_output reports/classes_${stage}_$corner.rpt]
file delete $paths
foreach {name from to} $worst_paths {
  set heading [open $paths a]
  puts $heading "CLASS $name"
  close $heading
  report_checks -path_delay max -from $from -to $to -fields {slew cap fanout} -digits 1 >> $paths
}
puts [exec cat [layout_output reports/classes_${stage}_$corner.tsv]]
