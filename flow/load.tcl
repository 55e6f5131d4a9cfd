source $::env(SETTINGS_TCL)
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach lef [expr {[info exists ::env(PARTITION_LEFS)] ? $::env(PARTITION_LEFS) : ""}] {
  read_lef $lef
}

# TIMING VIEWS OF ONE CORNER
foreach flavor {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
foreach view [expr {[info exists ::env(PARTITION_LIBS)] ? $::env(PARTITION_LIBS) : ""}] {
  read_liberty [string map [list CORNER $corner] $view]
}

proc layout_output {name} {
  return [file join $::env(BUILD_DIR) $name]
}

proc save_stage {name} {
  write_db [layout_output $name.odb]
  write_def [layout_output $name.def]
}

proc read_timing_setup {} {
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::cfg(routing.signal_layers) -clock $::cfg(routing.clock_layers)
  set_global_routing_layer_adjustment $::cfg(routing.signal_layers) $::cfg(routing.layer_adjustment)
}
