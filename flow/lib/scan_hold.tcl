# Timing repair with the shift-only hops apart
#
# Every later call of repair_timing_helper, the flow's own in global routing
# too, first repairs with the scan inputs' checks set aside, at the flow's
# margins, and then repairs hold again at SCAN_HOLD_MARGIN, which only the
# shift hops still miss. See the implementation notes for the margin.

if {[info commands ::repair_timing_helper_flow] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_flow
}

proc ::repair_timing_helper {args} {
  set scan_cells [get_lib_cells */SDFH*]
  set_disable_timing -from CLK -to SI $scan_cells
  ::repair_timing_helper_flow {*}$args
  unset_disable_timing -from CLK -to SI $scan_cells
  puts "Scan hold: worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps with the shift hops,\
    repaired to $::env(SCAN_HOLD_MARGIN) ps"
  repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -verbose
}
