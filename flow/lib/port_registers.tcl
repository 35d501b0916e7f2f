# Port registers and their clock arrival against the mean of their clock

# Registers that a group of ports reaches or is reached from, by name
proc port_registers {patterns} {
  set ports [get_ports $patterns]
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

# Earliest and latest register of each port group, at each corner
proc report_port_skew {clock groups limit} {
  dict for {group patterns} $groups {
    set offsets [port_register_offsets $clock [port_registers $patterns]]
    set lines {}
    foreach corner [lsort -unique [concat {*}[lmap {name corners} $offsets {dict keys $corners}]]] {
      set values [lmap {name corners} $offsets {dict get $corners $corner}]
      set over [llength [lmap value $values {expr {abs($value) > $limit ? 1 : [continue]}}]]
      lappend lines [format "%s %+.1f to %+.1f ps, %d over %.0f ps" $corner \
        [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}] \
        $over [expr {$limit * 1e12}]]
    }
    puts "Port skew: $group ([dict size $offsets] registers on $clock): [join $lines {; }]"
  }
}

# Late registers on a buffer of their own
# A register more than the limit late moves to a new tree buffer, driven
# from the lowest net up its branch at which the register, one leaf stage
# later, would arrive no more than the target after the mean. The late
# registers of one leaf share a buffer, which stands beside the driver of
# that net, so that the long wire to the registers loads the new buffer
# alone. Hanging them straight on the higher net, or the buffer among them,
# loaded that net, and the other branches below it came up to 20 ps later.
# Returns the nets that changed.
proc buffer_late_registers {clock registers limit target corner} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set mean [dict get [clock_means $clock] $corner]
  set sources {}
  dict for {name corners} [port_register_offsets $clock $registers] {
    set offset [dict get $corners $corner]
    if {$offset <= $limit} continue
    set clock_pin [[sta::sta_to_db_inst [dict get $registers $name]] findITerm CLK]
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set stage [expr {$offset + $mean - [buffer_input_arrival $clock [$driver getInst] $corner]}]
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
    set source_name [lindex $nets 0]
    set source [$block findNet $source_name]
    set buffer [odb::dbInst_create $block $master clkbuf_port_[incr ::port_clock_buffers]]
    set net [odb::dbNet_create $block [$buffer getName]_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    dict set changed $source_name $source
    foreach clock_pin $clock_pins {
      dict set changed [[$clock_pin getNet] getName] [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
    }
    lassign [[[$source getFirstOutput] getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set changed [$net getName] $net
  }
  puts "Port skew: [dict size $sources] buffers for late registers on $clock"
  return $changed
}
