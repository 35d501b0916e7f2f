# Macro placement helpers shared by the blocks' floorplans

# Macros of one master, by instance name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance of $master_name"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Edge of the placed instance that holds its signal pins
proc pin_side {inst} {
  lassign [list 0.0 0.0 0] x y count
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  set distances [dict create \
    west [expr {$x / $count - [$box xMin]}] east [expr {[$box xMax] - $x / $count}] \
    south [expr {$y / $count - [$box yMin]}] north [expr {[$box yMax] - $y / $count}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Move a macro by less than one track pitch so that its signal pins lie on
# the routing tracks of their layer. The router finds no access to an SRAM
# pin off the grid, since the macro's obstruction covers the pin's layer up
# to the pin. The macro moves toward the core's inside.
proc snap_pins_to_tracks {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} break
  }
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set tracks [$block findTrackGrid $layer]
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set grid [$tracks getGridY]
    set room [list [expr {[$core yMin] - [$box yMin]}] [expr {[$core yMax] - [$box yMax]}]]
  } else {
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set grid [$tracks getGridX]
    set room [list [expr {[$core xMin] - [$box xMin]}] [expr {[$core xMax] - [$box xMax]}]]
  }
  set below [lindex $grid 0]
  set above [lindex $grid end]
  foreach track $grid {
    if {$track <= $centre} {
      set below $track
    } else {
      set above $track
      break
    }
  }
  set up [expr {$above - $centre}]
  set down [expr {$below - $centre}]
  lassign $room least most
  set shift $up
  if {$down == 0 || $up > $most || ($down >= $least && -$down < $up)} {
    set shift $down
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    $inst setLocation [$box xMin] [expr {[$box yMin] + $shift}]
  } else {
    $inst setLocation [expr {[$box xMin] + $shift}] [$box yMin]
  }
}

# Place a macro with its lower left corner near x y (um) and its pins facing
# side. The row segments that tapcell cuts east of the macro start at its east
# edge plus the row halo, so x moves to put that point on the site grid;
# otherwise their end caps and taps lie off the grid. A macro that the
# rounding would push out of the core moves one site east instead.
proc place_macro_facing {inst x y side} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_west [[$block getCoreArea] xMin]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  foreach orient {R0 MY MX R180 R90 R270 MXR90 MYR90} {
    $inst setOrient $orient
    $inst setLocation 0 0
    if {[pin_side $inst] eq $side} {
      set width [[$inst getBBox] getDX]
      set east [expr {round($x * $dbu) + $width + $halo - $core_west}]
      set east [expr {$core_west + round($east / double($site)) * $site}]
      if {$east - $halo - $width < $core_west} {
        set east [expr {$east + $site}]
      }
      set x [expr {($east - $halo - $width) / double($dbu)}]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      snap_pins_to_tracks $inst
      $inst setPlacementStatus FIRM
      puts "Macro [$inst getName] at $x $y, $orient, pins $side"
      return $orient
    }
  }
  error "[$inst getName] has no orientation with its pins on the $side"
}

# Partial placement blockage along the pin edge of a macro, outside its
# keep-out, so that the hold buffers of its inputs find room next to the pins.
# The keep-out itself is the row cut of tapcell (MACRO_ROWS_HALO_X and _Y): a
# hard blockage there would leave the end caps of the cut rows off-site.
proc macro_pin_strip {inst keepout side width density} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set margin [expr {round($keepout * $dbu)}]
  set strip [expr {round($width * $dbu)}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  switch $side {
    east  { lassign [list $x1 $y0 [expr {$x1 + $strip}] $y1] a b c d }
    west  { lassign [list [expr {$x0 - $strip}] $y0 $x0 $y1] a b c d }
    north { lassign [list $x0 $y1 $x1 [expr {$y1 + $strip}]] a b c d }
    south { lassign [list $x0 [expr {$y0 - $strip}] $x1 $y0] a b c d }
  }
  set core [$block getCoreArea]
  set partial [odb::dbBlockage_create $block [expr {max($a, [$core xMin])}] [expr {max($b, [$core yMin])}] \
    [expr {min($c, [$core xMax])}] [expr {min($d, [$core yMax])}]]
  $partial setMaxDensity $density
}
