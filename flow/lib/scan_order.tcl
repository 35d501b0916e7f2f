# Scan chains ordered down the clock tree once it is built
#
# Stitching follows placement, before the tree exists, so that neighbours in
# a chain often sit on different leaves, and a shift hop into a register
# clocked later than its launch register needs hold buffers for the skew.
# Each chain keeps its registers, in runs that share a leaf net, and the
# leaves follow the clock tree. Falling-edge registers stay ahead of the
# rising ones, and a synchroniser's first stage stays just ahead of its
# second.

source $::env(FLOW_LIB)/scan_common.tcl

# Loads of a net through buffers: scan inputs, and the cells that end a chain
proc scan_loads {net stop_pattern} {
  set found {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        }
      } elseif {[string match $stop_pattern [$inst getName]]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $found $buffers]
}

# Registers of one chain in shift order, with the nets at either end
proc chain_members {block bit} {
  set start_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set members {}
  set buffers {}
  set net $start_net
  set tail_load ""
  while {$tail_load eq ""} {
    lassign [scan_loads $net "scan_out_buffer_$bit"] loads path_buffers
    lappend buffers {*}$path_buffers
    if {[llength $loads] != 1} {
      error "scan chain $bit: [llength $loads] chain loads on net [$net getName]"
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set tail_load $load
      break
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] ne "SI"} {
      set tail_load $load
      break
    }
    if {[llength $members] == 0} {
      set first_net [$load getNet]
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $members] > 100000} {
      error "scan chain $bit does not end"
    }
  }
  return [list $members $first_net $tail_load $buffers]
}

proc location_um {inst} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

