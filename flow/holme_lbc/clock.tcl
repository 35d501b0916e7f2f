# holme_lbc after the clock tree
#
# The tree builder has clocked the top's registers and clock gates. Here each
# of clk and ring_clk gets a spine to the partitions, clk in the east margin
# and ring_clk in the west, where a buffer can stand every 60 um. A trunk
# runs from the port to a root at the column's mid-height, and from there a
# binary tree of equal branches reaches a point in each channel above a
# partition, and a tap beside that partition's clock pin. Every pin of one
# clock thus sees the same cells and wire lengths, at every corner. The top's
# registers hang on the trunk and are brought to the partitions' leaf
# arrival at both corners, the pins' arrival plus the partition's own
# insertion, because both levels count their port budgets from their own
# registers.

source $::env(FLOW_LIB)/sram_clock_attach.tcl
source $::env(BLOCK_DIR)/balance.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_cell $::env(CTS_BUF_LIST)
set delay_cell BUFx4_ASAP7_75t_L
set segment 60.0

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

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

  return [list $root_net $pins]
}

# Nets of a spine's trunk from the root back to the port, with the height of
# each net's driver (um)
proc trunk_nets {root_net} {
  set block $::spine(block)
  set trunk {}
  set net [$block findNet $root_net]
  while {![llength [$net getBTerms]]} {
    set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    lappend trunk [list [$net getName] [expr {[lindex [[$driver getInst] getLocation] 1] / double($::spine(dbu))}]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $trunk
}

# Offsets of the top's registers from the target at both corners (ps)
proc balance_offsets {clock targets} {
  estimate_parasitics -placement
  return [dict map {corner target} $targets {expr {[mean_clock_arrival $clock $corner] - $target}}]
}

proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap {corner offset} $offsets {expr {abs($offset)}}]]
}

# A delay cell out of the register tree's path
proc remove_delay_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Top registers of one clock at the partitions' leaf arrival
# Their tree comes back down the margin from a net of the spine's trunk, so
# that it shares the trunk with the partitions and is built of the same
# buffers and wire lengths as their branches, which keeps the two in step
# across corners. The target at each corner is the partition pins' mean
# arrival plus the partition's mean insertion from its views. The join is
# the latest trunk net from which the registers are late at neither corner
# (a tree that is late at the fast corner alone is joined one net earlier,
# run "holme_lbc 05:35"), and delay cells ahead of the register tree settle
# the rest: a
# chain of delay_cell, whose cell next to the tree takes the master from
# trim_cells that leaves the smaller offset at the worse corner. The other
# cells of the chain are tried in both flavours, since they differ in how
# much more delay they add at the slow corner than at the fast one. The
# masters give steps of a few picoseconds. The stage stops if
# either corner ends more than CLOCK_BALANCE_LIMIT off. A trim cell may
# drive the tree with up to trim_slew at the slow corner, where sign-off's
# 60 ps clock slew limit holds at the typical corner.
set ::trim_cells {}
foreach flavour {L R} {
  foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f} {
    lappend ::trim_cells BUFx${size}_ASAP7_75t_$flavour
  }
}
set ::trim_slew 60.0
set ::rest_cells [lmap flavour {L R} {string map [list _L _$flavour] $delay_cell}]

