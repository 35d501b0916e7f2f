# holme_lbc ECO on the routed database
#
# Starts from the routed 5_route.odb (ECO_ODB) with the parasitics that the
# final report extracted from it, and writes 6_1_fill.odb (ECO_OUT), from
# which the flow's final report and GDS steps run again, as in the
# partition's ECO. The flow repairs slew on global-route estimates with a
# 15% margin, and still left 44 pins up to 0.363 ns against the 0.32 ns
# limit at SS once routed (run "holme_lbc 00:59"): a 97-pin placement buffer
# net in the receivers and an 85 um scan hop from g_receiver[2]. Here slew
# and capacitance are repaired on the extracted wires, then setup, hold to a
# small margin for what the new buffers moved, and the paths across the
# partitions' edges to their own margin.

source $::env(FLOW_LIB)/eco_load.tcl
set block [ord::get_db_block]
set ::eco_nets {}

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
source $::env(FLOW_LIB)/port_hold.tcl
repair_crossing_hold link_checker $::env(CROSSING_HOLD_MARGIN)
report_worst_slack -max
report_worst_slack -min

# Channel repeaters
# The hops between repeaters are kept from repair, and the slowest, 172 um
# across a partition, reached 0.317 ns of slew at SS behind a BUFx4 (run
# "holme_lbc 00:59"). A repeater whose hop passes the flow's 15% slew margin
# takes a BUFx6f. A stronger repeater for every hop moved the top's placement
# and its register tree off the partitions' arrival (run "holme_lbc 05:35").
set slew_limit [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set resized {}
foreach inst [$block getInsts] {
  if {![string match channel_repeater* [$inst getName]]} continue
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $slew_limit} {
    $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    lappend resized "[$inst getName] [format %.1f $worst]"
  }
}
puts "Channel repeaters: [llength $resized] over [format %.0f $slew_limit] ps taken to BUFx6f: $resized"

# Vt swap on the extracted slack, after every repair
source $::env(FLOW_LIB)/power_recovery.tcl
swap_vt_routed $::env(RECOVER_SETUP_MARGIN) $slew_limit

source $::env(FLOW_LIB)/eco_route.tcl
