# PAYLOAD STAGE BY DATA FLOW
# Each register of the top's payload stage lies on a link from a partition pin
# to a partition pin. Wirelength alone leaves it near whichever end the placer
# happens to favour, and a scan or reset net can pull it far off the link.
# Here it is moved onto the straight line between the two pins, at the point
# where the setup slacks of its input side and its output side would balance,
# given the wire delay per micron of the settings. A side with more slack
# takes the longer wire. The registers are then held while the rest of the
# level is placed around them.

set payload_block [ord::get_db_block]
set payload_dbu [$payload_block getDbUnitsPerMicron]

# The partition pin at the far end of a net, through combinational cells.
# Upstream takes the first input whose cone reaches a partition output;
# downstream ignores register inputs, which are scan and reset loads.
proc payload_partition_pin {net direction depth} {
  if {$net eq "NULL" || $depth > 4} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set is_output [$iterm isOutputSignal]
    if {($direction eq "up") != $is_output} {
      continue
    }
    if {[$master isBlock]} {
      return $iterm
    }
    if {[is_register $master]} {
      continue
    }
    foreach next [$inst getITerms] {
      if {[$next getNet] eq "NULL" || [[$next getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      if {($direction eq "up" && [$next isInputSignal]) || ($direction eq "down" && [$next isOutputSignal])} {
        set found [payload_partition_pin [$next getNet] $direction [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc payload_pin_slack {inst pin} {
  set slack [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/$pin] slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    return 1e6
  }
  return $slack
}

# TARGETS
estimate_parasitics -placement
file mkdir [layout_output reports]
set payload_listing [open [layout_output reports/payload_place.tsv] w]
puts $payload_listing "register\tlink_um\tinput_slack_ps\toutput_slack_ps\tshare"
set payload_targets {}
set payload_sides [dict create load 0 source 0]
foreach inst [$payload_block getInsts] {
  if {![string match $::cfg(payload.registers) [$inst getName]] || ![is_register [$inst getMaster]]} {
    continue
  }
  set output [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
  set source [payload_partition_pin [[$inst findITerm D] getNet] up 0]
  set load [payload_partition_pin [[$inst findITerm $output] getNet] down 0]
  if {$source eq "" || $load eq ""} {
    error "payload: [$inst getName] does not lie between two partition pins"
  }
  lassign [$source getAvgXY] found source_x source_y
  lassign [$load getAvgXY] found load_x load_y
  set length [expr {abs($load_x - $source_x) + abs($load_y - $source_y)}]

  # Where the register stands now, as a share of the link from its source
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set share 0.5
  if {$length > 0} {
    set share [expr {(abs($center_x - $source_x) + abs($center_y - $source_y)) / double($length)}]
    set share [expr {min(1.0, $share)}]
  }

  # Balance point of the two slacks
  set input_slack [payload_pin_slack $inst D]
  set output_slack [payload_pin_slack $inst $output]
  set link_delay [expr {$::cfg(payload.wire_delay) * $length / $payload_dbu}]
  if {$link_delay > 0} {
    set share [expr {$share + ($input_slack - $output_slack) / (2.0 * $link_delay)}]
  }
  set share [expr {max(0.0, min(1.0, $share))}]
  puts $payload_listing [format "%s\t%.1f\t%.1f\t%.1f\t%.2f" [$inst getName] [expr {double($length) / $payload_dbu}] \
    $input_slack $output_slack $share]
  set target_x [expr {$source_x + $share * ($load_x - $source_x)}]
  set target_y [expr {$source_y + $share * ($load_y - $source_y)}]
  lappend payload_targets [list $inst $target_x $target_y]
  dict incr payload_sides [expr {$share >= 0.5 ? "load" : "source"}]
}
close $payload_listing
puts "payload: [llength $payload_targets] registers placed by their links, [dict get $payload_sides load] nearer the load and [dict get $payload_sides source] nearer the source"

# PLACE AND HOLD
# A register whose point falls on a partition's halo is legalized into the
# channel later. Until then the registers are FIRM, so that the placer
# places the rest of the level around them.
foreach target $payload_targets {
  lassign $target inst x y
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
  $inst setPlacementStatus FIRM
}

proc payload_release {} {
  foreach target $::payload_targets {
    [lindex $target 0] setPlacementStatus PLACED
  }
}
