# holme_lbc clock balance on the routed database
#
# The top's registers against the partitions' leaf arrival at both corners,
# on the flow's own extraction, read for each corner, and the delay cells
# that the clock stage left.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(BLOCK_DIR)/balance.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set insertion [partition_insertion]
set report [open $::env(REPORTS_DIR)/clock_balance.rpt w]
foreach clock {clk ring_clk} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "link_checker"} {
      lappend pins [$inst getName]/$clock
    }
  }
  set targets [leaf_targets $clock $pins $insertion]
  set line "Clock balance routed: $clock"
  foreach corner {slow fast} {
    set registers [mean_clock_arrival $clock $corner]
    append line [format " top registers %.1f ps at %s, %+.1f ps from the leaves (%.1f);" $registers $corner \
      [expr {$registers - [dict get $targets $corner]}] [dict get $targets $corner]]
  }
  puts $report [string trimright $line ";"]
}
foreach inst [$block getInsts] {
  if {[string match *_register_delay* [$inst getName]]} {
    puts $report "Clock balance delay cell: [$inst getName] [[$inst getMaster] getName]"
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/clock_balance.rpt]
