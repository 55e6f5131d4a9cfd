set level $::env(ARCS_LEVEL)
set lef $::env(ARCS_LEF)
set libraries $::env(ARCS_LIBERTY)
set clocks $::env(ARCS_CLOCKS)
set summary_path $::env(ARCS_SUMMARY)
set slew_ps [expr {[info exists ::env(ARCS_SLEW_PS)] ? $::env(ARCS_SLEW_PS) : 20}]

# Ports of other clocks than the first, as CLOCK=PATTERN words, and inputs
# that are asynchronous at the pins and keep only a setup arc.
set clock_of {}
foreach word [expr {[info exists ::env(ARCS_CLOCK_OF)] ? $::env(ARCS_CLOCK_OF) : ""}] {
  lassign [split $word =] clock pattern
  lappend clock_of [regsub -all {([][])} $pattern {\\\1}] $clock
}
set asynchronous [expr {[info exists ::env(ARCS_ASYNCHRONOUS)] ? $::env(ARCS_ASYNCHRONOUS) : ""}]

# SIGNAL PINS OF THE ABSTRACT
set ports {}
set handle [open $lef]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[info exists pin] && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
    dict set ports $pin direction [string tolower $direction]
  } elseif {[info exists pin] && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
    dict set ports $pin use $use
  } elseif {[info exists pin] && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    unset pin
  }
}
close $handle
set ports [dict filter $ports script {pin properties} {
  expr {![dict exists $properties use] || [dict get $properties use] ni {POWER GROUND}}
}]
if {[dict size $ports] == 0} {
  error "arcs: $lef has no signal pins"
}

# PINS AND ARCS OF A TIMING VIEW
# The router writes one group a line and each one-dimensional table on one
# line, which this reader relies on.
proc read_view {path} {
  set pins {}
  set templates {}
  set stack {}
  set cells 0
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> type name]} {
      lappend stack [list $type $name]
      switch $type {
        cell { incr cells }
        pin {
          set pin $name
          dict set pins $pin clock false
          dict set pins $pin direction ""
          dict set pins $pin arcs {}
        }
        timing { set timing [dict create related "" type combinational tables {}] }
      }
      continue
    }
    if {[regexp {^\s*\}\s*$} $line]} {
      lassign [lindex $stack end] type name
      set stack [lrange $stack 0 end-1]
      if {$type eq "timing" && [info exists pin]} {
        dict set pins $pin arcs [linsert [dict get $pins $pin arcs] end $timing]
      } elseif {$type eq "pin"} {
        unset -nocomplain pin
      }
      continue
    }
    lassign [lindex $stack end] type name
    if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
      if {$type eq "pin" && $key in {direction clock}} {
        dict set pins $pin $key $value
      } elseif {$type eq "timing" && $key eq "related_pin"} {
        dict set timing related $value
      } elseif {$type eq "timing" && $key eq "timing_type"} {
        dict set timing type $value
      }
    } elseif {$type eq "lu_table_template" && [regexp {^\s*index_1\s*\(\s*"([^"]*)"} $line -> index]} {
      dict set templates $name [split $index ,]
    } elseif {[lindex $stack end-1 0] eq "timing" && [regexp {^\s*values\s*\(\s*"([^"]*)"\s*\)\s*;} $line -> values]} {
      dict set timing tables $type [list [lindex $stack end 1] [split $values ,]]
    }
  }
  close $handle
  if {$cells != 1} {
    error "arcs: $path holds $cells cells, not one"
  }
  return [list $pins $templates]
}

# A one-dimensional table read at the given input slew.
proc table_at {templates table slew} {
  lassign $table template values
  set index [dict get $templates $template]
  for {set point 1} {$point < [llength $index]} {incr point} {
    if {$slew <= [lindex $index $point] || $point == [llength $index] - 1} {
      set low [lindex $index $point-1]
      set high [lindex $index $point]
      set share [expr {($slew - $low) / ($high - $low)}]
      return [expr {[lindex $values $point-1] + $share * ([lindex $values $point] - [lindex $values $point-1])}]
    }
  }
}