proc distance_um {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Where a register's D pin comes from, through buffers and inverters: a port,
# a register, or nothing for logic
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set drivers [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {[llength $drivers] != 1} {
      return ""
    }
    set cell [[lindex $drivers 0] getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      return $cell
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# A synchroniser's first stage takes its D pin from a port or from a
# register of another clock
proc first_stage {inst domain} {
  set source [data_source $inst]
  if {$source eq ""} {
    return 0
  }
  if {[string match *dbBTerm* $source]} {
    return 1
  }
  return [expr {[lindex [clock_source [$source findITerm CLK]] 0] ne [lindex [dict get $domain $inst] 0]}]
}

# Runs of registers that must stay together, in chain order
# Stitching kept every register that feeds only the next one's D pin ahead of
# it, pipeline stages too. Only a synchroniser's first stage must stay there,
# so that it feeds no other wire and ends no chain, and the rest are free to
# move to their leaves.
proc chain_segments {members domain} {
  set segments {}
  set segment {}
  foreach inst $members {
    if {[llength $segment]} {
      set previous [lindex $segment end]
      set load [only_register_load [[$previous findITerm QN] getNet] 1]
      if {$load ne $inst || [dict get $domain $load] ne [dict get $domain $previous]
          || ![first_stage $previous $domain]} {
        lappend segments $segment
        set segment {}
      }
    }
    lappend segment $inst
  }
  lappend segments $segment
  return $segments
}

# Clock cells from the port down to a register's leaf net, by name
proc tree_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set drivers [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {[llength $drivers] != 1} break
    set cell [[lindex $drivers 0] getInst]
    set path [linsert $path 0 [$cell getName]]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return $path
}

# Order of leaf groups down the clock tree
# Leaves under one buffer follow each other, so that a hop between leaves
# shares the tree down to their common buffer, and the derate falls only on
# the short branches below it. Children of a buffer go from later to earlier
# mean arrival.
proc tree_order {groups} {
  if {![dict size $groups]} {
    return {}
  }
  set subtrees {}
  dict for {key group} $groups {
    set path [tree_path [lindex [dict get $group segments] 0 0]]
    for {set level 0} {$level <= [llength $path]} {incr level} {
      set node [join [lrange $path 0 [expr {$level - 1}]] /]
      set child [expr {$level < [llength $path] ? [list node [lindex $path $level]] : [list leaf $key]}]
      dict lappend subtrees $node [list $child [dict get $group arrival]]
    }
  }
  return [tree_visit $subtrees "" $groups]
}

proc tree_visit {subtrees node groups} {
  set arrivals {}
  foreach entry [dict get $subtrees $node] {
    lassign $entry child arrival
    dict lappend arrivals $child $arrival
  }
  set children [lmap {child times} $arrivals {list $child [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]}]
  set ordered {}
  foreach entry [lsort -real -decreasing -index 1 $children] {
    lassign [lindex $entry 0] kind name
    if {$kind eq "leaf"} {
      foreach segment [dict get $groups $name segments] {
        lappend ordered {*}$segment
      }
    } else {
      lappend ordered {*}[tree_visit $subtrees [expr {$node eq "" ? $name : "$node/$name"}] $groups]
    }
  }
  return $ordered
}

# Hops between leaves, those into a later clock, and wire length, of an order
proc order_cost {order arrivals} {
  set between 0
  set late 0
  set length 0.0
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      if {[[[$inst findITerm CLK] getNet] getName] ne [[[$previous findITerm CLK] getNet] getName]} {
        incr between
        if {[dict get $arrivals $inst] > [dict get $arrivals $previous]} {
          incr late
        }
      }
      set length [expr {$length + [distance_um [location_um $previous] [location_um $inst]]}]
    }
    set previous $inst
  }
  return [list $between $late $length]
}

proc order_scan_chains {corner} {
  set block [ord::get_db_block]

  # Clock arrival of every scan register at the corner, in picoseconds
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [expr {[dict get $corners $corner] * 1e12}]
    }
  }

  set chains [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  set report [open $::env(REPORTS_DIR)/scan_order.rpt w]
  puts $report [format "%-6s %9s %7s %17s %17s %10s %10s" chain registers leaves \
    "between, later" "after" "length um" "after"]
  set removed 0
  foreach chain_spec $::env(SCAN_CHAINS) {
    lassign [split $chain_spec :] port bits
    lassign [split $bits -] first last
    if {$last eq ""} {
      set last $first
    }
    for {set bit $first} {$bit <= $last} {incr bit} {
      lassign [chain_members $block $bit] members first_net tail_load buffers
      set domain {}
      set registers {}
      foreach inst $members {
        set name [$inst getName]
        if {![dict exists $arrivals $name]} {
          error "scan chain $bit: no clock arrival at $name"
        }
        dict set registers $inst [dict get $arrivals $name]
        dict set domain $inst [clock_source [$inst findITerm CLK]]
      }

      # Leaf groups by edge and leaf net
      # The chain's first and last segments stay at its ends, since their
      # registers were placed and clocked as the scan ports' registers.
      set segments [chain_segments $members $domain]
      set head_segment [lindex $segments 0]
      set tail_segment [expr {[llength $segments] > 1 ? [lindex $segments end] : {}}]
      set groups {}
      foreach segment [lrange $segments 1 end-1] {
        set head [lindex $segment 0]
        set falling [lindex [dict get $domain $head] 1]
        set key [list $falling [[[$head findITerm CLK] getNet] getName]]
        dict lappend groups $key $segment
      }
      set by_edge {0 {} 1 {}}
      dict for {key segments} $groups {
        set insts [concat {*}$segments]
        set sum 0.0
        foreach inst $insts {
          set sum [expr {$sum + [dict get $registers $inst]}]
        }
        dict set by_edge [lindex $key 0] $key [dict create segments $segments arrival [expr {$sum / [llength $insts]}]]
      }
      set order $head_segment
      foreach edge {1 0} {
        lappend order {*}[tree_order [dict get $by_edge $edge]]
      }
      lappend order {*}$tail_segment
      if {[lsort $order] ne [lsort $members]} {
        error "scan chain $bit: ordering lost registers"
      }
      foreach inst [lrange $order 0 end-1] next [lrange $order 1 end] {
        if {[first_stage $inst $domain] && [only_register_load [[$inst findITerm QN] getNet] 1] ne ""
            && [only_register_load [[$inst findITerm QN] getNet] 1] ne $next} {
          error "scan chain $bit: synchroniser stage [$inst getName] is not followed by its second stage"
        }
      }
      set tail [lindex $order end]
      if {[only_register_load [[$tail findITerm QN] getNet] 1] ne "" && [first_stage $tail $domain]} {
        error "scan chain $bit ends on [$tail getName], a synchroniser's first stage"
      }

      # Stitch in the new order
      set net $first_net
      foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
      }
      $tail_load disconnect
      $tail_load connect $net

      # Buffers of the old chain that now drive nothing
      foreach buffer [lreverse $buffers] {
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
          incr removed
        }
      }

      lassign [order_cost $members $registers] between_before late_before wire_before
      lassign [order_cost $order $registers] between_after late_after wire_after
      puts $report [format "%-6s %9d %7d %17s %17s %10.0f %10.0f" $bit [llength $members] [dict size $groups] \
        "$between_before, $late_before" "$between_after, $late_after" $wire_before $wire_after]
      puts $chains "chain $bit $port [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    }
  }
  close $report
  close $chains
  puts "Scan order: chains ordered down the clock tree, $removed buffers removed, see $::env(REPORTS_DIR)/scan_order.rpt"
}
