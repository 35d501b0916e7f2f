# holme_lbc after global placement

source $::env(FLOW_LIB)/global_place_done.tcl

# Strip fence off
# The detailed placer keeps every cell that is not in a region's group out of
# that region, whatever its type, so the port, repair, clock and hold buffers
# that join no group could not stand in the strip (DPL-0036 on 242 of them).
# Global placement has put the top's logic in the strip by now, and
# legalisation moves it only locally.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  puts "Strip fence: [llength [$group getInsts]] cells in [$group getName], fence removed"
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Repeaters in the channels
# A net between a partition's south edge and the strip (the log_ buses and
# log_ready) crosses every partition below it. Repair would buffer it by
# length, and legalisation would push each buffer out of the column into a
# margin, where the wire then runs on M3 (40 slew misses on log_data in run
# "holme_lbc F8"). Each such net gets one buffer in every channel it crosses
# and one at the strip's top rows instead, so that every hop crosses one
# partition straight on M7. The hops are kept from repair; the ends at the
# pin and in the strip are not.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_cell BUFx4_ASAP7_75t_L
set links {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "link_checker"} {
    lappend links $inst
  }
}
set links [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $links]
set strip_top [expr {[[[lindex $links 0] getBBox] yMin] / double($dbu)}]
set strip_y [expr {$strip_top - 3.0}]
set channels {}
foreach link [lrange $links 0 end-1] next [lrange $links 1 end] {
  lappend channels [expr {([[$link getBBox] yMax] + [[$next getBBox] yMin]) / 2.0 / $dbu}]
}

# Partition pins whose net reaches only the strip, through the buffers that
# timing-driven placement has already added, which are taken out again
proc is_buffer {inst} {
  return [expr {![[$inst getMaster] isBlock] && [string match BUF* [[$inst getMaster] getName]]}]
}
set candidates {}
set chains {}
foreach link $links {
  foreach pin [$link getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$pin getMTerm] getName] in {clk ring_clk}} continue
    set chain {}
    set far {}
    set reach 1
    for {set depth 0} {$depth < 16} {incr depth} {
      if {[llength [$net getBTerms]]} {
        set reach 0
        break
      }
      set ends [lmap iterm [$net getITerms] {expr {$iterm eq $pin || [$iterm getInst] in $chain ? [continue] : $iterm}}]
      if {[$pin isOutputSignal]} {
        set next [lmap iterm $ends {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $next] == 1 && [is_buffer [[lindex $next 0] getInst]]} {
          lappend chain [[lindex $next 0] getInst]
          set net [[[[lindex $next 0] getInst] findITerm Y] getNet]
          continue
        }
      } else {
        set next [lmap iterm $ends {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $ends] == 1 && [llength $next] == 1 && [is_buffer [[lindex $next 0] getInst]]} {
          lappend chain [[lindex $next 0] getInst]
          set net [[[[lindex $next 0] getInst] findITerm A] getNet]
          continue
        }
      }
      set far $ends
      break
    }
    if {!$reach || ![llength $far]} continue
    foreach iterm $far {
      if {[[[$iterm getInst] getMaster] isBlock] || [lindex [$iterm getAvgXY] 2] / double($dbu) >= $strip_top} {
        set reach 0
      }
    }
    if {!$reach || [lindex [$pin getAvgXY] 2] / double($dbu) < [lindex $channels 0]} continue
    lappend candidates $pin
    set chains [concat $chains [lmap inst $chain {$inst getName}]]
  }
}
# The chains were stitched after the placer's last estimate
estimate_parasitics -placement
if {[llength $chains]} {
  remove_buffers {*}$chains
}
estimate_parasitics -placement

