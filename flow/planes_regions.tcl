# LAST-STAGE REGIONS
# The last stage of every plane exchanges the west and east ports, so its
# elements carry nearly every wire that crosses the band's vertical midline.
# Each element gets a stripe of its own across the midline, and the 32 stripes
# share the core's height, so that the crossings spread over every horizontal
# track instead of piling up where the placer would put them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set core [$block getCoreArea]
set core_bottom [$core yMin]
set core_top [$core yMax]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set half_width [expr {round($::cfg(regions.width) * $dbu / 2)}]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# A cell already held by another element's stripe stays there.
proc add_cell {cells inst} {
  upvar $cells found
  if {[$inst getRegion] eq "NULL" && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    dict set found [$inst getName] $inst
  }
}

# Element registers and arrival registers, by name
set registers [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^g_plane\[(\d+)\]\.u_plane\.g_stage\[3\]\.g_element\[(\d+)\]\.} $name -> plane element]} {
    dict lappend registers "$plane $element" $inst
  } elseif {[regexp {^g_plane\[(\d+)\]\.u_plane\.arrival_registered\[(\d+)\]} $name -> plane link]} {
    set element [expr {(($link >> 3) << 2) | ($link & 3)}]
    dict lappend registers "$plane $element" $inst
  }
}

set plane_count $::cfg(planes)
set port_count $::cfg(ports)
set stripes [expr {2 * $plane_count * 4}]
set rows [expr {round(double($core_top - $core_bottom) / $dbu / $row_height)}]
set row_dbu [expr {round($row_height * $dbu)}]
set grouped 0

for {set plane 0} {$plane < $plane_count && $::cfg(regions.last_stage)} {incr plane} {
  for {set element 0} {$element < 8} {incr element} {
    set upper [expr {(($element >> 2) << 3) | ($element & 3)}]
    set lower [expr {$upper + 4}]
    if {![dict exists $registers "$plane $element"]} {
      error "regions: no registers found for plane $plane, last-stage element $element"
    }
    set cells [dict create]
    foreach inst [dict get $registers "$plane $element"] {
      add_cell cells $inst
    }

    # Output muxes, the drivers of the element's two plane outputs
    foreach link [list [expr {$plane * $port_count + $upper}] [expr {$plane * $port_count + $lower}]] {
      set ports [list "deliver_valid\[$link\]"]
      for {set bit 0} {$bit < 32} {incr bit} {
        lappend ports "deliver_data\[[expr {32 * $link + $bit}]\]"
      }
      foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
          error "regions: port $port is not in the design"
        }
        foreach iterm [[$bterm getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            add_cell cells [$iterm getInst]
          }
        }
      }
    }

    # Logic one cell from the registers: the select and result cells behind
    # them and the activity cells ahead of the arrival registers
    foreach inst [dict get $registers "$plane $element"] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            if {![$load isOutputSignal] && ![is_register [[$load getInst] getMaster]]} {
              add_cell cells [$load getInst]
            }
          }
        } elseif {$pin eq "D"} {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && ![is_register [[$driver getInst] getMaster]]} {
              add_cell cells [$driver getInst]
            }
          }
        }
      }
    }

    # Stripe, counted from the top. The two elements fed by one stage-2
    # element (north and south outputs of one column pair) are neighbours, and
    # each plane's eight stripes are one block, so the earlier stages of a
    # plane can sit level with the stripes that they feed.
    set rank [expr {8 * $plane + 2 * ($element & 3) + ($element >> 2)}]
    set first_row [expr {round(double($rank) * $rows / $stripes)}]
    set last_row [expr {round(double($rank + 1) * $rows / $stripes)}]
    set y_high [expr {$core_top - $first_row * $row_dbu}]
    set y_low [expr {$core_top - $last_row * $row_dbu}]
    set name "last_stage_${plane}_${element}"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $::cfg(regions.type)
    odb::dbBox_create $region [expr {$middle - $half_width}] $y_low [expr {$middle + $half_width}] $y_high
    foreach inst [dict values $cells] {
      $region addInst $inst
    }
    incr grouped [dict size $cells]
    puts [format "regions: %s holds %d cells in y %.3f to %.3f um" $name [dict size $cells] \
      [expr {double($y_low) / $dbu}] [expr {double($y_high) / $dbu}]]
  }
}
if {$::cfg(regions.last_stage)} {
  puts [format "regions: %d cells in %d stripes %.1f um wide across x = %.3f um" $grouped $stripes \
    $::cfg(regions.width) [expr {double($middle) / $dbu}]]
}

