# SPARE CLUSTERS
# Each cluster stands in one row: its gates and tie FIRM and dont_touch, its
# scan flop after them and free, since the tree builder stops on a dont_touch
# sink. The gates' inputs and the flop's D are on the cluster's tie, and the
# gates' outputs are left open.
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_gates {
  nand2_0 NAND2xp33 nand2_1 NAND2xp33 nor2_0 NOR2xp33 nor2_1 NOR2xp33 inv_0 INVx1 inv_1 INVx1
  and2 AND2x2 or2 OR2x2 xor2 XOR2xp5 aoi22 AOI22xp33 nand4 NAND4xp25 nor4 NOR4xp25 buf BUFx4
}
set spare_tie TIELOx1
set spare_flop SDFHx1

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spares: no master ${name}_ASAP7_75t_R"
  }
  return $master
}

proc spare_um {value} {
  return [expr {double($value) / $::spare_dbu}]
}

proc spare_fixed {inst} {
  return [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
}

# The scan enable and clock nets are dont_touch until their trees are built,
# so each keeps that mark across the new connection.
proc spare_connect {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# Walks back from a register's clock pin through buffers, inverters and clock
# gates to the clock port's net.
proc spare_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $net
      }
    }
    set input "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        foreach name {CLK A} {
          set input [[$term getInst] findITerm $name]
          if {$input ne "NULL"} {
            break
          }
        }
      }
    }
    if {$input eq "NULL"} {
      return "NULL"
    }
    set net [$input getNet]
  }
  return "NULL"
}

# LEVEL'S CELLS
set spare_cells 0
set spare_area 0.0
set spare_items {}
set spare_registers {}
set spare_focus [expr {[info exists ::cfg(spares.focus)] ? $::cfg(spares.focus) : ""}]
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [spare_fixed $inst]} {
    continue
  }
  set area [expr {[spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  incr spare_cells
  set spare_area [expr {$spare_area + $area}]
  lassign [$inst getLocation] x y
  set focused [expr {$spare_focus ne "" && [regexp $spare_focus [$inst getName]]}]
  lappend spare_items [list [spare_um $x] [spare_um $y] $area $focused]
  if {[string match SDFH* [$master getName]]} {
    lappend spare_registers [list $inst [spare_um $x] [spare_um $y]]
  }
}
set cluster_cells [expr {[llength $spare_gates] / 2 + 2}]
set clusters $::cfg(spares.clusters)
puts [format "spares: %d clusters of %d cells, %.1f%% of the %d cells placed so far" $clusters $cluster_cells \
  [expr {100.0 * $clusters * $cluster_cells / $spare_cells}] $spare_cells]

# BLOCKED AREAS
# Macros and partitions with their halos, every placement blockage (the SRAMs'
# pin channels are soft ones) and every region.
set core [$spare_block getCoreArea]
set blocked {}
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo $::cfg(spares.macro_margin)
  lappend blocked [list [expr {[spare_um [$box xMin]] - $halo}] [expr {[spare_um [$box yMin]] - $halo}] \
    [expr {[spare_um [$box xMax]] + $halo}] [expr {[spare_um [$box yMax]] + $halo}]]
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}
foreach region [$spare_block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
  }
}

