# SRAM clock pins onto the nearest leaf buffer of the register tree
#
# A leaf is a tree buffer that drives register clock pins and sits below the
# SRAM's own clock net through buffers alone, never behind a clock gate.

# With SRAM_CLOCK_BRANCHES, the clock stage gives each SRAM a branch of its
# own instead, once the tree can be timed (sram_clock_branches).
if {[info exists ::env(SRAM_CLOCK_BRANCHES)]} {
  return
}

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
  $iterm connect $best
  puts "Clock tree: [[$iterm getInst] getName] on [$best getName], [expr {$best_distance / double($dbu)}] um from its driver"
}
