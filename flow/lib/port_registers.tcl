# Port registers and their clock arrival against the mean of their clock

# Registers that a group of ports reaches or is reached from, by name
proc port_registers {patterns} {
  return [port_path_registers [get_ports $patterns]]
}

proc port_path_registers {ports} {
  set inputs [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
  set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[sta::get_fanout -from $inputs -endpoints_only -only_cells]
  }
  if {[llength $outputs]} {
    lappend cells {*}[sta::get_fanin -to $outputs -startpoints_only -only_cells]
  }
  set found {}
  foreach cell $cells {
    dict set found [get_full_name $cell] $cell
  }
  return $found
}

# Mean clock arrival of every register of a clock, by corner, in seconds
proc clock_means {clock} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock]} {
    error "port registers: $clock reaches no register"
  }
  set sums {}
  set count 0
  dict for {pin corners} [dict get $latencies $clock] {
    dict for {corner time} $corners {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + $time}]
    }
    incr count
  }
  return [dict map {corner sum} $sums {expr {$sum / $count}}]
}

# {register {corner offset}}: each register's clock arrival less the mean of
# every register of the clock, in seconds
proc port_register_offsets {clock registers} {
  set means [clock_means $clock]
  set offsets {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set name [get_full_name [$pin instance]]
    if {![dict exists $registers $name]} continue
    dict for {corner time} $corners {
      dict set offsets $name $corner [expr {$time - [dict get $means $corner]}]
    }
  }
  return $offsets
}

# Clock arrival at a buffer's input, at one corner, in seconds
proc buffer_input_arrival {clock inst corner} {
  set pin [get_pins [$inst getName]/A]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $arrival $clock $corner]
}

# A new branch of two tree buffers from a clock net to a set of clock pins
# The first buffer stands beside the net's driver, so that the long wire
# loads it alone, and the second at (x, y), beside the pins, so that their
# slew stays that of a short wire. Returns the nets that changed.
proc clock_branch {source clock_pins x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set changed [dict create [$source getName] $source]
  set input $source
  lassign [[[$source getFirstOutput] getInst] getLocation] driver_x driver_y
  foreach location [list [list $driver_x $driver_y] [list $x $y]] {
    set buffer [odb::dbInst_create $block $master clkbuf_branch_[incr ::clock_branch_buffers]]
    set net [odb::dbNet_create $block [$buffer getName]_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    dict set changed [$net getName] $net
    set input $net
  }
  foreach clock_pin $clock_pins {
    if {[$clock_pin getNet] ne "NULL"} {
      dict set changed [[$clock_pin getNet] getName] [$clock_pin getNet]
      $clock_pin disconnect
    }
    $clock_pin connect $input
  }
  return $changed
}

# Figures by corner, as "slow +1.0 ps, fast +2.0 ps", from {corner seconds}
proc corner_picoseconds {times {style %+.1f}} {
  return [join [lmap {corner value} $times {format "%s $style ps" $corner [expr {$value * 1e12}]}] {, }]
}

# Spread of register offsets at one corner and how many exceed the limit
proc offset_spread {offsets corner limit} {
  set values [lmap {name corners} $offsets {dict get $corners $corner}]
  set over [llength [lmap value $values {expr {abs($value) > $limit ? 1 : [continue]}}]]
  return [format "%s %+.1f to %+.1f ps, %d over %.0f ps" $corner \
    [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}] \
    $over [expr {$limit * 1e12}]]
}

# Earliest and latest register of each port group, at each corner
proc report_port_skew {clock groups limit} {
  dict for {group patterns} $groups {
    set offsets [port_register_offsets $clock [port_registers $patterns]]
    set corners [lsort -unique [concat {*}[lmap {name corners} $offsets {dict keys $corners}]]]
    set lines [lmap corner $corners {offset_spread $offsets $corner $limit}]
    puts "Port skew: $group ([dict size $offsets] registers on $clock): [join $lines {; }]"
  }
}

# The register that the SDC's port budgets count from, against the mean
proc report_reference_pin {clock} {
  set means [clock_means $clock]
  set names [array names ::clock_arrival::chosen $clock,*]
  if {![llength $names]} {
    error "port budgets: the SDC chose no reference pin for $clock"
  }
  foreach name $names {
    set pin $::clock_arrival::chosen($name)
    set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    set offsets [dict map {corner time} $times {expr {$time - [dict get $means $corner]}}]
    puts "Port budgets: reference pin [get_full_name $pin] of $clock, [corner_picoseconds $offsets] from the mean"
  }
}