proc join_registers {clock register_pins root_net pins margin_x name insertion} {
  foreach key {block dbu strip_north spine_cell delay_cell segment} {
    set $key $::spine($key)
  }
  set db [ord::get_db]
  set limit $::env(CLOCK_BALANCE_LIMIT)
  set targets [leaf_targets $clock $pins $insertion]

  # Return path from the root, then the join moved down the trunk
  set trunk [trunk_nets $root_net]
  lassign [lindex $trunk 0] join_net join_y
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
  set head [lindex [lmap pin [[$block findNet $join_net] getITerms] \
    {expr {[string match ${name}_return* [[$pin getInst] getName]] ? $pin : [continue]}}] 0]
  set offsets [balance_offsets $clock $targets]
  puts "Clock balance trial: $clock joined at $join_net, [format %+.1f [dict get $offsets slow]] ps at slow,\
    [format %+.1f [dict get $offsets fast]] ps at fast"
  foreach entry [lrange $trunk 1 end] {
    if {[dict get $offsets slow] <= $limit && [dict get $offsets fast] <= $limit} break
    $head disconnect
    $head connect [$block findNet [lindex $entry 0]]
    set join_net [lindex $entry 0]
    set offsets [balance_offsets $clock $targets]
    puts "Clock balance trial: $clock joined at $join_net, [format %+.1f [dict get $offsets slow]] ps at slow,\
      [format %+.1f [dict get $offsets fast]] ps at fast"
  }
  if {[dict get $offsets slow] > $limit} {
    error "Clock spine: top registers of $clock [format %.1f [dict get $offsets slow]] ps late from the port's net"
  }

  # Delay cells, each trial scored by its worse corner
  set chain {}
  set loads $register_pins
  set trials [list [list 0 "" [worst_offset $offsets] $offsets]]
  while {[llength $chain] < 20 && [dict get $offsets slow] < -$limit} {
    set buffer [insert_buffer -buffer_cell $delay_cell -net $register_net -load_pins $loads \
      -location [list $port_x $strip_north] -buffer_name ${name}_delay -net_name ${name}_delay_net]
    set inst [$block findInst [get_full_name $buffer]]
    lappend chain $inst
    set loads [list [$inst getName]/A]
    set driver [lindex $chain 0]
    set fastest ""
    foreach rest [expr {[llength $chain] > 1 ? $::rest_cells : [list $delay_cell]}] {
      foreach inst [lrange $chain 1 end] {
        $inst swapMaster [$db findMaster $rest]
      }
      foreach master $::trim_cells {
        $driver swapMaster [$db findMaster $master]
        set trial [balance_offsets $clock $targets]
        set slew [get_property [get_pins [$driver getName]/Y] slew_max]
        puts "Clock balance trial: $clock [llength $chain] delay cells, $master at the tree, $rest before it,\
          [format %+.1f [dict get $trial slow]] ps at slow, [format %+.1f [dict get $trial fast]] ps at fast,\
          [format %.1f $slew] ps slew"
        if {$slew <= $::trim_slew} {
          lappend trials [list [llength $chain] $master [worst_offset $trial] $trial $rest]
        }
        if {$fastest eq "" || [dict get $trial slow] < [dict get $fastest slow]} {
          set fastest $trial
        }
      }
    }
    foreach inst $chain {
      $inst swapMaster [$db findMaster $delay_cell]
    }
    set offsets [balance_offsets $clock $targets]
    if {[dict get $fastest slow] > $limit} break
  }

  # The best trial, the chain cut back to it
  lassign [lindex [lsort -real -index 2 $trials] 0] count master worst offsets rest
  foreach inst [lreverse [lrange $chain $count end]] {
    remove_delay_cell $inst
  }
  set chain [lrange $chain 0 [expr {$count - 1}]]
  foreach inst [lrange $chain 1 end] {
    $inst swapMaster [$db findMaster $rest]
  }
  if {$count} {
    [lindex $chain 0] swapMaster [$db findMaster $master]
  }
  set offsets [balance_offsets $clock $targets]
  puts "Clock spine: $clock top registers joined at $join_net, [format %.1f [dict get $offsets slow]] ps at slow\
    and [format %.1f [dict get $offsets fast]] ps at fast from the partitions' leaf arrival\
    ([format %.1f [dict get $targets slow]] and [format %.1f [dict get $targets fast]] ps), delay cells\
    [lmap inst $chain {format %s:%s [$inst getName] [[$inst getMaster] getName]}]"
  dict set ::balance_targets $clock $targets
  if {[worst_offset $offsets] > $limit} {
    error "Clock spine: top registers of $clock [format %.1f [dict get $offsets slow]] ps at slow and\
      [format %.1f [dict get $offsets fast]] ps at fast off the partitions' leaf arrival, over $limit ps"
  }
}

set insertion [partition_insertion]
set ::balance_targets {}
set register_pins [port_registers clk]
set ring_register_pins [port_registers ring_clk]
lassign [build_spine clk $east_margin clock_spine] root_net pins
lassign [build_spine ring_clk $west_margin ring_spine] ring_root_net ring_pins
estimate_parasitics -placement
puts "Clock spine: clk pins at [lmap pin $pins {format %.1f [clock_arrival $pin slow]}] ps,\
  ring_clk pins at [lmap pin $ring_pins {format %.1f [clock_arrival $pin slow ring_clk]}] ps,\
  channels [format %.2f $channel] um apart"

# ring_clk's clock gates on its register tree
# The tree builder puts clock gates on a tree of their own. Routed, that put
# the gated ring registers 280 ps after the others at the fast corner (hold
# -77 ps on access_write_data). They move to the root of ring_clk's register
# tree, whose subtrees are local to the strip, ahead of the balance.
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

join_registers clk $register_pins $root_net $pins $east_margin clock_register $insertion
join_registers ring_clk $ring_register_pins $ring_root_net $ring_pins $west_margin ring_register $insertion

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
dict for {clock targets} $::balance_targets {
  set offsets [balance_offsets $clock $targets]
  puts "Clock balance after placement: $clock top registers [format %+.1f [dict get $offsets slow]] ps at slow,\
    [format %+.1f [dict get $offsets fast]] ps at fast"
}

# Scan chains down the clock tree, as in the partition
source $::env(FLOW_LIB)/scan_order.tcl
order_scan_chains fast
estimate_parasitics -placement

# Repair at both corners, the shift hops apart, then the paths across the
# partitions' edges to their own margin
source $::env(FLOW_LIB)/scan_hold.tcl
repair_timing_helper
source $::env(FLOW_LIB)/port_hold.tcl
repair_crossing_hold link_checker $::env(CROSSING_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
