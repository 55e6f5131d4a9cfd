set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out
set summary [open $out/summary.tsv w]

proc figure {name args} {
  puts $::summary [join [list $name {*}$args] \t]
  flush $::summary
  puts "FLAT $name [join $args { }]"
}

# LIBRARIES OF THE CORNER
# The SRAM has a typical view only, which serves both corners.
foreach flavor {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# EVERY LEVEL'S NETLIST
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
figure instances [llength [get_cells -hierarchical *]]

# PARASITICS
# The top's file names its own nets, and each partition's file is read under
# the instance that it describes.
foreach entry $::env(FLAT_PARASITICS) {
  lassign [split $entry =] instance spef
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
# The netlist writer renames a net whose name reads as a port bit, such as
# scan_out[0] inside a partition, while the SPEF keeps the old name. Drivers of
# such nets are counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "the parasitic annotation report cannot be read: [string range $annotation 0 200]"
}
set missing {}
set renamed {}
set floating {}
set listed [lmap line [regexp -all -inline -line {^\s+\S+$} $annotation] {string trim $line}]
if {[llength $listed] != $unannotated + $partial} {
  error "the parasitic annotation report lists [llength $listed] drivers, not [expr {$unannotated + $partial}]"
}
# Each listed driver is looked up on its own, so a listing past 20,000, as
# when a level's parasitics are missing, counts as missing whole. The spare
# gates alone leave 3,510 outputs open in the slice.
if {[llength $listed] > 20000} {
  set missing $listed
} else {
  foreach name $listed {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      # An output pin that drives no net, or a net without loads, has nothing
      # to annotate.
      set driven [get_nets -quiet -of_objects $pin]
      if {$driven eq "" || ([llength [get_pins -quiet -of_objects $driven]] == 1
                            && [get_ports -quiet -of_objects $driven] eq "")} {
        lappend floating $name
        continue
      }
      set net [get_full_name $driven]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net $name
    } else {
      error "the parasitic annotation report names $name, which is neither pin nor port"
    }
    if {[regexp {(^|/)net_\w+_\d+_$} $net]} {
      lappend renamed $net
    } else {
      lappend missing $name
    }
  }
}
figure unannotated_drivers [llength $missing] {*}[lrange $missing 0 4]
figure renamed_unannotated_nets [llength $renamed] {*}[lrange $renamed 0 4]
figure floating_drivers [llength $floating] {*}[lrange $floating 0 4]

# CONSTRAINTS OF THE MODE
# The SDC places its port budgets at the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The SRAM's typical-only view is derated by 10%, as sign-off does.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells fakeram7_64x256]

# WHOLE DESIGN
proc worst {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

proc total_negative {side} {
  with_output_to_variable text {report_tns -$side -digits 3}
  if {![regexp {(-?[0-9.]+(e[-+]?\d+)?)\s*$} [string trim $text] -> value]} {
    error "report_tns cannot be read: $text"
  }
  return $value
}

foreach {side name} {max setup min hold} {
  set found [worst $side]
  if {$found eq ""} {
    error "no constrained path was found for $name"
  }
  figure ${name}_worst_ps {*}$found
  figure ${name}_total_negative_ps [total_negative $side]
}

# DISPATCH LOOP
# The forward half starts at the port groups' attempt registers and ends at the
# planes' route state and last-stage registers; the backward half returns from
# the planes' registers to the attempt registers.
proc register_pins {kind pattern} {
  set found {}
  foreach pin [all_registers -edge_triggered -$kind] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}
set attempt_clock [register_pins clock_pins {u_port_group_*/*u_dispatcher.attempt*/CLK}]
set attempt_data [register_pins data_pins {u_port_group_*/*u_dispatcher.attempt*/D}]
set plane_clock [register_pins clock_pins {u_planes/*/CLK}]
set plane_data [register_pins data_pins {u_planes/*/D}]
figure attempt_registers [llength $attempt_clock]
figure plane_registers [llength $plane_clock]
if {[llength $attempt_data] == 0 || [llength $plane_data] == 0} {
  error "the dispatch loop's registers were not found"
}

foreach {half from to} [list forward $attempt_clock $plane_data backward $plane_clock $attempt_data] {
  foreach {side name} {max setup min hold} {
    set found [worst $side -from $from -to $to]
    if {$found eq ""} {
      error "no $half path of the dispatch loop was found for $name"
    }
    figure loop_${half}_${name}_ps {*}$found
  }
  report_checks -path_delay max -from $from -to $to -format full_clock -digits 1 -fields {fanout input_pin} \
    > $out/loop_$half.rpt
}

# PAYLOAD THROUGH THE PLANES
# The top's payload registers launch and capture the paths through the planes'
# payload pins. The twenty worst setup paths are listed with the clock arrival
# at the launching register (late) and at the capturing one (early).
set payload_pins [get_pins -quiet {u_planes/dispatch_valid* u_planes/dispatch_data*}]
if {[llength $payload_pins] == 0} {
  error "the planes' payload pins were not found"
}
foreach {side name} {max setup min hold} {
  set found [worst $side -through $payload_pins]
  if {$found eq ""} {
    error "no payload path through the planes was found for $name"
  }
  figure payload_${name}_ps {*}$found
}
proc clock_pin {pin} {
  return [get_pins [get_full_name [get_property $pin instance]]/CLK]
}
set listing [open $out/payload_paths.tsv w]
puts $listing "startpoint\tendpoint\tslack_ps\tlaunch_clock_ps\tcapture_clock_ps"
foreach end [find_timing_paths -path_delay max -through $payload_pins -group_path_count 20 -endpoint_path_count 1 \
               -sort_by_slack] {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  puts $listing [join [list [get_full_name $start] [get_full_name $finish] [get_property $end slack] \
    [get_property [clock_pin $start] arrival_max_rise] [get_property [clock_pin $finish] arrival_min_rise]] \t]
}
close $listing
report_checks -path_delay max -through $payload_pins -format full_clock -digits 1 -fields {fanout input_pin} \
  > $out/payload.rpt

# PRIORITY REGISTERS
# Revision B adds one register a plane, which every element of its plane
# reads. Revision A has none, and reports a count of 0.
set priority_clock [register_pins clock_pins {u_planes/*priority_lower*/CLK}]
figure priority_registers [llength $priority_clock]
if {[llength $priority_clock]} {
  foreach {side name} {max setup min hold} {
    set found [worst $side -from $priority_clock]
    if {$found eq ""} {
      error "no path from the priority registers was found for $name"
    }
    figure priority_${name}_ps {*}$found
  }
  report_checks -path_delay max -from $priority_clock -format full_clock -digits 1 -fields {fanout input_pin} \
    > $out/priority.rpt
}

# CLOCK ARRIVAL AT THE PORT REGISTERS
# Registers that the slice's cell ports reach, or that drive them, with the
# early and late arrival of the rising clock edge at each.
set port_cells {}
foreach pin [get_fanout -from [get_ports {ingress_valid* ingress_first* ingress_data* egress_ready*}] -endpoints_only -flat] {
  dict set port_cells [get_full_name [get_property $pin instance]] 1
}
foreach pin [get_fanin -to [get_ports {ingress_ready* egress_valid* egress_first* egress_data*}] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_cells [get_full_name [get_property $pin instance]] 1
  }
}
set arrivals [open $out/port_clocks.tsv w]
puts $arrivals "pin\tearly_ps\tlate_ps"
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $port_cells [get_full_name [get_property $pin instance]]]} {
    continue
  }
  puts $arrivals "[get_full_name $pin]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
  incr count
}
close $arrivals
figure port_registers $count
figure complete yes
close $summary
