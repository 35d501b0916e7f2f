# holme_lbc after the clock tree
#
# The tree builder has clocked the top's registers and clock gates. Here the
# partitions get their spine, which runs up the east margin, where a buffer
# can stand every 60 um, to a root at the column's mid-height. From there a
# binary tree of equal branches reaches a point in each channel above a
# partition, and a tap beside that partition's clk pin. Every pin thus sees
# the same cells and wire lengths, at every corner. The top's registers are
# then delayed to the partitions' leaf arrival, the pins' arrival plus the
# partition's own insertion, because both levels count their port budgets
# from their own registers.

source $::env(FLOW_LIB)/sram_clock_attach.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_cell $::env(CTS_BUF_LIST)
set delay_cell BUFx4_ASAP7_75t_L
set segment 60.0

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# Rising clk edge at a pin, midway between early and late (ps)
proc clock_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Buffers along a path of points (um), every segment um at most, that move
# the loads behind them. insert_buffer appends a number to the names, from
# one count for cells and nets, so a net given the cells' name can share
# its name with a cell; the parasitics reader then takes the net's nodes
# for that cell's pins (STA-1652) and drops them.
proc buffer_path {net loads points cell segment name} {
  set buffer ""
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $segment)))}]
    for {set i 1} {$i <= $count} {incr i} {
      set location [list [expr {$x0 + ($x1 - $x0) * $i / $count}] [expr {$y0 + ($y1 - $y0) * $i / $count}]]
      set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $location \
        -buffer_name $name -net_name ${name}_net]
      set net [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
    }
    lassign $point x0 y0
  }
  return $net
}

