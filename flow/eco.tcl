source $::env(FLOW_DIR)/load.tcl
read_db [layout_output routed.odb]
read_timing_setup
extract_routed routed
read_tree_sdc

# SCAN ENABLE IN SHIFT MODE
# The function-mode constraints leave the scan enables untimed, but in shift
# mode each may change right at its registers' mean clock arrival. Their hold
# is timed here as the shift constraints give it, so that this round mends it
# too.
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set port $::cfg(scan.scan_enable)
  if {[info exists ::cfg(scan.clock_enables.$name)]} {
    set port $::cfg(scan.clock_enables.$name)
  }
  set_input_delay -min 0 -add_delay {*}[at_mean_arrival $name] [get_ports $port]
}
report_stage_timing routed
set block [ord::get_db_block]

# WINDOW BALANCE
# Hold buffers behind the window inputs whose removal leaves hold met are
# taken out while the ends behind them miss setup, since hold repair padded
# those narrow paths before the wires were known.
proc balance_window {} {
  if {![info exists ::cfg(repair.window_inputs)]} {
    return
  }
  set removed 0
  foreach inst [cone_cells $::cfg(repair.window_inputs) {}] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set output [sta::find_pin "[$inst getName]/Y"]
    if {[get_property $output slack_max] >= $::cfg(repair.eco_setup_margin)} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set master [$inst getMaster]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    set hold [get_property [sta::find_pin [[lindex $loads 0] getName]] slack_min]
    foreach iterm $loads {
      set hold [expr {min($hold, [get_property [sta::find_pin [$iterm getName]] slack_min])}]
    }
    if {$hold < $::cfg(repair.window_hold_margin)} {
      set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $input_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output_net
      }
      [$buffer findITerm Y] connect $output_net
    } else {
      odb::dbNet_destroy $output_net
      if {[$input_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$input_net getWire]
      }
      incr removed
    }
  }
  global_connect
  puts "eco: $removed hold buffers taken out behind $::cfg(repair.window_inputs)"
}

# ECO ROUND
# Ends that still miss on the extracted wires are repaired in place, and so
# are ends within a few picoseconds of either limit, since a session with one
# corner takes another register for the mean clock arrival and sign-off's
# hold reads a few picoseconds below the router's. Hold keeps a smaller
# margin here, since every buffer now costs wires that are routed again. Cells
# that repair leaves alone are locked while the new and resized ones are
# legalized, and the nets of every changed cell are routed again.
if {[sta::worst_slack -max] < $::cfg(repair.eco_setup_margin) || [sta::worst_slack -min] < $::cfg(repair.eco_hold_margin)} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  balance_window
  repair_setup $::cfg(repair.eco_setup_margin)
  class_paths_on_slvt
  repair_hold $::cfg(repair.eco_hold_margin)

  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file [layout_output reports/congestion_eco.rpt]
  detailed_route -output_drc [layout_output reports/eco_drc.rpt] \
    -bottom_routing_layer $::cfg(routing.bottom_layer) -top_routing_layer $::cfg(routing.top_layer) -verbose 1
  extract_routed eco
  report_stage_timing eco
}

save_stage eco
