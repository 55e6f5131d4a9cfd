source $::env(FLOW_DIR)/load.tcl
read_db [layout_output start.odb]
read_timing_setup
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir [layout_output eco] [layout_output reports]

# FILL OUT
# The filler cells go, so that the new cells find free sites, and come back
# once the new nets are routed.
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# NETLIST FOR THE PLAN
# Every instance with a signal pin, its place in microns and its nets, and
# the ports, as the planning script reads them.
set dump [open [layout_output eco/database.tsv] w]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend pins "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $dump [format "inst\t%s\t%s\t%.4f\t%.4f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts $dump [join $pins \n]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL"} {
    puts $dump "port\t[$bterm getName]\t[$bterm getIoType]\t[[$bterm getNet] getName]"
  }
}
close $dump

# PLAN
set libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries --liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}_SS_nldm_*.lib*] 0]
  }
}
puts [exec python3 eco/revision_b.py [layout_output eco/database.tsv] [layout_output eco/plan.txt] \
  --registers $::env(REVB_REGISTERS) --chains [layout_output start_scan_chains.txt] \
  --chains-out [layout_output scan_chains.txt] {*}$libraries 2>@1]

# EDITS
# The plan names the database's own objects, so its lines are split on
# spaces and never read as Tcl lists, which would drop the escapes in names.
global_route -start_incremental
set touched [dict create]
set handle [open [layout_output eco/plan.txt]]
foreach line [split [string trim [read $handle]] \n] {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      lassign $fields kind name master x y
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
    }
    connect {
      lassign $fields kind name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      set net [$block findNet $net_name]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        error "eco: no pin $name/$pin or net $net_name"
      }
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched $net_name $net
    }
    default {
      error "eco: unknown plan line $line"
    }
  }
}
close $handle
global_connect

# PLACEMENT
# Only the new cells may move: every other cell is locked while they are
# legalized.
set unchanged {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The nets whose pins changed or moved are routed again, and no other.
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
global_route -end_incremental -congestion_report_file [layout_output reports/congestion_revision_b.rpt]
detailed_route -output_drc [layout_output reports/revision_b_drc.rpt] \
  -bottom_routing_layer $::cfg(routing.bottom_layer) -top_routing_layer $::cfg(routing.top_layer) -verbose 1

# COUNTS
# Cells added, removed and moved against revision A, filler cells aside.
set added 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
dict for {name info} $before {
  if {![dict exists $present $name]} {
    incr removed
  }
}
set counts [open [layout_output eco/counts.txt] w]
puts $counts "cells_added $added"
puts $counts "cells_removed $removed"
puts $counts "cells_moved $moved"
puts $counts "nets_rerouted [dict size $touched]"
close $counts
puts "eco: $added cells added, $removed removed, $moved moved, [dict size $touched] nets routed again"

# FILL
filler_placement $::cfg(finish.fillers)
global_connect
check_placement -verbose
save_stage final
write_verilog [layout_output final.v]

# PARASITICS AND TIMING
extract_routed final
read_tree_sdc
report_stage_timing revision_b
