proc track_positions {layer_name axis} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  return [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
}

# CELL PORTS
# Each ingress and egress port takes the column of the port group pin that it
# drives or is driven by, on the die edge nearest that pin.
set placed {}
foreach pattern $::cfg(pins.follow_patterns) {
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set partition_pin ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set partition_pin $iterm
      }
    }
    if {$partition_pin eq ""} {
      error "pins: $name reaches no partition pin"
    }
    lassign [$partition_pin getAvgXY] found x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {$y > $height / 2} {
      place_pin -pin_name $name -layer $::cfg(pins.north_layer) -location [list $x $height] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $::cfg(pins.south_layer) -location [list $x 0] -force_to_die_boundary
    }
    lappend placed $name
  }
}

# WEST EDGE
# Clocks, resets, ring and scan ports enter the channels on the west edge in
# the order of the settings, the north channel first.
set west_ports {}
foreach bus $::cfg(pins.west_buses) {
  foreach port [get_ports $bus] {
    if {[lsearch -exact $west_ports [get_full_name $port]] < 0} {
      lappend west_ports [get_full_name $port]
    }
  }
}
set south_channel [list [expr {$margin_y + $group_height}] [expr {$margin_y + $group_height + $channel}]]
set north_channel [list [expr {$margin_y + $group_height + $channel + $planes_height}] \
  [expr {$margin_y + $group_height + 2 * $channel + $planes_height}]]
set tracks [track_positions $::cfg(pins.west_layer) y]
set step $::cfg(pins.min_pitch_tracks)
set slots {}
foreach channel_span [list $north_channel $south_channel] {
  lassign $channel_span low high
  set count 0
  foreach track $tracks {
    set y [expr {double($track) / $dbu}]
    if {$y > $low + 0.5 && $y < $high - 0.5 && $count % $step == 0} {
      lappend slots $y
    }
    if {$y > $low + 0.5 && $y < $high - 0.5} {
      incr count
    }
  }
}
if {[llength $west_ports] > [llength $slots]} {
  error "pins: [llength $west_ports] west ports and [llength $slots] places in the channels"
}
foreach name $west_ports y [lrange $slots 0 [expr {[llength $west_ports] - 1}]] {
  place_pin -pin_name $name -layer $::cfg(pins.west_layer) -location [list 0 $y] -force_to_die_boundary
  lappend placed $name
}

# Every port must have a place
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_full_name $port]] < 0} {
    error "pins: [get_full_name $port] has no place in the settings"
  }
}
