# PARTITION SIZES
# The outline follows from the partitions' abstracts, the edge margins and the
# channels, all on the 0.048 um grid of M4 and M5.
set group_master [[ord::get_db] findMaster $::cfg(partitions.port_group)]
set planes_master [[ord::get_db] findMaster $::cfg(partitions.planes)]
set group_width [expr {double([$group_master getWidth]) / $dbu}]
set group_height [expr {double([$group_master getHeight]) / $dbu}]
set planes_width [expr {double([$planes_master getWidth]) / $dbu}]
set planes_height [expr {double([$planes_master getHeight]) / $dbu}]
set channel $::cfg(floorplan.channel)
set margin_x $::cfg(floorplan.margin_x)
set margin_y $::cfg(floorplan.margin_y)

set slice_width [expr {2 * $margin_x + 2 * $group_width + $channel}]
set slice_height [expr {2 * $margin_y + 2 * $group_height + 2 * $channel + $planes_height}]
if {abs($planes_width - 2 * $group_width - $channel) > 0.001} {
  error "partitions: the planes band is $planes_width um wide, the port groups and channel take [expr {2 * $group_width + $channel}]"
}

# PLACEMENT
# Group 0 and 1 stand north of the band, 2 and 3 south of it, and the odd
# copies are mirrored so that every copy's plane links face the band.
proc place_partitions {} {
  set south_y $::margin_y
  set band_y [expr {$south_y + $::group_height + $::channel}]
  set north_y [expr {$band_y + $::planes_height + $::channel}]
  set west_x $::margin_x
  set east_x [expr {$west_x + $::group_width + $::channel}]

  set planes [get_cells -filter "ref_name == $::cfg(partitions.planes)"]
  if {[llength $planes] != 1} {
    error "partitions: [llength $planes] instances of $::cfg(partitions.planes)"
  }
  place_macro -macro_name [get_full_name $planes] -location [list $west_x $band_y] -orientation R0 -exact

  set groups [get_cells -filter "ref_name == $::cfg(partitions.port_group)"]
  if {[llength $groups] != 4} {
    error "partitions: [llength $groups] instances of $::cfg(partitions.port_group)"
  }
  foreach group $groups {
    set name [get_full_name $group]
    if {![regexp $::cfg(partitions.port_group_pattern) $name -> index]} {
      error "partitions: $name has no group number"
    }
    set x [expr {$index % 2 == 0 ? $west_x : $east_x}]
    set y [expr {$index < 2 ? $north_y : $south_y}]
    set orientation [lindex $::cfg(partitions.port_group_orientations) $index]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts "partitions: $name at $x $y $orientation"
  }
}
