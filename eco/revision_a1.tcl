source $::env(FLOW_DIR)/load.tcl
read_db [layout_output start.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir [layout_output eco] [layout_output reports]

# START CELLS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# NETLIST FOR THE PLAN
# Every instance with a signal pin, its centre in microns and its nets, and
# every signal net with the layers of its wiring, as the planning script
# reads them.
proc via_layers {via} {
  if {![info exists ::via_layers($via)]} {
    set names {}
    foreach box [$via getBoxes] {
      lappend names [[$box getTechLayer] getName]
    }
    set ::via_layers($via) [lsort -unique $names]
  }
  return $::via_layers($via)
}

set dump [open [layout_output eco/database.tsv] w]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$net eq "NULL"} {
      lappend pins "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t-\t$direction"
    } elseif {[$net getSigType] in {SIGNAL CLOCK}} {
      lappend pins "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]\t$direction"
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set box [$inst getBBox]
  puts $dump [format "inst\t%s\t%s\t%.4f\t%.4f\t%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}] \
    [$inst getPlacementStatus]]
  puts $dump [join $pins \n]
}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set layers [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach name [via_layers $via] {
          dict set layers $name 1
        }
      } else {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  set names [lsort [dict keys $layers]]
  puts $dump "net\t[$net getName]\t[$net getSigType]\t[expr {[llength $names] ? [join $names ,] : "-"}]"
}
close $dump

# PLAN
exec python3 eco/revision_a1.py [layout_output eco/database.tsv] --plan [layout_output eco/plan.txt] \
  --spares-used [layout_output eco/spares_used.tsv] --nets-changed [layout_output eco/nets_changed.tsv] \
  --top-layer $::env(A1_TOP_LAYER) \
  >@ stdout 2>@ stderr

# EDITS
# The plan names the database's own objects, so its lines are split on
# spaces and never read as Tcl lists, which would drop the escapes in names.
# Spare cells and their ties are dont_touch, which is lifted for the change
# and set again.
set touched [dict create]
set new_pins {}
set joined [dict create]
set handle [open [layout_output eco/plan.txt]]
foreach line [split [string trim [read $handle]] \n] {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    net {
      if {[$block findNet [lindex $fields 1]] ne "NULL"} {
        error "eco: net [lindex $fields 1] exists already"
      }
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields kind name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || $net eq "NULL"} {
        error "eco: no pin $name/$pin or net $net_name"
      }
      set iterm [$inst findITerm $pin]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach other [list [$iterm getNet] $net] {
        if {$other ne "NULL"} {
          dict set touched [$other getName] [list $other [$other isDoNotTouch]]
          $other setDoNotTouch 0
        }
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      } else {
        lappend new_pins "$name $pin"
      }
      $iterm connect $net
      dict lappend joined $net_name "$name $pin"
      $inst setDoNotTouch $kept
    }
    default {
      error "eco: unknown plan line $line"
    }
  }
}
close $handle
dict for {name entry} $touched {
  lassign $entry net kept
  $net setDoNotTouch $kept
}

# NETS TO ROUTE
# A net that the plan routes anew loses its wiring here, and the routing
# session lays it again while it holds every other net. A reset net keeps its
# wiring, and the session adds a branch to each pin that it gains. The spare
# outputs that had no net are listed for that session too.
set modes [dict create]
set handle [open [layout_output eco/nets_changed.tsv]]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name status mode
  dict set modes $name $mode
}
close $handle
if {[lsort [dict keys $modes]] ne [lsort [dict keys $touched]]} {
  error "eco: the nets of the edits differ from the plan's"
}
set handle [open [layout_output eco/route_nets.txt] w]
foreach name [lsort [dict keys $modes]] {
  set net [$block findNet $name]
  if {[dict get $modes $name] eq "branch"} {
    foreach pin [dict get $joined $name] {
      puts $handle "branch $name $pin"
    }
  } else {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $handle "route $name"
  }
}
close $handle
set handle [open [layout_output eco/new_pins.txt] w]
puts $handle [join $new_pins \n]
close $handle

# CELLS
# No cell may be added, resized, moved or removed by a metal-only change.
set differences 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr differences
  }
}
if {$differences || [llength [$block getInsts]] != [dict size $before]} {
  error "eco: $differences cells differ from the start layout"
}
puts "eco: [dict size $touched] nets changed, no cell added, moved or removed"
write_def [layout_output eco/patched.def]
