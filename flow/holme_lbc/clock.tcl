# holme_lbc after the clock tree
#
# The tree builder has clocked the top's registers and clock gates. Here each
# of clk and ring_clk gets a spine to the partitions, clk in the east margin
# and ring_clk in the west, where a buffer can stand every 60 um. A trunk
# runs from the port to a root at the column's mid-height, and from there a
# binary tree of equal branches reaches a point in each channel above a
# partition, and a tap beside that partition's clock pin. Every pin of one
# clock thus sees the same cells and wire lengths, at every corner. The top's
# registers hang on the root and are brought to the partitions' leaf
# arrival, the pins' arrival plus the partition's own insertion, because
# both levels count their port budgets from their own registers.

source $::env(FLOW_LIB)/sram_clock_attach.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_cell $::env(CTS_BUF_LIST)
set delay_cell BUFx4_ASAP7_75t_L
set segment 60.0

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# Rising edge of a clock at a pin, midway between early and late (ps)
proc clock_arrival {pin_name corner {clock clk}} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times $clock $corner]]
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
set links [lsort -unique -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
  [lmap {iterm net} $::partition_clock_pins {$iterm getInst}]]
set channels {}
foreach link $links next [lrange $links 1 end] {
  set north [expr {[[$link getBBox] yMax] / double($dbu)}]
  set above [expr {$next eq "" ? [[$block getCoreArea] yMax] / double($dbu) : [[$next getBBox] yMin] / double($dbu)}]
  lappend channels [expr {($north + $above) / 2}]
}
set channel [expr {[lindex $channels 1] - [lindex $channels 0]}]
set strip_north [expr {[[[lindex $links 0] getBBox] yMin] / double($dbu) - 3.0}]
set root_y [expr {([lindex $channels 0] + [lindex $channels end]) / 2}]
set east_margin [expr {([[[lindex $links 0] getBBox] xMax] + [[$block getCoreArea] xMax]) / 2.0 / $dbu}]
set west_margin [expr {([[[lindex $links 0] getBBox] xMin] + [[$block getCoreArea] xMin]) / 2.0 / $dbu}]

# Hooks run inside a proc, so the procs below find these here
array set ::spine [list block $block dbu $dbu links $links channels $channels strip_north $strip_north \
  root_y $root_y spine_cell $spine_cell delay_cell $delay_cell segment $segment]

# Registers of the top on a clock port, that is every load but the partitions
proc port_registers {clock} {
  set block [ord::get_db_block]
  set names {}
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "link_checker"} {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $names
}

# Lanes in a margin (um from its centre)
# The trunk, the halves, the branches and the top registers' return path all
# run north-south in one margin. With every buffer on the margin's centre
# line, they were routed on neighbouring M5 tracks, and the coupling slowed
# the south half, which runs beside the trunk and the return path, by 43 ps
# (run "holme_lbc F8"). Each kind keeps to a lane of its own, about 40
# tracks from the next.
set ::lanes {trunk 3.15 half 1.05 branch -1.05 return -3.15}

