# Clock balance of the top's registers against the partitions' leaves

# Rising edge of a clock at a pin, midway between early and late (ps)
proc clock_arrival {pin_name corner {clock clk}} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Partition's mean insertion by clock and corner, from its views (ps)
proc partition_insertion {} {
  set insertion {}
  foreach corner {slow fast} {
    set file $::env(LINK_VIEWS)/link_checker_$corner.clock
    if {![file exists $file]} {
      error "Clock spine: no $file for the partition's insertion at $corner"
    }
    dict for {clock time} [string trim [exec cat $file]] {
      dict set insertion $clock $corner $time
    }
  }
  return $insertion
}

# Partitions' leaf arrival at each corner: the pins' mean arrival plus the
# partition's mean insertion (ps)
proc leaf_targets {clock pins insertion} {
  set targets {}
  foreach corner {slow fast} {
    set arrivals [lmap pin $pins {clock_arrival $pin $corner $clock}]
    dict set targets $corner [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] \
      + [dict get $insertion $clock $corner]}]
  }
  return $targets
}
