source $::env(FLOW_DIR)/load.tcl
read_db $::env(HANDOFF_DATABASE)
set output $::env(HANDOFF_OUTPUT)
file mkdir [file dirname $output]

# A session reads either the level's own SDC, as the flow's reports do, and
# writes the values of sign-off's SDC procedures, or the standalone SDC made from
# them. Both then write the constraints as the timer holds them, which must
# be the same.
set standalone [expr {[info exists ::env(HANDOFF_STANDALONE)] && $::env(HANDOFF_STANDALONE) ne ""}]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$standalone} {
  read_spef $::env(HANDOFF_PARASITICS)
  read_sdc $::env(HANDOFF_STANDALONE)
} else {
  read_sdc $::env(SDC)
  read_spef $::env(HANDOFF_PARASITICS)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

set values [open $output.new w]

# REFERENCE PINS
# The procedures take the register whose clock arrival is nearest the mean at
# every corner of the session. The name is written as get_pins finds it.
if {!$standalone} {
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      error "sdc values: at_mean_arrival $name gave '$words', not a reference pin"
    }
    set pin [lindex $words 3]
    set pin_name [get_full_name $pin]
    set written ""
    foreach candidate [list $pin_name [regsub -all {([][])} $pin_name {\\\1}]] {
      set found [get_pins -quiet $candidate]
      if {[llength $found] == 1 && [get_full_name $found] eq $pin_name} {
        set written $candidate
        break
      }
    }
    if {$written eq ""} {
      error "sdc values: get_pins finds no single pin for $pin_name"
    }
    puts $values [join [list clock $name reference_pin $written] \t]
    foreach corner $::corners {
      set mean [expr {[llength $::corners] > 1 ? [mean_clock_arrival $name $corner] : [mean_clock_arrival $name]}]
      puts $values [join [list clock $name mean_ps $corner [format %.1f $mean]] \t]
    }
  }
}

# TIMING AS READ
foreach {side figure} {max setup min hold} {
  puts $values [join [list figure ${figure}_worst_ps [format %.1f [sta::worst_slack -$side]]] \t]
  puts $values [join [list figure ${figure}_total_negative_ps [format %.1f [sta::total_negative_slack -$side]]] \t]
}
close $values
write_sdc -digits 4 $output.written.sdc
file rename -force $output.new $output
