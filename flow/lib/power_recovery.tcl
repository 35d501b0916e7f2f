# Vt swap on the routed slack
#
# Cells off the critical paths move from SLVT to LVT where the extracted
# setup slack stays above the margin. A swap keeps the cell's footprint and
# pins, so the extracted wires stay valid and no repair runs after it.
# Sizing down was tried with repair_timing -recover_power, but the next
# repair then built the edited nets' trees from the global routes and
# stopped on RSZ-0074 at both levels (runs "link_checker 06:08" and
# "holme_lbc 06:10"). Spares, ties, port buffers, the top's channel
# repeaters and the cells that drive a clock net are held, since each has a
# reason for its size that slack does not show.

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

proc held_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$inst isDoNotTouch]} {
    return 1
  }
  if {[string match spare_* [$inst getName]] || [string match channel_repeater* [$inst getName]]
      || [string match TIE* [$master getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {([$iterm isOutputSignal] && [$net getSigType] eq "CLOCK") || [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

# Worst setup slack and slew at a cell's outputs (ps)
proc output_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

proc load_slew {inst} {
  set slew 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  return $slew
}

proc swap_vt_routed {margin slew_limit} {
  set db [ord::get_db]
  set before [vt_counts]

  # Candidates with room for the slower flavour
  set swapped {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || [held_cell $inst]} continue
    set twin [$db findMaster [regsub {_SL$} $name _L]]
    if {$twin eq "NULL" || [output_slack $inst] < $margin + 15.0} continue
    dict set swapped $inst $name
  }
  dict for {inst name} $swapped {
    $inst swapMaster [$db findMaster [regsub {_SL$} $name _L]]
  }

  # Swaps back where the slack or the slew went past its limit
  for {set round 0} {$round < 6} {incr round} {
    set undone {}
    dict for {inst name} $swapped {
      if {[output_slack $inst] < $margin || [load_slew $inst] > $slew_limit} {
        lappend undone $inst
      }
    }
    if {![llength $undone]} break
    foreach inst $undone {
      $inst swapMaster [$db findMaster [dict get $swapped $inst]]
      dict unset swapped $inst
    }
  }

  set after [vt_counts]
  set total [tcl::mathop::+ {*}[dict values $after]]
  puts "Vt swap: [dict size $swapped] cells from SLVT to LVT, Vt counts before $before, after $after,\
    SLVT [format %.2f [expr {100.0 * [dict get $after SL] / $total}]]%, worst setup\
    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, worst hold\
    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}
