# SRAM clock pins off the clock nets while the tree is built
#
# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well before or after the registers around them. We take their clock pins
# off here and hang them on the register tree once it is built.

set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $::env(SRAM_MASTERS)} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin eq "" || ![get_property $lib_pin is_clock]} continue
    lappend ::detached_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "Clock tree: [expr {[llength $::detached_clock_pins] / 2}] SRAM clock pins held off the tree"