# Partitions from south to north, with the channel height above each
foreach {iterm net} $::partition_clock_pins {
  $iterm connect $net
}
estimate_parasitics -placement
set port_net [[[$block findBTerm clk] getNet] getName]
set register_pins {}
foreach iterm [[$block findNet $port_net] getITerms] {
  if {[[$iterm getInst] getName] ni [lmap {pin net} $::partition_clock_pins {[$pin getInst] getName}]} {
    lappend register_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set links [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
  [lmap {iterm net} $::partition_clock_pins {$iterm getInst}]]
set pins [lmap link $links {format %s/clk [$link getName]}]
set channels {}
foreach link $links next [lrange $links 1 end] {
  set north [expr {[[$link getBBox] yMax] / double($dbu)}]
  set above [expr {$next eq "" ? [[$block getCoreArea] yMax] / double($dbu) : [[$next getBBox] yMin] / double($dbu)}]
  lappend channels [expr {($north + $above) / 2}]
}
set channel [expr {[lindex $channels 1] - [lindex $channels 0]}]
set margin_x [expr {([[[lindex $links 0] getBBox] xMax] + [[$block getCoreArea] xMax]) / 2.0 / $dbu}]
set strip_north [expr {[[[lindex $links 0] getBBox] yMin] / double($dbu) - 3.0}]
lassign [[[$block findBTerm clk] getBBox] xCenter] port_x
set port_x [expr {$port_x / double($dbu)}]

# Trunk
# Up the strip's gap beside the clk pin, east along the strip's top rows,
# which lie above the SRAMs, and north in the east margin to the root
set root_y [expr {([lindex $channels 0] + [lindex $channels end]) / 2}]
set root_net [buffer_path $port_net $pins [list [list $port_x 0.0] [list $port_x $strip_north] \
  [list $margin_x $strip_north] [list $margin_x $root_y]] $spine_cell $segment clock_spine_trunk]

# Branches to the channel points and taps
# Halves of the column from the root, then each partition from its half's
# centre, then west along the channel to the pin
foreach half {{0 1} {2 3}} {
  set half_pins [lmap k $half {lindex $pins $k}]
  set centre [expr {([lindex $channels [lindex $half 0]] + [lindex $channels [lindex $half 1]]) / 2}]
  set half_net [buffer_path $root_net $half_pins [list [list $margin_x $root_y] [list $margin_x $centre]] \
    $spine_cell $segment clock_spine_half]
  foreach k $half {
    set pin [lindex $pins $k]
    set y [lindex $channels $k]
    lassign [[[lindex $links $k] findITerm clk] getAvgXY] found pin_x
    set pin_x [expr {$pin_x / double($dbu)}]
    buffer_path $half_net [list $pin] [list [list $margin_x $centre] [list $margin_x $y]] \
      $spine_cell $segment clock_spine_[[lindex $links $k] getName]
    buffer_path [get_full_name [get_nets -of_objects [get_pins $pin]]] [list $pin] \
      [list [list $margin_x $y] [list $pin_x $y]] $spine_cell 1000.0 clock_tap_[[lindex $links $k] getName]
  }
}
estimate_parasitics -placement
set arrivals [lmap pin $pins {clock_arrival $pin slow}]
set pin_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts "Clock spine: pins at [lmap time $arrivals {format %.1f $time}] ps, channels [format %.2f $channel] um apart"

# Top registers at the partitions' leaf arrival
# Their tree hangs on the spine's root and comes back down the east margin,
# so that it shares the trunk with the partitions and is built of the same
# buffers and wire lengths as their branches, which keeps the two in step
# across corners. A few delay cells ahead of the tree settle the arrival.
# LINK_INSERTION is the partition's mean insertion at the slow corner, as its
# views record it.
set insertion_file $::env(LINK_VIEWS)/link_checker_slow.clock
if {[file exists $insertion_file]} {
  set insertion [dict get [string trim [exec cat $insertion_file]] clk]
} else {
  set insertion $::env(LINK_INSERTION)
  puts "Clock spine: no $insertion_file, LINK_INSERTION of $insertion ps from the configuration"
}
set target [expr {$pin_arrival + $insertion}]

foreach name $register_pins {
  lassign [split $name /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  $iterm disconnect
  $iterm connect [$block findNet $root_net]
}
estimate_parasitics -placement
set register_net [buffer_path $root_net $register_pins [list [list $margin_x $root_y] [list $margin_x $strip_north]] \
  $spine_cell $segment clock_spine_return]

# A delay cell adds about 23 ps at the slow corner
set registers [mean_clock_arrival clk slow]
set inserted 0
set step 23.0
while {$target - $registers > $step / 2 && $inserted < 20} {
  set buffer [insert_buffer -buffer_cell $delay_cell -net $register_net -load_pins $register_pins \
    -location [list $port_x $strip_north] -buffer_name clock_register_delay -net_name clock_register_delay_net]
  set register_pins [list [get_full_name $buffer]/A]
  estimate_parasitics -placement
  set step [expr {[mean_clock_arrival clk slow] - $registers}]
  set registers [mean_clock_arrival clk slow]
  incr inserted
}
puts "Clock spine: partition pins at [format %.1f $pin_arrival], insertion $insertion, top registers at\
  [format %.1f $registers] ps (target [format %.1f $target]) after $inserted delay cells"
if {abs($target - $registers) > max($step, 20.0)} {
  error "top registers [format %.1f [expr {$registers - $target}]] ps off the partitions' leaf arrival"
}

# Registers that drive partition inputs
# Global routing puts no wire on M7 over a partition, so log_ready runs from
# the strip up the west margin, some 600 um to u_link0, where the partition
# allows it 350 ps after its mean clock; routed, it took about 420. The
# registers that drive a partition's input therefore take their clock from
# the net of the registers' tree that arrives nearest 100 ps ahead of the
# mean. Their own inputs come from logic beside them in the strip.
proc driving_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
  }
  return ""
}
set launch_advance 100.0
set goal [expr {[mean_clock_arrival clk slow] - $launch_advance}]
set tree_net ""
set best inf
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  if {[catch {clock_arrival $name slow} arrival]} continue
  if {abs($arrival - $goal) < $best} {
    set best [expr {abs($arrival - $goal)}]
    set tree_net $net
  }
}
if {$tree_net eq ""} {
  error "no net of the registers' tree"
}
set launchers {}
foreach link $links {
  foreach iterm [$link getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {clk ring_clk}} continue
    set register [driving_register $iterm]
    if {$register ne "" && [lsearch -exact $launchers $register] < 0} {
      lappend launchers $register
    }
  }
}
foreach register $launchers {
  set clock_pin [$register findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $tree_net
}
estimate_parasitics -placement

# The next register of the scan chain now captures from a register clocked
# ahead of it, on the net that also starts the long path to the partition.
# Hold repair would not touch that net (stuck at -85 ps on such SI pins), so
# each SI load gets a buffer of its own, behind which hold repair can add
# delay.
foreach register $launchers {
  set output [$register findITerm QN]
  set scan_loads [lmap iterm [[$output getNet] getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" ? "[[$iterm getInst] getName]/SI" : [continue]}
  }]
  if {[llength $scan_loads]} {
    lassign [$register getLocation] x y
    insert_buffer -buffer_cell $delay_cell -net [[$output getNet] getName] -load_pins $scan_loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name scan_hold -net_name scan_hold_net
  }
}

# Hold repair at the register's output would delay log_ready too (four hold
# buffers, -72 ps at u_link1 in one run), so that net is left alone.
foreach register $launchers {
  set_dont_touch [get_nets -of_objects [get_pins [$register getName]/QN]]
}
estimate_parasitics -placement
puts "Clock spine: [llength $launchers] registers driving partition inputs on [$tree_net getName], at\
  [lmap register $launchers {format %.1f [clock_arrival [$register getName]/CLK slow]}] ps against the mean\
  [format %.1f [mean_clock_arrival clk slow]]"

# ring_clk's clock gates on its register tree
# The tree builder puts clock gates on its macro tree, which for ring_clk
# also reaches the partitions' ring_clk pins up to 700 um away through the
# margins. Routed, that put the gated ring registers 280 ps after the others
# at the fast corner (hold -77 ps on access_write_data). They move to the
# root of ring_clk's register tree, whose subtrees are local to the strip.
set ring_root [$block findNet ring_clk_regs]
if {$ring_root eq "NULL"} {
  error "no register tree net ring_clk_regs"
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set source ""
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $source eq ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      set source [$bterm getName]
    }
    set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    if {$source ne "" || $driver eq ""} break
    set net [[lindex [lmap pin [[$driver getInst] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
  }
  if {$source ne "ring_clk"} continue
  $clock_pin disconnect
  $clock_pin connect $ring_root
  incr moved
}
estimate_parasitics -placement
puts "Clock tree: $moved ring_clk clock gates on ring_clk_regs"

# Clock nets on the default rule
# With the tree builder's double spacing, global routing stopped on a
# ring_clk net that crosses u_link2 (GRT-0183, heap underflow during 3D maze
# routing), so every clock net routes with the default rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# New cells placed, port budgets on the built tree
detailed_placement
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "Clock spine at $corner: pins [lmap pin $pins {format %.1f [clock_arrival $pin $corner]}] ps,\
    top registers [format %.1f [mean_clock_arrival clk $corner]] ps"
}

# Repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