# Spine of one clock
# Trunk up the strip's gap beside the port, along the strip's top rows, which
# lie above the SRAMs, and north in the margin to the root. Branches to the
# halves of the column from the root, then to each partition's channel from
# its half's centre, then along the channel to the pin.
proc build_spine {clock margin_x name} {
  foreach key {block dbu links channels strip_north root_y spine_cell segment} {
    set $key $::spine($key)
  }
  foreach {kind offset} $::lanes {
    set x_$kind [expr {$margin_x + $offset}]
  }
  set port_net [[[$block findBTerm $clock] getNet] getName]
  set port_x [expr {[[[$block findBTerm $clock] getBBox] xCenter] / double($dbu)}]
  set pins [lmap link $links {format %s/%s [$link getName] $clock}]
  set root_net [buffer_path $port_net $pins [list [list $port_x 0.0] [list $port_x $strip_north] \
    [list $x_trunk $strip_north] [list $x_trunk $root_y]] $spine_cell $segment ${name}_trunk]
  foreach half {{0 1} {2 3}} {
    set half_pins [lmap k $half {lindex $pins $k}]
    set centre [expr {([lindex $channels [lindex $half 0]] + [lindex $channels [lindex $half 1]]) / 2}]
    set half_net [buffer_path $root_net $half_pins [list [list $x_half $root_y] [list $x_half $centre]] \
      $spine_cell $segment ${name}_half]
    foreach k $half {
      set link [lindex $links $k]
      set pin [lindex $pins $k]
      set y [lindex $channels $k]
      lassign [[$link findITerm $clock] getAvgXY] found pin_x
      set pin_x [expr {$pin_x / double($dbu)}]
      buffer_path $half_net [list $pin] [list [list $x_branch $centre] [list $x_branch $y]] \
        $spine_cell $segment ${name}_[$link getName]
      buffer_path [get_full_name [get_nets -of_objects [get_pins $pin]]] [list $pin] \
        [list [list $x_branch $y] [list $pin_x $y]] $spine_cell 1000.0 [string map {spine tap} $name]_[$link getName]
    }
  }

  # The trunk's net one buffer short of the root, and that buffer's height
  set last [[lindex [lmap pin [[$block findNet $root_net] getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getInst]
  set before_net [[[$last findITerm A] getNet] getName]
  set before_y [expr {[lindex [$last getLocation] 1] / double($dbu)}]
  return [list $root_net $pins $before_net $before_y]
}

# Top registers of one clock at the partitions' leaf arrival
# Their tree hangs on the spine's trunk at join_net, the root or just short
# of it, and comes back down the same margin,
# so that it shares the trunk with the partitions and is built of the same
# buffers and wire lengths as their branches, which keeps the two in step
# across corners. A few delay cells ahead of the tree settle the arrival.
# The partition's mean insertion at the slow corner comes from its views, or
# for clk from LINK_INSERTION.
proc join_registers {clock register_pins join_net join_y pins margin_x name} {
  foreach key {block dbu strip_north spine_cell delay_cell segment} {
    set $key $::spine($key)
  }
  set insertion_file $::env(LINK_VIEWS)/link_checker_slow.clock
  if {[file exists $insertion_file]} {
    set insertion [dict get [string trim [exec cat $insertion_file]] $clock]
  } elseif {$clock eq "clk"} {
    set insertion $::env(LINK_INSERTION)
    puts "Clock spine: no $insertion_file, LINK_INSERTION of $insertion ps from the configuration"
  } else {
    error "no $insertion_file for the partition's $clock insertion"
  }
  set arrivals [lmap pin $pins {clock_arrival $pin slow $clock}]
  set pin_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$pin_arrival + $insertion}]

  foreach pin_name $register_pins {
    lassign [split $pin_name /] inst_name mterm
    set iterm [[$block findInst $inst_name] findITerm $mterm]
    $iterm disconnect
    $iterm connect [$block findNet $join_net]
  }
  estimate_parasitics -placement
  set port_x [expr {[[[$block findBTerm $clock] getBBox] xCenter] / double($dbu)}]
  set x_return [expr {$margin_x + [dict get $::lanes return]}]
  set register_net [buffer_path $join_net $register_pins [list [list $x_return $join_y] [list $x_return $strip_north]] \
    $spine_cell $segment ${name}_return]

  # A delay cell adds about 23 ps at the slow corner
  set registers [mean_clock_arrival $clock slow]
  set inserted 0
  set step 23.0
  while {$target - $registers > $step / 2 && $inserted < 20} {
    set buffer [insert_buffer -buffer_cell $delay_cell -net $register_net -load_pins $register_pins \
      -location [list $port_x $strip_north] -buffer_name ${name}_delay -net_name ${name}_delay_net]
    set register_pins [list [get_full_name $buffer]/A]
    estimate_parasitics -placement
    set step [expr {[mean_clock_arrival $clock slow] - $registers}]
    set registers [mean_clock_arrival $clock slow]
    incr inserted
  }
  puts "Clock spine: $clock partition pins at [lmap time $arrivals {format %.1f $time}], insertion $insertion,\
    top registers at [format %.1f $registers] ps (target [format %.1f $target]) after $inserted delay cells"
  if {abs($target - $registers) > max($step, 20.0)} {
    error "top registers of $clock [format %.1f [expr {$registers - $target}]] ps off the partitions' leaf arrival"
  }
}

set register_pins [port_registers clk]
set ring_register_pins [port_registers ring_clk]
lassign [build_spine clk $east_margin clock_spine] root_net pins
lassign [build_spine ring_clk $west_margin ring_spine] ring_root_net ring_pins ring_before_net ring_before_y
estimate_parasitics -placement
puts "Clock spine: clk pins at [lmap pin $pins {format %.1f [clock_arrival $pin slow]}] ps,\
  ring_clk pins at [lmap pin $ring_pins {format %.1f [clock_arrival $pin slow ring_clk]}] ps,\
  channels [format %.2f $channel] um apart"
join_registers clk $register_pins $root_net $root_y $pins $east_margin clock_register

# ring_clk's partition insertion is 139 ps at the slow corner against clk's
# 312, so its top registers would arrive about 50 ps late from the root
# (855 against 802 ps). They join the trunk one buffer short of the root,
# which took 56 ps off their arrival, and delay cells settle the rest.
join_registers ring_clk $ring_register_pins $ring_before_net $ring_before_y $ring_pins $west_margin ring_register

# ring_clk's clock gates on its register tree
# The tree builder puts clock gates on a tree of their own. Routed, that put
# the gated ring registers 280 ps after the others at the fast corner (hold
# -77 ps on access_write_data). They move to the root of ring_clk's register
# tree, whose subtrees are local to the strip.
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
  puts "Clock spine at $corner: clk pins [lmap pin $pins {format %.1f [clock_arrival $pin $corner]}] ps,\
    top registers [format %.1f [mean_clock_arrival clk $corner]] ps; ring_clk pins\
    [lmap pin $ring_pins {format %.1f [clock_arrival $pin $corner ring_clk]}] ps,\
    top registers [format %.1f [mean_clock_arrival ring_clk $corner]] ps"
}

# Repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
