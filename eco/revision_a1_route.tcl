source $::env(FLOW_DIR)/load.tcl
read_def $::env(A1_ROUTE_DEF)
set block [ord::get_db_block]
file mkdir [layout_output eco] [layout_output reports]

# The segments of a net's wiring, each a layer and two points, from the
# paths of its wire. Patches are left out, since they join nothing.
proc wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set last ""
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 {
        set last ""
      }
      4 - 5 {
        set layer [$decoder getLayer]
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && [lindex $last 0] eq $layer && [lrange $last 1 2] ne $point} {
          lappend segments [list $layer {*}[lrange $last 1 2] {*}$point]
        }
        set last [list $layer {*}$point]
      }
      6 - 7 {
        if {$last ne ""} {
          set last [list [$decoder getLayer] {*}[lrange $last 1 2]]
        }
      }
    }
  }
  return $segments
}

# CHANGED NETS
# A net to route loses its wiring and is laid anew. A reset net that gains a
# pin keeps its wiring and is held with the rest, and the pin moves to a
# branch net of its own, whose other end is the wire segment of the reset net
# nearest the pin. That segment becomes the branch's pin here, and after the
# splice the branch's wiring joins the reset net's own at it. The segment is
# taken below the top layer of the change, since the router may reach a pin
# from the layer above it.
set top_layer $::env(A1_TOP_LAYER)
set top_level [string range $top_layer 1 end]
set bottom_level [string range $::cfg(routing.bottom_layer) 1 end]
set changed [dict create]
set unmatched [dict create]
set branches {}
set parent [dict create]
set junctions [dict create]
# A branch whose wire met a held net beside its junction in an earlier run
# takes the next nearest segment.
set skipped {}
if {[info exists ::env(A1_JUNCTION_SKIP)] && [file exists $::env(A1_JUNCTION_SKIP)]} {
  set skip_handle [open $::env(A1_JUNCTION_SKIP)]
  set skipped [split [string trim [read $skip_handle]] \n]
  close $skip_handle
}
set handle [open $::env(A1_ROUTE_NETS)]
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line " "] mode name pin_inst pin_name
  set net [$block findNet $name]
  if {$net eq "NULL" || $mode ni {route branch}} {
    error "held route: no net $name in $::env(A1_ROUTE_DEF), or an unknown mode: $line"
  }
  if {$mode eq "route"} {
    dict set changed $name $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }

  set iterm [[$block findInst $pin_inst] findITerm $pin_name]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates {}
  foreach segment [wire_segments [$net getWire]] {
    lassign $segment layer x0 y0 x1 y1
    if {![regexp {^M(\d+)$} [$layer getName] -> level]} {
      continue
    }
    set half [expr {[$layer getWidth] / 2}]
    set rect [list [$layer getName] [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
      [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
    if {$level < $bottom_level || $level >= $top_level || [dict exists $junctions $name $rect]} {
      continue
    }
    lassign [lrange $rect 1 end] rx0 ry0 rx1 ry1
    set gap [expr {max(0, $rx0 - $px, $px - $rx1) + max(0, $ry0 - $py, $py - $ry1)}]
    lappend candidates [list $gap $rect]
  }
  set candidates [lsort -real -index 0 $candidates]
  set best [lindex $candidates [expr {"a1_branch_$pin_inst" in $skipped && [llength $candidates] > 1 ? 1 : 0}]]
  if {$best eq ""} {
    error "held route: $name has no wire segment from $::cfg(routing.bottom_layer) to below $top_layer for $pin_inst/$pin_name"
  }
  set rect [lindex $best 1]
  dict set junctions $name $rect 1
  dict set unmatched $name $rect 1
  set branch [odb::dbNet_create $block a1_branch_$pin_inst]
  $iterm disconnect
  $iterm connect $branch
  set bterm [odb::dbBTerm_create $branch a1_branch_$pin_inst]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer [lindex $rect 0]] {*}[lrange $rect 1 end]
  $bpin setPlacementStatus FIRM
  dict set changed [$branch getName] $branch
  dict set parent [$branch getName] $name
  lappend branches [list $name [$branch getName] $pin_inst $pin_name {*}$rect]
}
close $handle

# HELD NETS
# Every other net becomes special and keeps its shapes as special wires, so
# that the router sees them as fixed metal of their own nets and can neither
# route them again nor move them out of the way.
proc within_top {layer} {
  regexp {^([MV])(\d+)$} [$layer getName] -> kind level
  return [expr {[info exists level] && ($kind eq "M" ? $level <= $::top_level : $level < $::top_level)}]
}

set held 0
set held_shapes 0
set releasable [dict create]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  set low [expr {[$net getSigType] eq "SIGNAL"}]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          set low [expr {$low && [within_top $layer]}]
        }
      } else {
        set low [expr {$low && [within_top [$shape getTechLayer]]}]
        set rect [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[dict exists $junctions [$net getName] $rect]} {
          dict unset unmatched [$net getName] $rect
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] {*}[lrange $rect 1 end] NONE
        }
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  if {$low && ![dict exists $junctions [$net getName]]} {
    dict set releasable [$net getName] $net
  }
  incr held
}
dict for {name rects} $unmatched {
  if {[dict size $rects]} {
    error "held route: the junction segments [dict keys $rects] of $name are not among its shapes"
  }
}
puts "held route: $held nets held with $held_shapes shapes, [dict size $changed] nets to route,\
  [llength $branches] of them branches of reset nets"