# FREE SPANS OF EACH ROW
# Fixed cells (taps and end caps) and blocked areas cut each row into spans.
set spare_rows {}
set row_of_y [dict create]
set first_row [lindex [$spare_block getRows] 0]
set row_height [spare_um [[$first_row getSite] getHeight]]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  set bottom [spare_um [$box yMin]]
  set top [spare_um [$box yMax]]
  set cuts {}
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {$y0 < $top && $y1 > $bottom} {
      lappend cuts [list $x0 $x1]
    }
  }
  dict lappend row_of_y [expr {int(round($bottom / $row_height))}] [llength $spare_rows]
  lappend spare_rows [list $row $bottom [spare_um [$box xMin]] [spare_um [$box xMax]] $cuts]
}
foreach inst [$spare_block getInsts] {
  if {![spare_fixed $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {int(floor([spare_um [$box yMin]] / $row_height + 0.001))}]
  set last [expr {int(ceil([spare_um [$box yMax]] / $row_height - 0.001)) - 1}]
  for {set key $first} {$key <= $last} {incr key} {
    foreach index [expr {[dict exists $row_of_y $key] ? [dict get $row_of_y $key] : {}}] {
      set cuts [lindex $spare_rows $index 4]
      lappend cuts [list [spare_um [$box xMin]] [spare_um [$box xMax]]]
      lset spare_rows $index 4 $cuts
    }
  }
}

set site_width [spare_um [[[lindex $spare_rows 0 0] getSite] getWidth]]
set cluster_width 0.0
foreach {kind cell} $spare_gates {
  set cluster_width [expr {$cluster_width + [spare_um [[spare_master $cell] getWidth]]}]
}
set flop_width [spare_um [[spare_master $spare_flop] getWidth]]
set cluster_width [expr {$cluster_width + [spare_um [[spare_master $spare_tie] getWidth]] + $flop_width}]

# The free start nearest x in a row for a span of the given width, or "".
proc free_start {row_index x width} {
  lassign [lindex $::spare_rows $row_index] row bottom left right cuts
  set all $cuts
  set key [expr {int(round($bottom / $::row_height))}]
  lappend all {*}[expr {[dict exists $::taken $key] ? [dict get $::taken $key] : {}}]
  set all [lsort -real -index 0 $all]
  set best ""
  set start $left
  foreach cut [concat $all [list [list $right $right]]] {
    lassign $cut x0 x1
    if {$x0 - $start >= $width} {
      set lowest [expr {$left + ceil(($start - $left) / $::site_width - 1e-6) * $::site_width}]
      set highest [expr {$left + floor(($x0 - $width - $left) / $::site_width + 1e-6) * $::site_width}]
      if {$highest >= $lowest} {
        set wanted [expr {$left + round(($x - $width / 2 - $left) / $::site_width) * $::site_width}]
        set candidate [expr {min(max($wanted, $lowest), $highest)}]
        if {$best eq "" || abs($candidate + $width / 2 - $x) < abs($best + $width / 2 - $x)} {
          set best $candidate
        }
      }
    }
    set start [expr {max($start, $x1)}]
  }
  return $best
}

# GRID WEIGHTED BY DENSITY
# The core is cut into square bins, each weighted by the area of the cells
# that global placement put in it. Clusters are drawn at equal steps along the
# bins' summed weight, taken in a serpentine, so each bin gets clusters in
# proportion to its cells. In the top a share of the clusters follows the
# focus logic alone.
set bin $::cfg(spares.bin)
set core_left [spare_um [$core xMin]]
set core_bottom [spare_um [$core yMin]]
set columns [expr {int(ceil(([spare_um [$core xMax]] - $core_left) / $bin))}]
set bin_rows [expr {int(ceil(([spare_um [$core yMax]] - $core_bottom) / $bin))}]

proc draw {items clusters} {
  if {$clusters == 0} {
    return {}
  }
  set weights [dict create]
  foreach item $items {
    lassign $item x y area
    set key [list [expr {int(($y - $::core_bottom) / $::bin)}] [expr {int(($x - $::core_left) / $::bin)}]]
    if {![dict exists $weights $key]} {
      dict set weights $key 0.0
    }
    dict set weights $key [expr {[dict get $weights $key] + $area}]
    dict lappend ::bin_items $key [list $x $y $area]
  }
  set order {}
  for {set row 0} {$row < $::bin_rows} {incr row} {
    for {set index 0} {$index < $::columns} {incr index} {
      set column [expr {$row % 2 == 0 ? $index : $::columns - 1 - $index}]
      if {[dict exists $weights [list $row $column]]} {
        lappend order [list $row $column]
      }
    }
  }
  set total [tcl::mathop::+ 0.0 {*}[dict values $weights]]
  set step [expr {$total / $clusters}]
  set picks {}
  set sum 0.0
  set next [expr {$step / 2}]
  foreach key $order {
    set sum [expr {$sum + [dict get $weights $key]}]
    while {$next < $sum && [llength $picks] < $clusters} {
      lappend picks $key
      set next [expr {$next + $step}]
    }
  }
  return $picks
}

set bin_items [dict create]
set focus_items [lsearch -all -inline -index 3 $spare_items 1]
set focus_clusters [expr {[llength $focus_items] > 0 ? int(round($::cfg(spares.focus_share) * $clusters)) : 0}]
set picks [concat [draw $focus_items $focus_clusters] [draw $spare_items [expr {$clusters - $focus_clusters}]]]

# PLACES
# Each cluster goes to the free row span nearest the mean of its bin's cells,
# and clusters that share a bin are spread across it.
set taken [dict create]
set places {}
set shares [dict create]
foreach key $picks {
  dict incr shares $key
}
set used [dict create]
foreach key $picks {
  set items [dict get $bin_items $key]
  set x [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {expr {[lindex $item 0] * [lindex $item 2]}}]] /
               [tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 2}]]}]
  set y [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {expr {[lindex $item 1] * [lindex $item 2]}}]] /
               [tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 2}]]}]
  set count [dict get $shares $key]
  dict incr used $key
  set x [expr {$x + ([dict get $used $key] - ($count + 1) / 2.0) * $bin / max(1, $count)}]
  set best ""
  set row_index -1
  foreach entry $spare_rows {
    incr row_index
    set bottom [lindex $entry 1]
    if {abs($bottom - $y) > $::cfg(spares.search)} {
      continue
    }
    set start [free_start $row_index $x $cluster_width]
    if {$start ne ""} {
      set cost [expr {abs($start + $cluster_width / 2 - $x) + abs($bottom - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row_index $start]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free row span for a cluster near [format {%.1f %.1f} $x $y]"
  }
  lassign $best cost row_index start
  dict lappend taken [expr {int(round([lindex $spare_rows $row_index 1] / $row_height))}] \
    [list $start [expr {$start + $cluster_width}]]
  lappend places [list $row_index $start $key]
}

# CELLS
set scan_enable [[$spare_block findBTerm $::cfg(scan.scan_enable)] getNet]
set report [open [layout_output reports/spares.tsv] w]
puts $report [join {cluster x_um y_um clock bin_row bin_column} \t]
set number 0
foreach place [lsort -real -index 1 [lsort -integer -index 0 $places]] {
  lassign $place row_index start key
  lassign [lindex $spare_rows $row_index] row bottom
  set orientation [$row getOrient]
  set prefix spare_${number}
  set tie [odb::dbInst_create $spare_block [spare_master $spare_tie] ${prefix}_tie]
  set low [odb::dbNet_create $spare_block ${prefix}_low]
  [$tie findITerm L] connect $low
  set x $start
  set cells [list $tie]
  foreach {kind cell} $spare_gates {
    set inst [odb::dbInst_create $spare_block [spare_master $cell] ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend cells $inst
  }
  foreach inst $cells {
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $spare_dbu)}] [expr {round($bottom * $spare_dbu)}]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set x [expr {$x + [spare_um [[$inst getMaster] getWidth]]}]
  }

  # The flop takes the clock of the nearest register.
  set nearest ""
  foreach item $spare_registers {
    lassign $item register rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $bottom)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $register]
    }
  }
  set clock [spare_clock_root [[lindex $nearest 1] findITerm CLK]]
  if {$clock eq "NULL"} {
    error "spares: [[lindex $nearest 1] getName] has no clock from a port"
  }
  set flop [odb::dbInst_create $spare_block [spare_master $spare_flop] ${prefix}_flop]
  [$flop findITerm D] connect $low
  spare_connect [$flop findITerm CLK] $clock
  spare_connect [$flop findITerm SE] $scan_enable
  $flop setOrient $orientation
  $flop setLocation [expr {round($x * $spare_dbu)}] [expr {round($bottom * $spare_dbu)}]
  $flop setPlacementStatus PLACED
  $low setDoNotTouch 1

  set loads [expr {[llength [$low getITerms]] - 1}]
  if {$loads > $::cfg(spares.tie_fanout)} {
    error "spares: ${prefix}_tie drives $loads inputs, over $::cfg(spares.tie_fanout)"
  }
  puts $report [join [list $number [format %.3f $start] [format %.3f $bottom] [$clock getName] {*}$key] \t]
  incr number
}
close $report
global_connect

puts [format "spares: %d clusters, %d cells, %.1f um2 beside %.1f um2 of placed cells" $clusters \
  [expr {$clusters * $cluster_cells}] [expr {$clusters * $cluster_width * $row_height}] $spare_area]
