# The script runs in the GUI, which stays open after an error, so every
# error ends the session instead.
proc draw {} {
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
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # CHANGED NETS AND SPARES
  # Only the changed nets are drawn, in their layers' colours, the reset nets
  # with their branches whole. The spare cells used are highlighted, and the
  # cells of the nets routed anew set the area of the first picture.
  set rects {}
  set names [dict create]
  set handle [open $::env(PICTURE_NETS)]
  while {[gets $handle line] >= 0} {
    lassign [split $line " "] mode name
    dict set names $name $mode
  }
  close $handle
  dict for {name mode} $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    gui::focus_net $net
    if {$mode ne "route"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set bbox [[$iterm getInst] getBBox]
      lappend rects [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
  if {[llength $rects] == 0} {
    error "no net routed anew in $::env(PICTURE_NETS)"
  }

  set handle [open $::env(PICTURE_CELLS)]
  gets $handle
  while {[gets $handle line] >= 0} {
    set inst [$block findInst [lindex [split $line \t] 2]]
    if {$inst eq "NULL"} {
      error "no instance [lindex [split $line \t] 2]"
    }
    gui::highlight_inst [$inst getName] 0
  }
  close $handle

  # CHANGE, ITS GROUPS AND THE WHOLE DIE
  # The first picture holds every cell of the nets routed anew, with a
  # margin. The cells are then gathered into groups that lie within 20 um of
  # each other, and each group gets a picture of its own. The supply wires are
  # left out, and the GUI draws nothing outside an area given to it, so the
  # die is given too.
  set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
  set margin [expr {5 * $dbu}]
  set reach [expr {20 * $dbu}]
  set groups $rects
  set merging 1
  while {$merging} {
    set merging 0
    set gathered {}
    foreach rect $groups {
      set others {}
      foreach group $gathered {
        if {[lindex $group 0] - $reach < [lindex $rect 2] && [lindex $rect 0] - $reach < [lindex $group 2] &&
            [lindex $group 1] - $reach < [lindex $rect 3] && [lindex $rect 1] - $reach < [lindex $group 3]} {
          set rect [list [expr {min([lindex $group 0], [lindex $rect 0])}] [expr {min([lindex $group 1], [lindex $rect 1])}] \
            [expr {max([lindex $group 2], [lindex $rect 2])}] [expr {max([lindex $group 3], [lindex $rect 3])}]]
          set merging 1
        } else {
          lappend others $group
        }
      }
      set gathered [concat $others [list $rect]]
    }
    set groups $gathered
  }
  set all [lindex $groups 0]
  foreach group $groups {
    set all [list [expr {min([lindex $all 0], [lindex $group 0])}] [expr {min([lindex $all 1], [lindex $group 1])}] \
      [expr {max([lindex $all 2], [lindex $group 2])}] [expr {max([lindex $all 3], [lindex $group 3])}]]
  }
  set pictures [list $::env(PICTURE_ZOOM_PNG) $all]
  set number 0
  foreach group [lsort -real -index 0 $groups] {
    lappend pictures [file rootname $::env(PICTURE_ZOOM_PNG)]_[incr number].png $group
  }
  foreach {path box} $pictures {
    lassign $box x0 y0 x1 y1
    set area [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
      [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]]
    save_image -area $area -width $::env(PICTURE_WIDTH) {*}$options $path
    puts "picture: $path of [format {%.1f %.1f %.1f %.1f} {*}$area] um"
  }
  set die [$block getDieArea]
  save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
  foreach {path box} [concat $pictures [list $::env(PICTURE_PNG) {}]] {
    if {![file exists $path]} {
      error "$path was not written"
    }
  }
  puts "picture: $::env(PICTURE_PNG)"
}

if {[catch draw message]} {
  puts "picture: $message"
  exit 1
}
exit