# Columns of the hops
# A partition's log_ pins lie within about 20 um of its south edge, and the
# same pins of the partitions above it cross the same channels, so 96 hops
# would stand in one 20 um column, where the router sent 9 of them through
# the west margin on M3 (run "holme_lbc F10"). A hop whose ends stand at
# different x went there too: the router takes the rows and columns along
# a partition's edges, which the abstract only half covers, for M2 to M4
# (23 hops in run "holme_lbc F12"), and so did straight hops within 15 um
# of an edge (10 in run "holme_lbc F13"). So every repeater of a net stands
# in a column of its own, spread evenly over the middle 76 um of the
# partition's width in the order of the pins, the partitions interleaved,
# and each hop runs straight. The net turns only in the channel below its
# pin and in the strip.
set by_partition {}
foreach pin $candidates {
  dict lappend by_partition [[$pin getInst] getName] $pin
}
set ordered {}
set lists [lmap {name pins} $by_partition {
  lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $pins
}]
for {set k 0} {[llength $ordered] < [llength $candidates]} {incr k} {
  foreach pins $lists {
    if {$k < [llength $pins]} {
      lappend ordered [lindex $pins $k]
    }
  }
}
set column_box [[lindex $links 0] getBBox]
set left [expr {[$column_box xMin] / double($dbu) + 25.0}]
set width [expr {[$column_box xMax] / double($dbu) - 25.0 - $left}]
set hop_x {}
foreach pin $ordered {
  dict set hop_x $pin [expr {$left + ([dict size $hop_x] + 0.5) * $width / [llength $ordered]}]
}

set repeated 0
set hops {}
foreach partition_pin $candidates {
  set net [$partition_pin getNet]
  set others [lmap iterm [$net getITerms] {expr {$iterm eq $partition_pin ? [continue] : $iterm}}]
  set pin_y [expr {[lindex [$partition_pin getAvgXY] 2] / double($dbu)}]
  set below [lsort -real -decreasing [lmap y $channels {expr {$y < $pin_y ? $y : [continue]}}]]
  if {![llength $below]} continue

  # Points from the pin down to the strip, one buffer at each
  set points [concat $below $strip_y]
  set x [dict get $hop_x $partition_pin]
  set name [$net getName]
  set inserted {}
  if {[$partition_pin isOutputSignal]} {
    set loads [lmap iterm $others {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    foreach y $points {
      set buffer [insert_buffer -buffer_cell $repeater_cell -net $name -load_pins $loads \
        -location [list $x $y] -buffer_name channel_repeater -net_name channel_repeater_net]
      set name [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
      lappend inserted $buffer
    }
  } else {
    set loads [list "[[$partition_pin getInst] getName]/[[$partition_pin getMTerm] getName]"]
    foreach y [lreverse $points] {
      set buffer [insert_buffer -buffer_cell $repeater_cell -net $name -load_pins $loads \
        -location [list $x $y] -buffer_name channel_repeater -net_name channel_repeater_net]
      set name [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
      lappend inserted $buffer
    }
    set inserted [lrange $inserted 0 end-1]
  }
  # Hops: the nets from one of these buffers to the next
  if {[$partition_pin isOutputSignal]} {
    set inserted [lrange $inserted 0 end-1]
  }
  foreach buffer $inserted {
    lappend hops [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
  }
  incr repeated
}
if {[llength $hops]} {
  set_dont_touch $hops
}
global_connect
puts "Channel repeaters: $repeated nets, [llength $chains] placement buffers removed, [llength $hops] hops across\
  partitions"

# Spare clusters
# On a grid over the strip, and at both ends of each channel and of the
# north margin, clear of the repeaters' columns in the middle of the channels.
# The east and west margins are left to the clock spines.
source $::env(FLOW_LIB)/spare_cells.tcl
set core [$block getCoreArea]
set pitch $::env(SPARE_PITCH)
set points [spare_grid [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] $strip_top $pitch]
set north [expr {([[[lindex $links end] getBBox] yMax] + [$core yMax]) / 2.0 / $dbu}]
foreach y [concat $channels $north] {
  foreach x [list [expr {$left - 10.0}] [expr {$left + $width + 10.0}]] {
    lappend points [list $x $y]
  }
}
place_spare_clusters $points [expr {$pitch / 2.0}]