# Ports that carry a late arrival of a clock
# These are the ports whose setup is timed against the clock. The test
# controls drop out, because the flow leaves their setup false and sign-off
# holds them constant.
proc clock_ports {clock} {
  sta::worst_slack_cmd max
  set found {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        if {[regexp {^\S+ \S+ \S+ (\S+) } [[$paths next] tag] -> name] && $name eq $clock} {
          dict set found [get_full_name $port] $port
        }
      }
      $paths finish
    }
  }
  return [dict values $found]
}

# Every register on a port path of a clock, at each corner
# The registers are found with the held ports at 0, as in sign-off's
# functional mode. Left free, the reset synchroniser's test bypass carries
# the reset port to every register that it resets. The registers are ranked
# by the size of their offset, early or late. Those outside the plan's port
# groups are listed, since the port skew lines leave them out.
proc report_port_registers {clock groups limit count held} {
  set_case_analysis 0 [get_ports $held]
  set ports [clock_ports $clock]
  set registers [port_path_registers $ports]
  unset_case_analysis [get_ports $held]
  set offsets [port_register_offsets $clock $registers]
  if {![dict size $offsets]} {
    error "port registers: no $clock register on a port path"
  }
  set grouped [port_registers [concat {*}[dict values $groups]]]
  set outside [lmap name [dict keys $offsets] {expr {[dict exists $grouped $name] ? [continue] : $name}}]
  set corners [dict keys [lindex [dict values $offsets] 0]]
  set lines [lmap corner $corners {offset_spread $offsets $corner $limit}]
  puts "Port registers: [dict size $offsets] on $clock from [llength $ports] ports, [join $lines {; }]"

  set ranked [lsort -real -decreasing -index 0 [lmap {name times} $offsets {
    list [tcl::mathfunc::max {*}[lmap value [dict values $times] {expr {abs($value)}}]] $name
  }]]
  foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
    set name [lindex $entry 1]
    puts "Port registers: largest $name [corner_picoseconds [dict get $offsets $name]]"
  }
  puts "Port registers: [llength $outside] outside the port groups"
  foreach name $outside {
    puts "Port registers: outside $name [corner_picoseconds [dict get $offsets $name]]"
  }
}

# Slew at register and macro clock pins, at each corner
# The worst pins at the first corner are listed with their slew at every
# corner.
proc report_clock_slew {limit count} {
  sta::worst_slack_cmd max
  set pins [sta::all_registers -clock_pins]
  if {![llength $pins]} {
    error "clock slew: no register clock pin"
  }
  set slews {}
  foreach corner [sta::scenes] {
    set scene [list [sta::find_scene $corner]]
    foreach pin $pins {
      set vertex [lindex [$pin vertices] 0]
      set edges [lmap edge {rise fall} {$vertex slew_scenes_string $edge $scene max 0 6}]
      foreach slew $edges {
        if {![string is double -strict $slew]} {
          error "clock slew: no slew at [get_full_name $pin] at $corner ($edges)"
        }
      }
      dict set slews [get_full_name $pin] $corner [sta::time_ui_sta [tcl::mathfunc::max {*}$edges]]
    }
  }

  set lines {}
  foreach corner [sta::scenes] {
    set values [lmap {name times} $slews {dict get $times $corner}]
    set over [llength [lmap value $values {expr {$value > $limit ? 1 : [continue]}}]]
    lappend lines [format "%s worst %.1f ps, %d over %.0f ps" $corner \
      [expr {[tcl::mathfunc::max {*}$values] * 1e12}] $over [expr {$limit * 1e12}]]
  }
  puts "Clock slew: [dict size $slews] register and macro clock pins, [join $lines {; }]\
    (the limit is sign-off's at the typical corner, which the flow does not load)"

  set first [lindex [sta::scenes] 0]
  set ranked [lsort -real -decreasing -index 0 [lmap {name times} $slews {list [dict get $times $first] $name}]]
  foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
    set name [lindex $entry 1]
    puts "Clock slew: $name [corner_picoseconds [dict get $slews $name] %.1f]"
  }
}

