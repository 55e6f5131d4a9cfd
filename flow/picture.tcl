set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach lef $::env(PARTITION_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The congestion report of the global route is shown as markers over the cells.
if {$::env(PICTURE_MARKERS) ne ""} {
  odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(PICTURE_MARKERS)
}
# Supply wires are left out, so that cells, macros and pins show.
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
