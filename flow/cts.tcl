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

# SRAM CLOCK LEAD
# The SRAM inputs are written straight from flops, and their 50 ps hold needs
# hold buffers at FF while their setup has room. With a lead set, each SRAM
# gets a clock buffer of its own beside its clock pin, fed from the lowest
# tree net that brings the pin at least the clock lead ahead of the registers' mean
# at FF. This eases hold at the SRAM inputs and costs their setup as much,
# while the read path gains it. The buffer keeps the SRAM's load off the
# upper nets, which would otherwise slow every register below them.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2}]
}

proc driver_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

if {[info exists ::cfg(clock.sram_lead)] && $::cfg(clock.sram_lead) > 0} {
  if {"FF" ni $corners} {
    error "cts: the SRAM clock lead is set at FF, which this session does not time"
  }
  set registers [mean_clock_arrival $::cfg(scan.clock) FF]
  set buffer_master [[ord::get_db] findMaster [lindex $::cfg(clock.buffers) 0]]
  set index 0
  foreach entry $sram_clocks {
    set iterm [lindex $entry 0]
    set sram [$iterm getInst]
    set pin [sta::find_pin [$sram getName]/[[$iterm getMTerm] getName]]

    # Taps: the leaf and every tree net above it
    set taps {}
    set net [$iterm getNet]
    while {[set driver [driver_output $net]] ne ""} {
      lappend taps $net
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
    }

    # The buffer stands just outside the pin edge, and legalization moves it
    # to a free site.
    lassign [$iterm getAvgXY] found x y
    set box [$sram getBBox]
    set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    $buffer setLocation [expr {$x + $side * 2 * $dbu}] $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_sram_$index]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm Y] connect $output

    set best ""
    foreach tap $taps {
      [$buffer findITerm A] connect $tap
      estimate_parasitics -placement
      set lead [expr {$registers - [clock_arrival $pin FF]}]
      if {$best eq "" || $best_lead < $::cfg(clock.sram_lead) && $lead > $best_lead} {
        set best $tap
        set best_lead $lead
      }
      [$buffer findITerm A] disconnect
      if {$lead >= $::cfg(clock.sram_lead)} {
        break
      }
    }
    [$buffer findITerm A] connect $best
    puts [format "cts: %s on %s through %s, %.1f ps ahead of the registers at FF" [$sram getName] \
      [$best getName] [$buffer getName] $best_lead]
    incr index
  }
  global_connect
  estimate_parasitics -placement
}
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

# CLOCK WINDOW
# Where the settings name a window, the registers that it covers must be
# clocked within it at every corner of the session: no wider than the window,
# and with their mean at the stated lead over the reference clock pins. The
# top's payload stage both launches and captures the paths through the planes,
# and its lead over the port groups' clock pins sets the hold of the paths
# into it. The tree's own latency moves with the placement, so that lead is
# stated and not the latency.
if {[info exists ::cfg(clock.window_registers)]} {
  foreach scene $corners {
    set arrivals {}
    set references {}
    foreach inst [$block getInsts] {
      if {[string match $::cfg(clock.window_registers) [$inst getName]] && [is_register [$inst getMaster]]} {
        lappend arrivals [clock_arrival [sta::find_pin [$inst getName]/CLK] $scene]
      } elseif {[string match $::cfg(clock.window_reference) [$inst getName]]} {
        lappend references [clock_arrival [sta::find_pin [$inst getName]/$::cfg(clock.window_reference_pin)] $scene]
      }
    }
    if {[llength $arrivals] == 0 || [llength $references] == 0} {
      error "cts: no register matches $::cfg(clock.window_registers) or no instance $::cfg(clock.window_reference)"
    }
    set arrivals [lsort -real $arrivals]
    set early [lindex $arrivals 0]
    set late [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set reference [expr {[tcl::mathop::+ {*}$references] / [llength $references]}]
    set lead [expr {$mean - $reference}]
    set stated $::cfg(clock.window_lead.$scene)
    puts [format "cts: %d registers of %s clocked from %.1f to %.1f ps at %s, mean %.1f ps, %.1f ps after %s" \
      [llength $arrivals] $::cfg(clock.window_registers) $early $late $scene $mean $lead $::cfg(clock.window_reference)]
    if {$late - $early > $::cfg(clock.window)} {
      error [format "cts: the window at %s is %.1f ps wide, over %.1f ps" $scene [expr {$late - $early}] $::cfg(clock.window)]
    }
    if {abs($lead - $stated) > $::cfg(clock.window_tolerance)} {
      error [format "cts: the window's lead at %s is %.1f ps, stated %.1f ps within %.1f ps" $scene $lead $stated \
        $::cfg(clock.window_tolerance)]
    }
  }
}

save_stage cts
