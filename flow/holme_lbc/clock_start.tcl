# holme_lbc before the clock tree

source $::env(FLOW_LIB)/sram_clock_detach.tcl

# Partition clock pins off the tree
# The tree builder would put the four partitions on a macro tree of its own.
# They get the spines of clock.tcl instead, so the builder sees only the
# top's registers and clock gates on clk and ring_clk.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "link_checker"} continue
  foreach clock {clk ring_clk} {
    set iterm [$inst findITerm $clock]
    lappend ::partition_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "Clock tree: [expr {[llength $::partition_clock_pins] / 2}] partition clock pins held off the tree"
