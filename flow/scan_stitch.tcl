# Walks back from a register's clock pin through clock gates, buffers and
# inverters to the port that drives it.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Orders items {object x y} in bands of the given height, each band read in
# the other direction from the last, bands rising or falling.
proc serpentine {items band direction} {
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set row [expr {int(floor($y / $band))}]
    lappend keyed [list $object $row [expr {$row % 2 == 0 ? $x : -$x}]]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -$direction -index 1 $keyed]
  return [lmap item $keyed {lindex $item 0}]
}

# Names bit index of a scan bus, or the port itself where it is a single bit.
proc port_bit {bus index} {
  if {[$::block findBTerm "$bus\[$index\]"] ne "NULL"} {
    return "$bus\[$index\]"
  }
  return $bus
}

# Makes sure an output pin drives a net, creating one if it has none.
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc chain_ports {index} {
  set in_bterm [$::block findBTerm [port_bit $::cfg(scan.scan_in) $index]]
  set out_bterm [$::block findBTerm [port_bit $::cfg(scan.scan_out) $index]]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    error "scan: chain $index has no scan_in or scan_out port"
  }
  return [list $in_bterm $out_bterm]
}

# The partition output that drives a port through buffers, as {inst pin net},
# or an empty list. Timing-driven placement may already have put hold-sized
# buffers (HB) on a long scan output, and they are followed like the others.
proc partition_driver {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list $inst [[$driver getMTerm] getName] $net]
    }
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# The net that a chain's own registers start from. A chain that passes through
# a partition starts at the partition's scan output, found through the port
# buffers, so that the partition's segment comes first and the chain ends on a
# register of this level near its scan output port. Any other chain starts at
# its scan input port.
proc chain_head {in_bterm out_bterm} {
  set found [partition_driver [$out_bterm getNet]]
  if {[llength $found] > 0} {
    # The partition's output moves to a net of its own. Left on the net named
    # after the port, it lost its loads to the port's net in repair.
    lassign $found inst pin
    set head [odb::dbNet_create $::block "[$inst getName]_[string map {[ _ ] {}} $pin]_chain"]
    [$inst findITerm $pin] connect $head
    return $head
  }
  set head [$in_bterm getNet]
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $::block [$in_bterm getName]]
    $in_bterm connect $head
  }
  return $head
}

# Scan flops of the partition segment ahead of a chain, from the lengths that
# the partitions' own stitching wrote.
proc segment_length {out_bterm} {
  set found [partition_driver [$out_bterm getNet]]
  if {[llength $found] == 0} {
    return 0
  }
  lassign $found inst pin
  set level [[$inst getMaster] getName]
  regexp {\[(\d+)\]$} $pin -> index
  if {![info exists index]} {
    set index 0
  }
  if {![dict exists $::partition_chains $level $index]} {
    error "scan: no chain length for $level chain $index, driving [$out_bterm getName]"
  }
  return [dict get $::partition_chains $level $index]
}

# Where a net is driven from: a partition's pin or the port, in microns.
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }
  }
  return [port_location [lindex [$net getBTerms] 0]]
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Threads one chain through the registers in order, from its head to its scan
# output port.
proc stitch_chain {registers index head} {
  lassign [chain_ports $index] in_bterm out_bterm
  set old [$out_bterm getNet]
  $out_bterm disconnect

  set previous $head
  foreach inst $registers {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName]_scan"]
  }
  $out_bterm connect $previous

  # The tie that held an unstitched scan output low goes with its net
  if {$old ne "NULL" && $old ne $head && [llength [$old getBTerms]] == 0} {
    remove_constant $old
  }
}

# Removes a net that only a tie drives, with the tie and any buffers between,
# so that no orphan keeps a scan output's name. The buffers are those that
# partition_driver follows, so that a chain moved to a partition's output
# leaves no buffer behind without a driver.
proc remove_constant {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL" && [llength [$input getBTerms]] == 0 && [llength [$input getITerms]] <= 1} {
        remove_constant $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Builds a buffer tree on a net: loads go to leaf buffers in groups of the
# given fanout, taken in location order, and so on up to the port.
proc buffer_tree {net loads fanout master level {prefix scan_enable}} {
  if {[llength $loads] <= $fanout} {
    foreach iterm $loads {
      $iterm connect $net
    }
    return
  }
  set items {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend items [list $iterm [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }
  set ordered [serpentine $items 20.0 increasing]
  set inputs {}
  set count 0
  for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
    set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name "${prefix}_${level}_$count"
    set buffer [odb::dbInst_create $::block $master $name]
    # A net may not share its buffer's name, or a netlist reader takes the
    # two for one object.
    set leaf [odb::dbNet_create $::block "${name}_net"]
    [$buffer findITerm Y] connect $leaf
    foreach iterm $group {
      $iterm connect $leaf
    }
    $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr count
  }
  buffer_tree $net $inputs $fanout $master [expr {$level + 1}] $prefix
}

# PARTITION SEGMENTS
set partition_chains [dict create]
foreach path [expr {[info exists ::env(PARTITION_CHAINS)] ? $::env(PARTITION_CHAINS) : ""}] {
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 4} {
      lassign $line level index clock length
      dict set partition_chains $level $index $length
    }
  }
  close $handle
}

