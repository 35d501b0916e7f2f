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
report_port_skew clk $::plan(port_groups) 50e-12
set ::eco_nets [buffer_late_registers clk [port_registers [concat {*}[dict values $::plan(port_groups)]]] 40e-12 10e-12 slow]

# Slew, capacitance and timing at both corners
# Hold is repaired with a smaller margin than in the flow, which already gave
# every path 20 ps, so that few new cells join the routed rows.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_worst_slack -max
report_worst_slack -min
report_port_skew clk $::plan(port_groups) 50e-12

source $::env(FLOW_LIB)/eco_route.tcl
