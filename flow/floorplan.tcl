source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(NETLIST)
link_design $::cfg(level)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# OUTLINE
if {$::cfg(level) eq "swf_slice"} {
  source $::env(FLOW_DIR)/partitions.tcl
  set width $::slice_width
  set height $::slice_height
} else {
  set width $::cfg(floorplan.width)
  set height $::cfg(floorplan.height)
}

# ROWS
# The core starts on the site and row grid so that every row is whole.
set margin $::cfg(floorplan.core_margin)
set core_left [snap_up $margin $site_width]
set core_bottom [snap_up $margin $row_height]
set core_right [expr {$core_left + floor(($width - 2 * $core_left) / $site_width + 1e-9) * $site_width}]
set core_top [expr {$core_bottom + floor(($height - 2 * $core_bottom) / $row_height + 1e-9) * $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $::cfg(floorplan.site)

# TRACKS
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACROS
if {$::cfg(level) eq "swf_slice"} {
  place_partitions
} elseif {[info exists ::cfg(macros.master)]} {
  source $::env(FLOW_DIR)/macros.tcl
}

# TAPS AND ROW KEEP-OUTS
set halo_x 0
set halo_y 0
if {[info exists ::cfg(keepout.halo_x)]} {
  set halo_x $::cfg(keepout.halo_x)
  set halo_y $::cfg(keepout.halo_y)
} elseif {[info exists ::cfg(partitions.halo)]} {
  set halo_x $::cfg(partitions.halo)
  set halo_y $::cfg(partitions.halo)
}
tapcell -distance $::cfg(taps.distance) \
  -tapcell_master $::cfg(taps.master) \
  -endcap_master $::cfg(taps.master) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# HOLD-BUFFER ROOM AT THE SRAM PINS
if {[info exists ::cfg(macros.master)]} {
  reserve_hold_room
}

# PINS
if {$::cfg(level) eq "swf_slice"} {
  source $::env(FLOW_DIR)/top_pins.tcl
} else {
  source [layout_output pins.tcl]
}

# REPORT
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $width $height \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts [format "floorplan: macros %.1f um2, cells and taps %.1f um2, utilization %.1f%%" \
  $macro_area $cell_area [expr {100.0 * ($macro_area + $cell_area) / $core_area}]]

save_stage floorplan
