# Marked layout pictures of one level for the README

# save_image needs the layout window, which gui::show opens in batch, so the
# script reads the database and then runs again inside that window.
if {![gui::enabled]} {
  read_db $::env(PICTURE_ODB)
  gui::show "source [info script]" false
  exit
}

set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
file mkdir $::env(PICTURE_WORK) $::env(PICTURE_DIR)

# Marked instances
# Buffers are drawn as dots and spare clusters as boxes, both a few pixels
# wide whatever the scale, because a cell row is under one pixel in a
# picture of the whole top.
set marks {
  repeaters dot #ff8c00 {channel_repeater*}
  clock dot #ffff00 {clock_spine* clock_tap*}
  ring dot #ff40ff {ring_spine* ring_tap*}
  spares box #00ffff {spare_*}
}

set boxes [dict create]
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  foreach {group style colour patterns} $marks {
    foreach pattern $patterns {
      if {![string match $pattern $name]} {
        continue
      }
      if {$style eq "dot"} {
        dict lappend boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set cluster [join [lrange [split $name _] 0 1] _]
      if {[dict exists $clusters $cluster]} {
        lassign [dict get $clusters $cluster] x0 y0 x1 y1
        dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      } else {
        dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
dict set boxes spares [dict values $clusters]

# Render one view and draw its marks
# The layout is rendered at three times the final scale and then reduced, so
# that cells and wires are averaged rather than dropped.
proc save_view {name area fit modulate groups} {
  global block dbu level marks boxes
  lassign $area x0 y0 x1 y1
  lassign $fit fit_width fit_height
  set scale [expr {min($fit_width / ($x1 - $x0), $fit_height / ($y1 - $y0))}]
  set width [expr {round(($x1 - $x0) * $scale)}]
  set height [expr {round(($y1 - $y0) * $scale)}]
  set raw [file join $::env(PICTURE_WORK) ${level}_$name.raw.png]
  save_image -area $area -resolution [expr {1.0 / (3.0 * $scale)}] $raw

  set draw {}
  set counts {}
  foreach {group style colour patterns} $marks {
    if {$group ni $groups} {
      continue
    }
    set primitives {}
    set count 0
    foreach box [expr {[dict exists $boxes $group] ? [dict get $boxes $group] : {}}] {
      lassign $box bx0 by0 bx1 by1
      set left [expr {($bx0 / double($dbu) - $x0) * $scale}]
      set right [expr {($bx1 / double($dbu) - $x0) * $scale}]
      set top [expr {($y1 - $by1 / double($dbu)) * $scale}]
      set bottom [expr {($y1 - $by0 / double($dbu)) * $scale}]
      if {$right < 0 || $left > $width || $bottom < 0 || $top > $height} {
        continue
      }
      incr count
      if {$style eq "box"} {
        lappend primitives [format "rectangle %.1f,%.1f %.1f,%.1f" \
          [expr {$left - 4}] [expr {$top - 4}] [expr {$right + 4}] [expr {$bottom + 4}]]
      } else {
        set x [expr {($left + $right) / 2}]
        set y [expr {($top + $bottom) / 2}]
        lappend primitives [format "rectangle %.1f,%.1f %.1f,%.1f" \
          [expr {$x - 2}] [expr {$y - 2}] [expr {$x + 2}] [expr {$y + 2}]]
      }
    }
    lappend counts "$count $group"
    if {$count == 0} {
      continue
    }
    if {$style eq "box"} {
      lappend draw -fill none -stroke black -strokewidth 4 -draw [join $primitives " "]
      lappend draw -stroke $colour -strokewidth 2 -draw [join $primitives " "]
    } else {
      lappend draw -fill $colour -stroke none -draw [join $primitives " "]
    }
  }

  set picture [file join $::env(PICTURE_DIR) ${level}_$name.png]
  exec convert $raw -resize ${width}x${height}! -modulate $modulate {*}$draw -colors 64 PNG8:$picture
  puts "$picture: ${width}x${height} pixels, [join $counts {, }]"
}

# Views
# Fill, tap and other physical cells are hidden, so that the standard cells
# show against the background. The column and the strip show no nets at all,
# which takes the M8 and M9 mesh away with the straps and wires below it. The
# spare views keep the signal wires up to M4 and are dimmed under the boxes.
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "Misc/Scale bar" visible false
gui::set_display_controls "Instances/Physical/*" visible false

foreach view $::env(PICTURE_VIEWS) {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  switch $view {
    column {
      save_view column $die_area {460 900} 100 {repeaters clock ring spares}
    }
    strip {
      # Up to just above the lowest partition, with its channel repeaters
      set south [lindex $die_area 3]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "link_checker"} {
          set south [expr {min($south, [[$inst getBBox] yMin] / double($dbu))}]
        }
      }
      save_view strip [lreplace $die_area 3 3 [expr {$south + 8.0}]] {800 400} 100 {repeaters clock ring spares}
    }
    spares {
      if {[llength [dict get $boxes spares]] == 0} {
        error "$level has no spare_* instances"
      }
      gui::set_display_controls "Nets/*" visible true
      gui::set_display_controls "Nets/Power" visible false
      gui::set_display_controls "Nets/Ground" visible false
      foreach layer {V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
        gui::set_display_controls "Layers/$layer" visible false
      }
      save_view spares $die_area {460 900} 50,30 {spares}
    }
    default {
      error "unknown picture view $view"
    }
  }
}
