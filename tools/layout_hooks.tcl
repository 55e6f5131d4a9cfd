# The router's tree builder spends skew on data paths unless a limit bounds
# it, and the port registers must stay near the mean clock arrival.
proc tree_options {} {
  return [list -max_skew $::cfg(clock.max_skew)]
}

# Every switching port keeps a buffer of its own, which repair would
# otherwise take out where the buffer stands alone behind an input. Where a
# level's settings price area against period, the repairs get that price.
proc router_settings {} {
  set_opt_config -keep_port_buffers 1
  if {[info exists ::cfg(repair.area_per_period)]} {
    set_opt_config -area_per_period $::cfg(repair.area_per_period)
  }
}

# By default the router's hold repair also pads ends that meet the margin
# narrowly. A level whose settings ask for it pads only the ends under the
# margin.
proc hold_options {} {
  if {[info exists ::cfg(repair.hold_only_failing)] && $::cfg(repair.hold_only_failing)} {
    return [list -hold_missed_only]
  }
  return {}
}
