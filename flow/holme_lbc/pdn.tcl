# holme_lbc power grid
#
# Bumps sit at a 50 um pitch from the die's lower left corner, centred at
# 25 + 50i by 25 + 50j um, VDD where i + j is even. Under every bump column
# run M9 straps and under every bump row M8 straps, two of each rail, VDD in
# the west or south half of the 16 um pad and VSS in the other, so both rails
# pass under every pad and each bump feeds its own rail there. M8 and M9
# straps may be at most 2 um wide, and pdngen drops a strap within about 2 um
# of its neighbour on the same rail. M7 straps land on the partitions' M6
# supply pins. M1, M2, M5 and M6 serve the top's own cells in the strip,
# channels and margins, as in the partition.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# West or south edges of the straps under the pad of the bump at 25 um.
# The offsets of this grid count from the die's corner.
set bump_straps {VDD 17.0 VDD 21.5 VSS 26.4 VSS 30.9}

# Straps midway between bump rows and columns
# The same four straps moved by half the bump pitch. They halve the mesh's
# resistance, and put VSS 1.4 um inside the south and west die edges, where
# the strip's SRAMs sit furthest from a bump of their rail.
set between_straps {VDD 42.0 VDD 46.5 VSS 1.4 VSS 5.9}

# A third VSS pair in the free bands beside the pads
# The bump array starts with VDD in the south-west, so the strip's east end
# lies 50 um from any VSS bump and carries two SRAMs. With two sets it still
# dropped 13.8 mV on VSS at u_history (run "holme_lbc F8"), while VDD kept
# within its share; this pair took the worst node to 10.5 mV.
set ground_straps {VSS 10.5 VSS 36.0}

# Top's own cells and the bump mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0
foreach {net edge} [concat $bump_straps $between_straps $ground_straps] {
  add_pdn_stripe -grid core -layer M8 -nets $net -width 2.0 -pitch 50.0 -offset $edge
  add_pdn_stripe -grid core -layer M9 -nets $net -width 2.0 -pitch 50.0 -offset $edge
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants 45 nm between V6 cuts and 57 nm between V8 cuts, wider than
# the technology LEF, so the via arrays of the upper straps get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions, joined on their M6 supply pins
# Their west and east edges hold over 550 signal pins on M4 and M6 at 0.128
# um. M5 and M6 straps of the core grid within 0.2 um of them left no way out
# on M6 (10,500 shorts and end-of-line faults on M6, V6 and M7 in detailed
# routing), so the grid keeps 3 um clear of those edges. The rails stay.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells link_checker -grid_over_boundary \
  -halo {3.0 0.0 3.0 0.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Strip SRAMs
# M5 at half the core pitch over the SRAMs' M4 supply bars, as in the
# partition, since each SRAM draws its whole current through those vias.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0} \
  -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