# REGISTERS BY CLOCK
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan: [$inst getName] has no clock from a port"
  }
  dict lappend by_clock $clock [list $inst {*}[location $inst]]
}

if {[info exists ::cfg(scan.clock_chains.clk)]} {
  set plan {}
  foreach key [lsort [array names ::cfg scan.clock_chains.*]] {
    set clock [string range $key [string length scan.clock_chains.] end]
    set count $::cfg($key)
    set first [expr {$clock eq "ring_clk" ? $::cfg(scan.ring_chain) : 0}]
    lappend plan [list $clock $first $count]
  }
} else {
  set plan [list [list $::cfg(scan.clock) 0 $::cfg(scan.chains)]]
}

# CHAINS BY LOCATION
# Each chain ends on the register nearest its scan output port that is not a
# synchronizer's first stage. The rest of its clock's registers are shared out
# so that the chains, partition segments included, are as equal as those
# segments allow. Each chain's share is a strip of the die by x, which it runs
# through in bands of 10 um, starting with the band nearest its head.
set chain_file [open [layout_output scan_chains.txt] w]
set own_enable [dict create]
foreach entry $plan {
  lassign $entry clock first count
  if {![dict exists $by_clock $clock]} {
    error "scan: no register on clock $clock"
  }
  set registers [dict get $by_clock $clock]
  dict unset by_clock $clock

  set tails {}
  set heads {}
  set starts {}
  set segments {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lassign [chain_ports $chain] in_bterm out_bterm
    lappend segments [expr {[segment_length $out_bterm] + 1}]
    set head [chain_head $in_bterm $out_bterm]
    lappend heads $head
    lappend starts [driver_location $head]
    lassign [port_location $out_bterm] port_x port_y
    set nearest -1
    set nearest_distance 0.0
    set index 0
    foreach item $registers {
      lassign $item inst x y
      set distance [expr {hypot($x - $port_x, $y - $port_y)}]
      if {($nearest < 0 || $distance < $nearest_distance) &&
          ![regexp $::cfg(scan.synchronizer_first_stage) [$inst getName]]} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    lappend tails [lindex $registers $nearest 0]
    set registers [lreplace $registers $nearest $nearest]
  }

  # Shares: raise the shortest chains to a common length, one register at a
  # time in chain order at the last step.
  set total [llength $registers]
  set level [tcl::mathfunc::min {*}$segments]
  while {[tcl::mathop::+ {*}[lmap length $segments {expr {max(0, $level + 1 - $length)}}]] <= $total} {
    incr level
  }
  set shares [lmap length $segments {expr {max(0, $level - $length)}}]
  set left [expr {$total - [tcl::mathop::+ {*}$shares]}]
  for {set chain 0} {$chain < $count && $left > 0} {incr chain} {
    if {[lindex $segments $chain] <= $level} {
      lset shares $chain [expr {[lindex $shares $chain] + 1}]
      incr left -1
    }
  }

  set registers [lsort -real -index 1 $registers]
  set taken 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set share [lindex $shares $chain]
    set strip [lrange $registers $taken [expr {$taken + $share - 1}]]
    incr taken $share
    set middle_y [expr {[tcl::mathop::+ 0.0 {*}[lmap item $strip {lindex $item 2}]] / max(1, [llength $strip])}]
    set start_y [lindex $starts $chain 1]
    set order [serpentine $strip 10.0 [expr {$start_y > $middle_y ? "decreasing" : "increasing"}]]
    lappend order [lindex $tails $chain]
    stitch_chain $order [expr {$first + $chain}] [lindex $heads $chain]
    if {[info exists ::cfg(scan.clock_enables.$clock)]} {
      foreach inst $order {
        dict set own_enable [$inst getName] $::cfg(scan.clock_enables.$clock)
      }
    }
    set length [expr {[lindex $segments $chain] - 1 + [llength $order]}]
    puts $chain_file [list $::env(LEVEL) [expr {$first + $chain}] $clock $length]
    puts [format "scan: chain %d on %s, %d registers after a segment of %d, ends on %s" [expr {$first + $chain}] $clock \
      [llength $order] [expr {[lindex $segments $chain] - 1}] [[lindex $order end] getName]]
  }
}
close $chain_file
if {[dict size $by_clock] > 0} {
  error "scan: registers on clocks without chains: [dict keys $by_clock]"
}

# SCAN ENABLE TREES
# A clock with an enable port of its own takes its registers' scan enables
# off the common one, so that each enable is timed against one clock.
set enable_port $::cfg(scan.scan_enable)
set enable_net [[$block findBTerm $enable_port] getNet]
$enable_net setDoNotTouch 0
set enable_loads [dict create $enable_port {}]
foreach iterm [$enable_net getITerms] {
  set name [[$iterm getInst] getName]
  set port [expr {[dict exists $own_enable $name] ? [dict get $own_enable $name] : $enable_port}]
  dict lappend enable_loads $port $iterm
  $iterm disconnect
}
dict for {port loads} $enable_loads {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port for the scan enables of its clock"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  $net setDoNotTouch 0
  buffer_tree $net $loads $::cfg(scan.scan_enable_leaf_fanout) \
    [[ord::get_db] findMaster $::cfg(scan.scan_enable_buffer)] 0 \
    [expr {$port eq $enable_port ? "scan_enable" : $port}]
  puts "scan: $port drives [llength $loads] pins through a buffer tree"
}
global_connect
