# link_checker ECO on the routed database
#
# A timing round at both corners on extracted parasitics (ECO_SPEF, for
# example sign-off's, or else the flow's own 6_final.spef), written as
# 7_eco.odb beside the frozen 6_final.odb.

source $::env(FLOW_LIB)/eco_load.tcl

report_worst_slack -max
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -setup

source $::env(FLOW_LIB)/eco_route.tcl