# Late registers on a branch of their own
# A register more than the limit late moves to a new two-buffer branch
# (clock_branch), driven from the lowest net up its branch at which the
# register would arrive no more than the target after the mean. Its arrival
# there is taken as the net's arrival plus its old leaf stage and 20 ps for
# the second buffer. The late registers of one leaf share a branch. Hanging
# them straight on the higher net, or one buffer among them, loaded that net,
# and the other branches below it came up to 20 ps later, while one buffer
# beside the driver left 70 ps of slew at the registers at the far end.
# Returns the nets that changed.
proc buffer_late_registers {clock registers limit target corner} {
  set block [ord::get_db_block]
  set mean [dict get [clock_means $clock] $corner]
  set sources {}
  dict for {name corners} [port_register_offsets $clock $registers] {
    set offset [dict get $corners $corner]
    if {$offset <= $limit} continue
    set clock_pin [[sta::sta_to_db_inst [dict get $registers $name]] findITerm CLK]
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set stage [expr {$offset + $mean - [buffer_input_arrival $clock [$driver getInst] $corner] + 20e-12}]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set arrival [buffer_input_arrival $clock [$driver getInst] $corner]
      if {$arrival + $stage - $mean <= $target} break
      set driver [$net getFirstOutput]
    }
    dict lappend sources [list [$net getName] [[$clock_pin getNet] getName]] $clock_pin
  }

  set changed {}
  dict for {nets clock_pins} $sources {
    set sum_x 0
    set sum_y 0
    foreach clock_pin $clock_pins {
      lassign [[$clock_pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $clock_pins]
    set changed [dict merge $changed [clock_branch [$block findNet [lindex $nets 0]] $clock_pins \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
  }
  puts "Port skew: [dict size $sources] branches for late registers on $clock"
  return $changed
}

# SRAM clock pins on branches of their own
# Each SRAM's clock pin gets a two-buffer branch (clock_branch) from the net
# of the register tree whose arrival, plus the branch's delay, comes nearest
# to the target offset from the mean; of the nets within 5 ps of that, the
# one with the nearest driver. The branch's delay is first taken as
# branch_delay for the two buffers and wire_delay for each micron between
# the net's driver and the clock pin. The branch is then timed, and while
# it misses the target by more than 10 ps, it is built again from another
# net, with the estimate corrected by the miss, three times at most.
# Returns the branches' last buffers, by SRAM.
proc sram_clock_branches {clock detached target corner branch_delay wire_delay} {
  set block [ord::get_db_block]
  set mean [dict get [clock_means $clock] $corner]
  set dbu [$block getDbUnitsPerMicron]
  set branches {}
  foreach {iterm root} $detached {
    lassign [$iterm getAvgXY] found x y
    set candidates {}
    set nets [list $root]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_branch_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend nets $output
        set times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise]
        if {![dict exists $times $clock $corner]} continue
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        set delay [expr {$branch_delay + $wire_delay * $distance / $dbu}]
        lappend candidates [list [expr {[dict get $times $clock $corner] + $delay - $mean}] $distance $output]
      }
    }
    if {![llength $candidates]} {
      error "no buffered net below [$root getName] for [[$iterm getInst] getName]"
    }

    set box [[$iterm getInst] getBBox]
    set gap [expr {2 * $dbu}]
    set bx [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 3 * $gap : [$box xMax] + $gap}]
    set correction 0.0
    for {set round 1} {$round <= 3} {incr round} {
      set ranked [lsort -real -index 0 [lmap candidate $candidates {
        lassign $candidate predicted distance net
        list [expr {abs($predicted + $correction - $target)}] $distance $net $predicted
      }]]
      set best [lindex $ranked 0 0]
      set near [lmap candidate $ranked {expr {[lindex $candidate 0] <= $best + 5e-12 ? $candidate : [continue]}}]
      lassign [lindex [lsort -integer -index 1 $near] 0] miss distance source predicted
      clock_branch $source [list $iterm] $bx $y
      set last clkbuf_branch_$::clock_branch_buffers
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set times [::clock_arrival::at_vertex [lindex [[get_pins $last/Y] vertices] 0] rise]
      set offset [expr {[dict get $times $clock $corner] - $mean}]
      puts [format "Clock tree: %s on a branch from %s, %.1f um away, %+.1f ps from the mean (%+.1f ps estimated)" \
        [[$iterm getInst] getName] [$source getName] [expr {$distance / double($dbu)}] [expr {$offset * 1e12}] \
        [expr {($predicted + $correction) * 1e12}]]
      if {abs($offset - $target) <= 10e-12 || $round == 3} break
      set correction [expr {$correction + $offset - $predicted - $correction}]
      set first [$block findInst clkbuf_branch_[expr {$::clock_branch_buffers - 1}]]
      set second [$block findInst $last]
      $iterm disconnect
      foreach buffer [list $second $first] {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
      }
    }
    dict set branches [[$iterm getInst] getName] $last
  }
  return $branches
}

# Clock arrival of each SRAM against the mean, from its branch's last buffer
proc report_sram_clocks {clock branches limit} {
  set means [clock_means $clock]
  sta::worst_slack_cmd max
  dict for {sram buffer} $branches {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $buffer/Y] vertices] 0] rise]
    set lines {}
    dict for {corner time} [dict get $arrival $clock] {
      set offset [expr {$time - [dict get $means $corner]}]
      lappend lines [format "%s %+.1f ps" $corner [expr {$offset * 1e12}]]
      if {abs($offset) > $limit} {
        error "SRAM $sram clocked [format %+.1f [expr {$offset * 1e12}]] ps from the mean at $corner"
      }
    }
    puts "Clock tree: $sram at [join $lines {, }] from the mean"
  }
}
