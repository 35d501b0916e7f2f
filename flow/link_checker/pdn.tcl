# link_checker power grid
#
# M1 and M2 rails under the rows, M5 and M6 straps over the whole core, and
# the M6 straps are the block's supply pins for the top's M7 straps. The
# straps run over the SRAMs too: M5 meets their horizontal M4 supply bars.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs upright or mirrored
define_pdn_grid -name sram_upright -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {1.0 1.0 1.0 1.0} -default -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram_upright -layers {M4 M5}
add_pdn_connect -grid sram_upright -layers {M5 M6}
