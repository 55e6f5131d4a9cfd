source $::env(SETTINGS_TCL)
set platform $::env(PLATFORM_DIR)

# A session times one corner, unless CORNERS names several for repair. The
# first corner is the one that reports and views are written for.
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} else {
  set corners SS
}
set corner [lindex $corners 0]

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach lef [expr {[info exists ::env(PARTITION_LEFS)] ? $::env(PARTITION_LEFS) : ""}] {
  read_lef $lef
}

# TIMING VIEWS BY CORNER
# The SRAM has a typical view only, which serves every corner.
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  foreach flavor {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$corner_option \
        [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${view_corner}_nldm_*.lib*] 0]
    }
  }
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeram7_64x256.lib
  foreach view [expr {[info exists ::env(PARTITION_LIBS)] ? $::env(PARTITION_LIBS) : ""}] {
    read_liberty {*}$corner_option [string map [list CORNER $view_corner] $view]
  }
}

# Options that only the router in use understands come from its hook file.
proc tree_options {} {
  return {}
}

proc router_settings {} {
}

proc hold_options {} {
  return {}
}
if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} {
  source $::env(ROUTER_HOOKS)
}

proc layout_output {name} {
  return [file join $::env(BUILD_DIR) $name]
}

proc save_stage {name} {
  write_db [layout_output $name.odb]
  write_def [layout_output $name.def]
}

# Writes a copy of the level's SDC without the lines that match a pattern and
# returns its path.
proc filtered_sdc {name patterns} {
  set source [open $::env(SDC)]
  set text [read $source]
  close $source
  set path [layout_output constraints/$name.sdc]
  file mkdir [file dirname $path]
  set output [open $path w]
  foreach line [split $text \n] {
    set keep 1
    foreach pattern $patterns {
      if {[regexp $pattern $line]} {
        set keep 0
      }
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $output
  return $path
}

# The flow times function mode with the scan enables left free, so that the
# shift paths from each scan flop to the next get hold repair too. Sign-off's
# modes then hold them by case analysis.
proc read_flow_sdc {} {
  read_sdc [filtered_sdc flow {{^\s*set_case_analysis\s+0\s+\[get_ports scan_en(_ring)?\]}}]
}

proc read_timing_setup {} {
  read_flow_sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::cfg(clock.wire_layer)]} {
    set_wire_rc -clock -layer $::cfg(clock.wire_layer)
  }
  set_routing_layers -signal $::cfg(routing.signal_layers) -clock $::cfg(routing.clock_layers)
  set_global_routing_layer_adjustment $::cfg(routing.signal_layers) $::cfg(routing.layer_adjustment)
  threshold_policy
  router_settings
}

# Once the tree is built, the SDC is read again so that the port delays count
# from the registers' mean clock arrival. The parasitics must be in place by
# then, since that mean is measured on them.
proc read_tree_sdc {} {
  set ::clock_tree_built 1
  read_flow_sdc
  set_propagated_clock [all_clocks]
}

# Extracts the routed wires with the platform's rules for the timer.
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [layout_output $name.spef]
  read_spef [layout_output $name.spef]
}

# THRESHOLDS
# SLVT cells are kept for the dispatch loop: the cells that the loop's inputs
# drive and those that drive its outputs, up to the registers. Repair may not
# take SLVT elsewhere, so the level stays within the specification's share.
proc is_register {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

# Cells driven by the input ports and cells driving the output ports that
# match the patterns, up to the registers.
proc cone_cells {inputs outputs} {
  set block [ord::get_db_block]
  set cells [dict create]
  set ::cone_registers [dict create]
  foreach {patterns forward} [list $inputs 1 $outputs 0] {
    if {[llength $patterns] == 0} {
      continue
    }
    set frontier {}
    foreach port [get_ports $patterns] {
      lappend frontier [[$block findBTerm [get_full_name $port]] getNet]
    }
    while {[llength $frontier] > 0} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] != !$forward || [dict exists $cells [$inst getName]]} {
          continue
        }
        if {[is_register [$inst getMaster]]} {
          if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            dict set ::cone_registers [$inst getName] $inst
          }
          continue
        }
        dict set cells [$inst getName] $inst
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal] == $forward && [$next getNet] ne "NULL" && [[$next getNet] getSigType] eq "SIGNAL"} {
            lappend frontier [$next getNet]
          }
        }
      }
    }
  }
  return [dict values $cells]
}

