source $::env(FLOW_DIR)/load.tcl
read_db [layout_output placed.odb]
read_timing_setup
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers around them. Their clock pins are taken off the
# clock before the tree is built and hung on the register tree afterwards.
set sram_clocks {}
if {[info exists ::cfg(macros.master)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::cfg(macros.master)} {
      foreach pin $::cfg(keepout.clock_pins) {
        set iterm [$inst findITerm $pin]
        lappend sram_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
}

# CLOCK TREE
# SLVT buffers of the BUFx12 class on M5-sized wires keep the insertion delay
# short, and the skew limit keeps the port registers near the mean. The wires
# take M5's values from the timing setup. The tree's buffers are the one
# exception to the level's threshold rule.
unset_dont_use [get_lib_cells [lmap name [concat $::cfg(clock.buffers) $::cfg(clock.root_buffer)] {string cat */ $name}]]
clock_tree_synthesis -buf_list $::cfg(clock.buffers) -root_buf $::cfg(clock.root_buffer) \
  -sink_clustering_size $::cfg(clock.cluster_size) -sink_clustering_max_diameter $::cfg(clock.cluster_diameter) \
  -apply_ndr none {*}[tree_options]
threshold_policy

# Leaf nets that the SRAMs' own clock net grew into, through the tree's
# buffers alone, each with its driver's place. Nets behind a clock gate are
# left out, since an SRAM there would be clocked only while the gate is open.
proc leaf_drivers {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match BUF* $master]} {
        lappend frontier [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0} {
      lassign [$driver getAvgXY] found x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}

# Each SRAM joins the leaf net whose driver stands nearest its clock pin, so
# that it sees the registers' latency.
foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf [leaf_drivers $root] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "cts: %s joins %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# PORT BUDGETS AFTER THE TREE
estimate_parasitics -placement
read_tree_sdc
report_stage_timing cts_built

# REPAIR
repair_design
repair_setup $::cfg(repair.setup_margin)
repair_hold $::cfg(repair.hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts

# INSERTION DELAY
# The tree must come out at the insertion delay that the floorplan notes state
# for the level, since the top balances its clock pins by it.
if {[info exists ::cfg(clock.insertion_delay)]} {
  set latency [mean_clock_arrival $::cfg(scan.clock) $corner]
  if {abs($latency - $::cfg(clock.insertion_delay)) > $::cfg(clock.insertion_tolerance)} {
    error [format "cts: insertion delay %.1f ps at %s, stated %.1f ps within %.1f ps" $latency $corner \
      $::cfg(clock.insertion_delay) $::cfg(clock.insertion_tolerance)]
  }
}

save_stage cts
