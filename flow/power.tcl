source $::env(FLOW_DIR)/load.tcl
read_db [layout_output floorplan.odb]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the rows, straps on the layers of the settings.
define_pdn_grid -name core -voltage_domains CORE -pins $::cfg(power.pin_layer)
foreach layer $::cfg(power.rail_layers) {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
foreach layer $::cfg(power.strap_layers) width $::cfg(power.strap_width) spacing $::cfg(power.strap_spacing) \
    pitch $::cfg(power.strap_pitch) offset $::cfg(power.strap_offset) {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
set stack [concat [lrange $::cfg(power.rail_layers) end end] $::cfg(power.strap_layers)]
add_pdn_connect -grid core -layers $::cfg(power.rail_layers)
for {set index 0} {$index < [llength $stack] - 1} {incr index} {
  set pair [lrange $stack $index [expr {$index + 1}]]
  switch -- $pair {
    {M6 M7} { add_pdn_connect -grid core -layers $pair -cut_pitch $::cfg(power.cut_pitch_m6_m7) }
    {M8 M9} { add_pdn_connect -grid core -layers $pair -cut_pitch $::cfg(power.cut_pitch_m8_m9) }
    default { add_pdn_connect -grid core -layers $pair }
  }
}

# SRAM GRID
# The SRAMs carry their supplies on M4 bars across the whole macro; the M5
# straps above them take them up.
if {[info exists ::cfg(power.macro_connect)]} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::cfg(macros.master) \
    -halo [list $::cfg(keepout.halo_x) $::cfg(keepout.halo_y)]
  add_pdn_connect -grid sram -layers $::cfg(power.macro_connect)
}

# PARTITION GRID
# Each partition brings its M6 straps out as pins; the top's M7 straps join
# them wherever they cross.
if {[info exists ::cfg(power.partition_connect)]} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro \
    -cells [list $::cfg(partitions.port_group) $::cfg(partitions.planes)] -grid_over_pg_pins
  add_pdn_connect -grid partitions -layers $::cfg(power.partition_connect) -cut_pitch $::cfg(power.cut_pitch_m6_m7)
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
