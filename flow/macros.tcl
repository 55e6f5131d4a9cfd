set sram_master [[ord::get_db] findMaster $::cfg(macros.master)]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set srams [get_cells -hierarchical -filter "ref_name == $::cfg(macros.master)"]
if {[llength $srams] != 2 * $::cfg(ports)} {
  error "macros: [llength $srams] instances of $::cfg(macros.master), expected [expr {2 * $::cfg(ports)}]"
}

proc track_y {layer_name} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set lines [$grid getGridY]
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

# Moves a placed SRAM up by less than one track so that its M4 pins sit on tracks.
proc align_pins_to_tracks {inst x y orientation} {
  lassign [track_y M4] offset pitch
  set pin [$inst findITerm {addr_in[0]}]
  lassign [$pin getAvgXY] found pin_x pin_y
  set shift [expr {($pitch - ($pin_y - $offset) % $pitch) % $pitch}]
  if {$shift != 0} {
    set y [expr {$y + double($shift) / $::dbu}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -exact -orientation $orientation -location [list $x $y]
  }
  return $y
}

# SRAM COLUMNS
# Port l owns the l-th quarter of the width. Its column stands at the west end
# of that quarter, centred in height, and its logic fills the rest.
set slice_width [expr {$width / $::cfg(ports)}]
set column_bottom [snap [expr {($height - 2 * $sram_height) / 2}] $row_height]
foreach sram $srams {
  set name [get_full_name $sram]
  if {![regexp $::cfg(macros.instance_pattern) $name -> port queue]} {
    error "macros: $name names no port and queue"
  }
  set x [snap [expr {max($core_left, $port * $slice_width + $::cfg(macros.column_offset))}] $site_width]
  if {$queue eq "ingress"} {
    set y $column_bottom
  } else {
    set y [expr {$column_bottom + $sram_height + 0.048}]
  }
  set orientation $::cfg(macros.${queue}_orientation)
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set y [align_pins_to_tracks [$block findInst $name] $x $y $orientation]
  puts [format "macros: %s port %d %s at %.3f %.3f %s" $name $port $queue $x $y $orientation]
}

# Soft blockage beside each SRAM's pin edge, sized for the hold buffers of its
# inputs, so that placement leaves that room to the later hold repair.
proc reserve_hold_room {} {
  set buffer [[ord::get_db] findMaster $::cfg(keepout.hold_buffer_master)]
  set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $::dbu / $::dbu}]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::cfg(macros.master)} {
      continue
    }
    set inputs 0
    set pin_x 0.0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set pin_x $x
      if {[$mterm getIoType] eq "INPUT" && [lsearch $::cfg(keepout.clock_pins) [$mterm getName]] < 0} {
        incr inputs
      }
    }
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $::dbu}]
    set right [expr {double([$box xMax]) / $::dbu}]
    set bottom [expr {double([$box yMin]) / $::dbu}]
    set top [expr {double([$box yMax]) / $::dbu}]
    set room [expr {$::cfg(keepout.hold_buffers_per_pin) * $inputs * $buffer_area / (($top - $bottom) * $::cfg(keepout.hold_room_fill))}]
    set room [snap_up $room $::site_width]
    if {abs($pin_x / $::dbu - $right) < abs($pin_x / $::dbu - $left)} {
      set from [expr {$right + $::cfg(keepout.halo_x)}]
      set region [list $from $bottom [expr {$from + $room}] $top]
    } else {
      set from [expr {$left - $::cfg(keepout.halo_x)}]
      set region [list [expr {$from - $room}] $bottom $from $top]
    }
    create_blockage -region $region -soft
    puts [format "keepout: [$inst getName] %d inputs, hold room %.3f um wide" $inputs $room]
  }
}
