# holme_lbc ECO on the routed database
#
# Starts from the routed 5_route.odb (ECO_ODB) with the parasitics that the
# final report extracted from it, and writes 6_1_fill.odb (ECO_OUT), from
# which the flow's final report and GDS steps run again, as in the
# partition's ECO. The flow repairs slew on global-route estimates with a
# 15% margin, and still left 44 pins up to 0.363 ns against the 0.32 ns
# limit at SS once routed (run "holme_lbc 00:59"): a 97-pin placement buffer
# net in the receivers and an 85 um scan hop from g_receiver[2]. Here slew
# and capacitance are repaired on the extracted wires, then setup, and hold
# to a small margin for what the new buffers moved.

source $::env(FLOW_LIB)/eco_load.tcl
set ::eco_nets {}

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_worst_slack -max
report_worst_slack -min

source $::env(FLOW_LIB)/eco_route.tcl
