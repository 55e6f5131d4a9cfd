# MIDLINE STRIP
# The elements whose instance names match the pattern are held in a strip
# centred on the band's vertical midline, as wide as their area needs at the
# strip's density.
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if {[regexp $::cfg(midline.instance_pattern) [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {[llength $members] == 0} {
  error "midline: no instance matches $::cfg(midline.instance_pattern)"
}

set strip_width [expr {max($::cfg(midline.strip_min_width), $member_area / (($core_top - $core_bottom) * $::cfg(midline.strip_density)))}]
set strip_left [snap [expr {$width / 2 - $strip_width / 2}] $site_width]
set strip_right [snap [expr {$width / 2 + $strip_width / 2}] $site_width]

set region [odb::dbRegion_create $block midline]
odb::dbBox_create $region [expr {round($strip_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round($strip_right * $dbu)}] [expr {round($core_top * $dbu)}]
foreach inst $members {
  $region addInst $inst
}
puts [format "midline: %d instances, %.1f um2, strip %.3f to %.3f um" \
  [llength $members] $member_area $strip_left $strip_right]
