# SRAM clock pins onto the nearest leaf buffer of the register tree
#
# A leaf is a tree buffer that drives register clock pins and sits below the
# SRAM's own clock net through buffers alone, never behind a clock gate.

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {iterm root} $::detached_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance inf
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_registers 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # The tree's dummy loads are buffers with nothing on their output.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        set drives_registers 1
      }
    }
    if {!$drives_registers || $net eq $root} continue
    set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    lassign [[$driver getInst] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf below [$root getName] for [[$iterm getInst] getName]"
  }
  if {![info exists ::env(SRAM_CLOCK_BUFFER)]} {
    $iterm connect $best
    puts "Clock tree: [[$iterm getInst] getName] on [$best getName], [expr {$best_distance / double($dbu)}] um from its driver"
    continue
  }

  # A buffer of its own beside the clock pin
  # On a leaf, the SRAM's clock pin came at the end of a long wire and
  # arrived 80 ps after the registers that write it, which left hold misses
  # at its data pins. Its own buffer, driven from the leaf's input net, puts
  # it at the leaves' arrival.
  set leaf [[$best getFirstOutput] getInst]
  set parent [[$leaf findITerm A] getNet]
  set macro [$iterm getInst]
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] \
    clkbuf_sram_[incr ::sram_clock_buffers]]
  set net [odb::dbNet_create [ord::get_db_block] [$buffer getName]_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$macro getBBox]
  set gap [expr {2 * $dbu}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $gap - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Clock tree: [$macro getName] on [$buffer getName], driven from [$parent getName]"
}
