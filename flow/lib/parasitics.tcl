# Wire parasitics for placement and clock tree estimates
#
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6 (M5 has 19), which would make the tree needlessly deep. M8 and
# M9 have no resistance in the platform, which stops the drop analysis.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
