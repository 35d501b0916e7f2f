# link_checker ECO on the routed database
#
# Starts from the routed 5_route.odb (ECO_ODB) with the parasitics that the
# final report extracted from it, and writes 6_1_fill.odb (ECO_OUT), from
# which the flow's final report and GDS steps run again. A rerun starts from
# the same database and gives the same result.

source $::env(FLOW_LIB)/eco_load.tcl
set block [ord::get_db_block]
set ::eco_nets {}

report_worst_slack -max
report_worst_slack -min

# Late port registers
# Routing moves the port registers' arrivals by a few picoseconds. Any that
# ended more than 40 ps after the mean get a leaf buffer of their own.
source $::env(FLOW_LIB)/port_registers.tcl
source $::env(BLOCK_DIR)/setup.tcl
report_reference_pin clk
report_reference_pin ring_clk
report_port_skew clk $::plan(port_groups) 50e-12
report_port_registers clk $::plan(port_groups) 50e-12 5 {scan_en test_mode}
set ::eco_nets [buffer_late_registers clk [port_registers [concat {*}[dict values $::plan(port_groups)]]] 40e-12 10e-12 slow]

# Slew, capacitance and timing at both corners
# Hold is repaired with a smaller margin than in the flow, so that few new
# cells join the routed rows. The reroute below costs up to 1.5 ps of it
# (5.4 ps repaired, 3.9 ps on the new wires in run "link_checker 22:08").
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
source $::env(FLOW_LIB)/port_hold.tcl
repair_port_hold $::env(PORT_HOLD_MARGIN)

# The port round's cells are the flow's own buffers, since eco_load.tcl bars
# the weak HB*xp67 delay cells. A second repair_design after the round is
# not possible here: with the edited nets' parasitics invalid, it builds
# every net's tree from the global routes, and stopped on an unchanged net
# whose route reached one of its two pins (RSZ-0074, run
# "link_checker 22:08"). Slew and capacitance are reported on the new wires
# below, and sign-off's electrical check judges them.
report_worst_slack -max
report_worst_slack -min
report_port_skew clk $::plan(port_groups) 50e-12
report_port_registers clk $::plan(port_groups) 50e-12 5 {scan_en test_mode}

# Vt swap on the extracted slack, after every repair, whose cells it may
# take too
source $::env(FLOW_LIB)/power_recovery.tcl
swap_vt_routed $::env(RECOVER_SETUP_MARGIN) [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]

source $::env(FLOW_LIB)/eco_route.tcl

# Timing on the new wires
# The edits above were judged on the old routing, so the new wires are
# extracted as in the flow's final report. The port budgets still count from
# the reference pin that the SDC chose on the old wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(OBJECTS_DIR)/7_eco.spef
write_spef $eco_spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
report_parasitic_annotation
report_reference_pin clk
report_port_skew clk $::plan(port_groups) 50e-12
report_port_registers clk $::plan(port_groups) 50e-12 5 {scan_en test_mode}
report_check_types -max_slew -max_capacitance -violators
foreach corner $::env(CORNERS) {
  puts [format "ECO slack: %s worst setup %.1f ps, worst hold %.1f ps on the new wires" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