# PLANE SLABS
# Every stage carries about as many wires across each column of the band as
# the last stage does across the midline, so the rest of each plane gets a
# slab of a quarter of the core's height, the one that holds its stripes.
# Cells take the plane of the registers and ports they are wired to, through
# nets of a few pins only, so that the shared clock, reset, strobe and egress
# nets give no plane to their cells.
if {$::cfg(regions.planes)} {
  set plane_of [dict create]
  foreach key [dict keys $registers] {
    foreach inst [dict get $registers $key] {
      dict set plane_of [$inst getName] [lindex $key 0]
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^g_plane\[(\d+)\]\.u_plane\.} [plain_name $inst] -> plane]} {
      dict set plane_of [$inst getName] $plane
    }
  }
  set links_per_plane $port_count
  foreach bterm [$block getBTerms] {
    if {![regexp {^(dispatch|deliver)_(\w+)\[(\d+)\]$} [$bterm getName] -> side bus bit]} {
      continue
    }
    set width [dict get {active 1 dest 4 result 1 valid 1 data 32 free -1} $bus]
    if {$width < 0 || [$bterm getNet] eq "NULL"} {
      continue
    }
    set plane [expr {$bit / $width / $links_per_plane}]
    foreach iterm [[$bterm getNet] getITerms] {
      dict set plane_of [[$iterm getInst] getName] $plane
    }
  }

  set cells_by_name [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getRegion] eq "NULL" && [[$inst getMaster] getType] eq "CORE"} {
      dict set cells_by_name [$inst getName] $inst
    }
  }
  set max_pins $::cfg(regions.slab_net_pins)
  for {set pass 0} {$pass < 40} {incr pass} {
    set labelled 0
    dict for {name inst} $cells_by_name {
      if {[dict exists $plane_of $name]} {
        continue
      }
      set seen {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $max_pins} {
          continue
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {$other_name ne $name && [dict exists $plane_of $other_name]} {
            lappend seen [dict get $plane_of $other_name]
          }
        }
      }
      set seen [lsort -unique $seen]
      if {[llength $seen] == 1} {
        dict set plane_of $name [lindex $seen 0]
        incr labelled
      }
    }
    if {$labelled == 0} {
      break
    }
  }

  # Regions are closed to every cell outside them, so each slab leaves rows
  # free at its top and bottom for the port buffers, the shared logic and the
  # buffers of the clock tree and of repair, and it stops at the stripes.
  set slab_rows [expr {double($rows) / $plane_count}]
  set margin_rows $::cfg(regions.slab_margin_rows)
  for {set plane 0} {$plane < $plane_count} {incr plane} {
    set y_high [expr {$core_top - (round($plane * $slab_rows) + $margin_rows) * $row_dbu}]
    set y_low [expr {$core_top - (round(($plane + 1) * $slab_rows) - $margin_rows) * $row_dbu}]
    set region [odb::dbRegion_create $block "plane_$plane"]
    $region setRegionType $::cfg(regions.type)
    if {$::cfg(regions.last_stage)} {
      odb::dbBox_create $region [$core xMin] $y_low [expr {$middle - $half_width}] $y_high
      odb::dbBox_create $region [expr {$middle + $half_width}] $y_low [$core xMax] $y_high
    } else {
      odb::dbBox_create $region [$core xMin] $y_low [$core xMax] $y_high
    }
    set count 0
    dict for {name inst} $cells_by_name {
      if {[dict exists $plane_of $name] && [dict get $plane_of $name] == $plane} {
        $region addInst $inst
        incr count
      }
    }
    puts [format "regions: plane_%d holds %d cells in y %.3f to %.3f um" $plane $count \
      [expr {double($y_low) / $dbu}] [expr {double($y_high) / $dbu}]]
  }
  set free 0
  dict for {name inst} $cells_by_name {
    if {[$inst getRegion] eq "NULL"} {
      incr free
    }
  }
  puts "regions: $free cells belong to no plane and stay free"
}

# STRAP COLUMNS
# The vias from the rails up to each M5 strap pair take M4 tracks in the
# strap's column, and in the band's middle every crossing wire passes
# through those columns. Blockages over them keep the cells and their pin
# wiring out, so that the through wires get what is left. A column with a tap
# or end cap under it gets a soft blockage, which only global placement
# keeps.
if {$::cfg(regions.strap_keepout) > 0} {
  set reach [expr {round($::cfg(regions.strap_span) * $dbu / 2)}]
  set margin [expr {round($::cfg(regions.strap_keepout) * $dbu)}]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set columns {}
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap low high
    if {[llength $columns] > 0 && $low - [lindex $columns end 1] < $margin} {
      lset columns end 1 [expr {max($high, [lindex $columns end 1])}]
    } else {
      lappend columns [list $low $high]
    }
  }
  set blocked 0
  set soft 0
  foreach column $columns {
    lassign $column low high
    if {abs(($low + $high) / 2 - $middle) > $reach} {
      continue
    }
    set x_low [expr {$low - $margin}]
    set x_high [expr {$high + $margin}]
    set hard 1
    foreach inst [$block getInsts] {
      if {[$inst isFixed]} {
        set box [$inst getBBox]
        if {[$box xMax] > $x_low && [$box xMin] < $x_high} {
          set hard 0
          break
        }
      }
    }
    set region [list [expr {double($x_low) / $dbu}] [expr {double($core_bottom) / $dbu}] \
      [expr {double($x_high) / $dbu}] [expr {double($core_top) / $dbu}]]
    if {$hard} {
      create_blockage -region $region
    } else {
      create_blockage -region $region -soft
      incr soft
    }
    incr blocked
  }
  puts [format "regions: %d M5 strap columns within %.1f um of the midline kept free of cells, %d of them soft" \
    $blocked [expr {$::cfg(regions.strap_span) / 2}] $soft]
}