proc clock_of_port {port} {
  foreach {pattern clock} $::clock_of {
    if {[string match $pattern $port]} {
      return $clock
    }
  }
  return [lindex $::clocks 0]
}

proc has_arc {arcs related type} {
  foreach arc $arcs {
    if {[dict get $arc related] eq $related && [dict get $arc type] eq $type} {
      return 1
    }
  }
  return 0
}

# CHECKS
set summary [open $summary_path w]
puts $summary [join {level corner clock min_rise_ps max_rise_ps slew_ps} \t]
set failed 0
foreach library $libraries {
  set name [file rootname [file tail $library]]
  regexp {_([A-Z]+)$} $name -> corner
  lassign [read_view $library] pins templates
  set faults {}
  set setup 0
  set hold 0
  set outputs 0
  set through 0

  # Inputs that reach an output through logic alone, such as the planes'
  # payload, are timed by the combinational arcs of that output.
  set combinational {}
  dict for {pin properties} $pins {
    foreach arc [dict get $properties arcs] {
      if {[dict get $arc type] eq "combinational"} {
        dict set combinational [dict get $arc related] 1
      }
    }
  }

  dict for {port properties} $ports {
    if {![dict exists $pins $port]} {
      lappend faults "$port is in the abstract and not in the view"
      continue
    }
    set pin [dict get $pins $port]
    set arcs [dict get $pin arcs]
    if {[dict get $pin direction] ne [dict get $properties direction]} {
      lappend faults "$port is [dict get $properties direction] in the abstract and [dict get $pin direction] in the view"
      continue
    }
    if {$port in $clocks} {
      if {[dict get $pin clock] ne "true"} {
        lappend faults "$port is not a clock in the view"
      }
      foreach type {min_clock_tree_path max_clock_tree_path} {
        set found {}
        foreach arc $arcs {
          if {[dict get $arc type] eq $type && [dict exists $arc tables cell_rise]} {
            set found [table_at $templates [dict get $arc tables cell_rise] $slew_ps]
          }
        }
        if {$found eq ""} {
          lappend faults "$port has no $type"
        }
        dict set insertion $port $type $found
      }
      if {![has_arc $arcs $port minimum_period]} {
        lappend faults "$port has no minimum period"
      }
      continue
    }
    set clock [clock_of_port $port]
    if {[dict get $properties direction] eq "input" && [dict exists $combinational $port]
        && ![has_arc $arcs $clock setup_rising]} {
      incr through
    } elseif {[dict get $properties direction] eq "input"} {
      if {[has_arc $arcs $clock setup_rising]} {
        incr setup
      } else {
        lappend faults "$port has no setup arc to $clock"
      }
      if {$port ni $asynchronous} {
        if {[has_arc $arcs $clock hold_rising]} {
          incr hold
        } else {
          lappend faults "$port has no hold arc to $clock"
        }
      }
    } elseif {[has_arc $arcs $clock rising_edge]} {
      incr outputs
    } else {
      lappend faults "$port has no clock-to-output arc from $clock"
    }
  }
  dict for {pin properties} $pins {
    if {![dict exists $ports $pin]} {
      lappend faults "$pin is in the view and not in the abstract"
    }
  }

  foreach clock $clocks {
    if {[info exists insertion] && [dict exists $insertion $clock]} {
      puts $summary [join [list $level $corner $clock [format %.1f [dict get $insertion $clock min_clock_tree_path]] \
        [format %.1f [dict get $insertion $clock max_clock_tree_path]] $slew_ps] \t]
    }
  }
  unset -nocomplain insertion
  if {[llength $faults]} {
    incr failed
    puts "FAIL handoff_arcs/$name: [llength $faults] faults against $lef"
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
  } else {
    puts "PASS handoff_arcs/$name: [dict size $ports] pins, clocks $clocks, $setup inputs with setup and $hold with hold arcs,\
      $through inputs with combinational arcs only, $outputs outputs with clock-to-output arcs"
  }
}
close $summary
if {$failed} {
  exit 1
}