# ROUTING
# The changed nets are kept to the layers of the change, so the masks above
# it stay those of the start layout. The router's own top layer is the hard
# limit, since a net's layers are kept only as far as it can. An antenna
# fault is cured by a bridge to another layer, since no diode may be added.
set_routing_layers -signal $::cfg(routing.bottom_layer)-$top_layer -clock $::cfg(routing.bottom_layer)-$top_layer

# A spare's output was never reached before, and the held wires can shut it
# in, which stops the router. The held signal nets wired within the layers
# of the change that touch such a pin on the lowest layers are then routed
# anew as well, once.
proc release_blockers {} {
  set blockers {}
  set handle [open $::env(A1_NEW_PINS)]
  foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line " "] name pin
    set box [[[[ord::get_db_block] findInst $name] findITerm $pin] getBBox]
    set margin 100
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    dict for {net_name net} $::releasable {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          set layer [expr {[$sbox isVia] ? [[$sbox getTechVia] getBottomLayer] : [$sbox getTechLayer]}]
          if {[$layer getName] in {M1 M2} && [$sbox xMin] < $x1 && [$sbox xMax] > $x0 &&
              [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
            lappend blockers $net
            break
          }
        }
      }
    }
  }
  close $handle
  return [release $blockers]
}

proc release {nets} {
  foreach net [lsort -unique $nets] {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    dict unset ::releasable [$net getName]
    dict set ::changed [$net getName] $net
    lappend ::released [$net getName]
  }
  return [llength [lsort -unique $nets]]
}

proc route_changed {} {
  foreach net [dict values $::changed] {
    set_net_routing -layers $::cfg(routing.bottom_layer)-$::top_layer [get_nets [$net getName]]
  }
  global_route -congestion_report_file [layout_output reports/a1_congestion.rpt]
  detailed_route -output_drc [layout_output reports/a1_route_drc.rpt] -no_timing -bridge_antennas \
    -bottom_routing_layer $::cfg(routing.bottom_layer) -top_routing_layer $::top_layer -verbose 1
}

set released {}
if {[catch route_changed message]} {
  set count [release_blockers]
  puts "held route: routing stopped ($message), $count held nets at the new pins are routed anew"
  if {$count == 0} {
    error "held route: routing stopped ($message) and no held net could be released"
  }
  route_changed
}

# The routed DEF and the list of what the splice takes from it.
proc write_routed {} {
  write_def [layout_output eco/routed_scratch.def]
  set handle [open [layout_output eco/routed_nets.txt] w]
  foreach name [lsort [dict keys $::changed]] {
    if {![dict exists $::parent $name]} {
      puts $handle "route $name"
    }
  }
  foreach branch $::branches {
    puts $handle "branch [join $branch " "]"
  }
  close $handle
}
write_routed

# CHECKS
# Violations are counted on the changed nets alone, since the held metal
# keeps those of the start layout. A branch's pin is a segment of its reset
# net, so the two touch where the reset net's vias land on that segment,
# which is no fault. The branches' antennas are checked on the whole nets
# once they are spliced.
# Returns the number of faults on the changed nets, and the held nets within
# the layers of the change that take part in them.
set faulty_branches {}
proc route_faults {} {
  set ::faulty_branches {}
  set violations 0
  set partners {}
  set report [open [layout_output reports/a1_route_drc.rpt]]
  foreach line [split [read $report] \n] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    set families {}
    set ours 0
    set others {}
    set branches_here {}
    foreach source [regexp -all -inline {net:\S+} $line] {
      set name [string range $source 4 end]
      if {[dict exists $::changed $name]} {
        set ours 1
      } elseif {[dict exists $::releasable $name]} {
        lappend others [dict get $::releasable $name]
      }
      if {[dict exists $::parent $name]} {
        lappend branches_here $name
      }
      lappend families [expr {[dict exists $::parent $name] ? [dict get $::parent $name] : $name}]
    }
    if {$ours && !([llength $families] > 1 && [llength [lsort -unique $families]] == 1 && ![regexp {inst:} $line])} {
      incr violations
      lappend partners {*}$others
      lappend ::faulty_branches {*}$branches_here
    }
  }
  close $report
  return [list $violations $partners]
}

# A held net that a new wire cannot clear is routed anew with the changed
# nets, once, where its own wiring lies within the layers of the change.
lassign [route_faults] violations partners
if {$violations && [llength $partners]} {
  set count [release $partners]
  puts "held route: $violations faults on the changed nets, $count held nets beside them are routed anew"
  route_changed
  write_routed
  lassign [route_faults] violations partners
}
set antennas 0
dict for {name net} $changed {
  if {![dict exists $parent $name]} {
    incr antennas [check_antennas -net $name]
  }
}
set summary [open [layout_output reports/a1_route.txt] w]
puts $summary "nets_held $held"
puts $summary "nets_routed [dict size $changed]"
puts $summary "held_nets_released [llength $released]"
puts $summary "antenna_violations $antennas"
puts $summary "route_violations_on_changed_nets $violations"
close $summary
puts "held route: $antennas antenna violations and $violations routing violations on the changed nets"
if {$antennas || $violations} {
  if {[info exists ::env(A1_ROUTE_FIRST)] && [llength $faulty_branches] > 0} {
    set retry [open [layout_output eco/junction_skip.txt] w]
    puts $retry [join [lsort -unique $faulty_branches] \n]
    close $retry
    puts "held route: the branches [lsort -unique $faulty_branches] take their next junction in the second session"
  } else {
    error "held route: the changed nets are not clean"
  }
}
