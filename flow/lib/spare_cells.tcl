# Spare cells for metal-only ECOs
#
# Each cluster is one row segment of the cells in SPARE_CELLS (master:count),
# one site apart, with a TIELO and a TIEHI of its own. Every input is tied low
# but the flops' active-low set and reset, which are tied high, and every
# output stays open. The cells are FIRM, so legalisation places the logic
# around them, and the tie nets and every spare but the flops are dont_touch.
# A dont_touch flop stops the tree builder (ODB-0370), and a flop whose clock
# and data are constants takes no part in timing, so repair leaves it alone.

set ::spare(suffix) _ASAP7_75t_R
set ::spare(tie_low) TIELOx1
set ::spare(tie_high) TIEHIx1
set ::spare(high_pins) {SETN RESETN}
set ::spare(clearance) 2.0

# Cluster cells in placement order, as {type master}
proc spare_cluster_cells {} {
  set cells {}
  foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] type count
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list $type $type$::spare(suffix)]
    }
  }
  lappend cells [list $::spare(tie_low) $::spare(tie_low)$::spare(suffix)]
  lappend cells [list $::spare(tie_high) $::spare(tie_high)$::spare(suffix)]
  return $cells
}

# Blocked spans of every row, {row {x0 x1 ...}} in database units: fixed and
# firm cells, blocks and macros with a clearance, dont_touch cells, and every
# placement blockage, the pin strips' partial ones too
proc spare_blocked_spans {rows} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round($::spare(clearance) * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {BLOCK RING PAD}} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    } elseif {$status in {FIRM LOCKED FIXED COVER} || [$inst isDoNotTouch]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[info exists ::spare_keepouts]} {
    lappend boxes {*}$::spare_keepouts
  }
  set spans {}
  foreach row $rows {
    set row_box [$row getBBox]
    set list {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y1 > [$row_box yMin] && $y0 < [$row_box yMax] && $x1 > [$row_box xMin] && $x0 < [$row_box xMax]} {
        lappend list [list $x0 $x1]
      }
    }
    dict set spans $row [lsort -integer -index 0 $list]
  }
  return $spans
}

# Free start of a span of width units in one row, nearest x, or "" if none
proc spare_free_start {row spans x width} {
  set site [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set origin [$row_box xMin]
  set free {}
  set start $origin
  foreach span [dict get $spans $row] {
    lassign $span x0 x1
    if {$x0 > $start} {
      lappend free [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < [$row_box xMax]} {
    lappend free [list $start [$row_box xMax]]
  }
  set best ""
  foreach gap $free {
    lassign $gap lo hi
    set lo [expr {$origin + int(ceil(($lo - $origin) / double($site))) * $site}]
    set hi [expr {$origin + int(floor(($hi - $origin) / double($site))) * $site}]
    if {$hi - $lo < $width} continue
    set want [expr {$origin + round(($x - $width / 2.0 - $origin) / double($site)) * $site}]
    set at [expr {min(max($want, $lo), $hi - $width)}]
    if {$best eq "" || abs($at + $width / 2.0 - $x) < abs($best + $width / 2.0 - $x)} {
      set best $at
    }
  }
  return $best
}

# Place one cluster at each point {x y} (um), in the nearest row segment
# within reach um that is free. A point with no room in reach gets no
# cluster and is reported.
proc place_spare_clusters {points reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set rows [$block getRows]
  set cells [spare_cluster_cells]
  set site [[[lindex $rows 0] getSite] getWidth]
  set width 0
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 1]]
    if {$master eq "NULL"} {
      error "spare cells: no master [lindex $cell 1]"
    }
    set width [expr {$width + [$master getWidth] + $site}]
  }
  set spans [spare_blocked_spans $rows]

  set placed 0
  set missed {}
  set names {}
  foreach point $points {
    lassign $point x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$dy > $reach * $dbu} continue
      set at [spare_free_start $row $spans $x $width]
      if {$at eq ""} continue
      set cost [expr {$dy + abs($at + $width / 2 - $x)}]
      if {$cost <= $reach * $dbu && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $row $at]
      }
    }
    if {$best eq ""} {
      lappend missed [format "(%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      continue
    }
    lassign $best cost row at
    set cluster [format spare_%02d $placed]
    set low [odb::dbNet_create $block ${cluster}_tie_low]
    set high [odb::dbNet_create $block ${cluster}_tie_high]
    set counts {}
    set x_at $at
    foreach cell $cells {
      lassign $cell type master_name
      set master [$db findMaster $master_name]
      dict incr counts $type
      set inst [odb::dbInst_create $block $master ${cluster}_[string tolower $type]_[dict get $counts $type]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x_at [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$type eq $::spare(tie_low)} {
            $iterm connect $low
          } elseif {$type eq $::spare(tie_high)} {
            $iterm connect $high
          }
        } elseif {[$mterm getName] in $::spare(high_pins)} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      if {![string match DFF* $type]} {
        lappend names [$inst getName]
      }
      set x_at [expr {$x_at + [$master getWidth] + $site}]
    }
    dict set spans $row [lsort -integer -index 0 [concat [dict get $spans $row] [list [list $at [expr {$at + $width}]]]]]
    incr placed
  }
  # Plan of every spare, which the spare-cell check compares with the final
  # database
  set plan [open $::env(REPORTS_DIR)/spare_plan.txt w]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      puts $plan "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
    }
  }
  close $plan

  # Supplies first, since global_connect skips dont_touch cells (ODB-0383)
  global_connect
  if {$placed} {
    set_dont_touch [get_cells $names]
    set_dont_touch [get_nets {spare_*_tie_low spare_*_tie_high}]
  }
  puts "Spare cells: $placed clusters of [expr {[llength $cells] - 2}] cells and two ties,\
    [format %.1f [expr {$width / double($dbu)}]] um wide"
  if {[llength $missed]} {
    puts "Spare cells: no room within $reach um of [join $missed {, }]"
  }
  return $placed
}

# Points of a regular grid over an area (um), cell centres pitch apart
proc spare_grid {x0 y0 x1 y1 pitch} {
  set columns [expr {max(1, int(round(($x1 - $x0) / $pitch)))}]
  set lines [expr {max(1, int(round(($y1 - $y0) / $pitch)))}]
  set step_x [expr {($x1 - $x0) / $columns}]
  set step_y [expr {($y1 - $y0) / $lines}]
  set points {}
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {$x0 + ($i + 0.5) * $step_x}] [expr {$y0 + ($j + 0.5) * $step_y}]]
    }
  }
  return $points
}
