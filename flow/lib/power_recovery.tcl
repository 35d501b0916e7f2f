# Power recovery on the routed slack
#
# Cells off the critical paths are swapped to a higher Vt or sized down where
# the extracted setup slack stays above the margin. Spares, ties, port
# buffers, the top's channel repeaters, the cells that drive a clock net and
# macros are held, since each has a reason for its size that slack does not
# show. Registers are not held.

proc vt_counts {} {
  set counts {SL 0 L 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [string match TAP* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc held_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[string match spare_* $name] || [string match channel_repeater* $name] || [string match TIE* [$master getName]]} {
      lappend held $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {([$iterm isOutputSignal] && [$net getSigType] eq "CLOCK") || [llength [$net getBTerms]]} {
        lappend held $inst
        break
      }
    }
  }
  return $held
}

proc recover_power_routed {margin} {
  set before [vt_counts]
  # Spares are dont_touch already and stay so
  set held [lmap inst [held_cells] {expr {[$inst isDoNotTouch] ? [continue] : $inst}}]
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  puts "Power recovery: [llength $held] cells held, Vt counts before $before"
  repair_timing -recover_power 100 -setup_margin $margin -verbose
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set after [vt_counts]
  set total [tcl::mathop::+ {*}[dict values $after]]
  puts "Power recovery: Vt counts after $after, SLVT [format %.2f [expr {100.0 * [dict get $after SL] / $total}]]%"
}