proc swap_to_slvt {cells skip_pattern} {
  set swapped 0
  foreach inst $cells {
    if {[string match $skip_pattern [$inst getName]]} {
      continue
    }
    if {[regexp {^(\w+_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavor]} {
      $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
      incr swapped
    }
  }
  return $swapped
}

# Hold buffers on the loop keep their threshold, or hold would be lost again.
proc loop_on_slvt {} {
  if {![info exists ::cfg(repair.loop_inputs)]} {
    return
  }
  set cells [cone_cells $::cfg(repair.loop_inputs) $::cfg(repair.loop_outputs)]
  set swapped [swap_to_slvt $cells hold*]
  puts "thresholds: [llength $cells] cells on the dispatch loop, $swapped of them now SLVT"

  # A grade may also take the registers that end the loop's paths to SLVT,
  # for their shorter setup and clock-to-output.
  if {[info exists ::cfg(repair.loop_registers_slvt)] && $::cfg(repair.loop_registers_slvt)} {
    set registers [dict values $::cone_registers]
    set swapped [swap_to_slvt $registers ""]
    puts "thresholds: [llength $registers] registers at the dispatch loop's ends, $swapped of them now SLVT"
  }
}

# Setup repair cannot pick SLVT, so the loop's cells are swapped back to SLVT
# after it, new buffers included.
proc repair_setup {margin} {
  loop_on_slvt
  repair_timing -setup -setup_margin $margin
  loop_on_slvt
}

# A grade may name a class of paths, by its ports, whose cells go to SLVT
# where a path still misses the settings' slack after repair on routes. Only
# the cells on those paths are swapped, so the share stays small.
proc class_paths_on_slvt {} {
  if {![info exists ::cfg(repair.slvt_path_inputs)]} {
    return
  }
  set block [ord::get_db_block]
  set ends {}
  foreach {option patterns} [list -from $::cfg(repair.slvt_path_inputs) -to $::cfg(repair.slvt_path_outputs)] {
    lappend ends {*}[find_timing_paths -path_delay max $option [get_ports $patterns] -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::cfg(repair.slvt_path_slack)]
  }
  set cells [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] == 0} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && ![is_register [$inst getMaster]]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  set swapped [swap_to_slvt [dict values $cells] hold*]
  puts "thresholds: [llength $ends] class paths under $::cfg(repair.slvt_path_slack) ps, $swapped of their cells now SLVT"
}

proc threshold_policy {} {
  if {[info exists ::cfg(repair.loop_inputs)]} {
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  }
}

# HOLD REPAIR
# The inputs named in the settings have a narrow window between setup at SS
# and hold at FF. RVT and LVT cells are about three times slower at SS than at
# FF and SLVT cells about twice, so the hold repair of the whole level leaves
# their paths alone, and these are then padded with SLVT buffers only, to
# their own smaller margin.
proc repair_hold {margin} {
  set options [list -hold_margin $margin -max_buffer_percent $::cfg(repair.hold_buffer_percent) {*}[hold_options]]
  if {![info exists ::cfg(repair.window_inputs)]} {
    repair_timing -hold {*}$options
    return
  }
  set cells [cone_cells $::cfg(repair.window_inputs) {}]
  set nets {}
  foreach port [get_ports $::cfg(repair.window_inputs)] {
    lappend nets [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  repair_timing -hold {*}$options
  foreach net $nets {
    $net setDoNotTouch 0
  }
  set swapped [swap_to_slvt $cells {}]
  puts "hold: $swapped cells behind $::cfg(repair.window_inputs) now SLVT"
  set fast [get_lib_cells {*/BUF*_ASAP7_75t_SL}]
  set slower [get_lib_cells {*/HB*_ASAP7_75t_R */HB*_ASAP7_75t_L */HB*_ASAP7_75t_SL */BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}]
  unset_dont_use $fast
  set_dont_use $slower
  repair_timing -hold -hold_margin [expr {min($margin, $::cfg(repair.window_hold_margin))}] \
    -max_buffer_percent $::cfg(repair.hold_buffer_percent)
  unset_dont_use $slower
  threshold_policy
}

# Worst slacks and the clock tree's figures, for the log and the run table.
proc report_stage_timing {stage} {
  file mkdir [layout_output reports]
  set report [layout_output reports/${stage}_timing.rpt]
  report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_skew -digits 1 >> $report
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    foreach scene_corner $::corners {
      set mean [expr {[llength $::corners] > 1 ? [mean_clock_arrival $name $scene_corner] : [mean_clock_arrival $name]}]
      puts [format "%s: clock %s mean latency at %s %.1f ps" $stage $name $scene_corner $mean]
    }
  }
  puts [format "%s: worst setup slack %.1f ps, total %.1f ps" $stage [sta::worst_slack -max] [sta::total_negative_slack -max]]
  puts [format "%s: worst hold slack %.1f ps, total %.1f ps" $stage [sta::worst_slack -min] [sta::total_negative_slack -min]]
  report_design_area
}
