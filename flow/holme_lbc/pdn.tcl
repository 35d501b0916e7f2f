# holme_lbc power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 mesh under the bumps
# Bumps sit at a 50 um pitch, centred at 25 + 50i by 25 + 50j um, VDD where
# i + j is even. The mesh repeats every 50 um in both directions with twelve
# 2 um straps at a 4.1 um pitch, 2 um being the deck's widest M8 and M9;
# pdngen drops a strap that comes within about 2 um of another. Four of them
# pass under every 16 um pad, two of each rail, so that each bump lands on
# two straps of its own rail. Offsets are strap centres from the core's
# corner.
set bump_straps {VDD 17.0 VSS 21.1 VDD 25.2 VSS 29.3}

# The other eight straps give VSS five and VDD three. VSS needs the larger
# share because the strip's east end, with u_history and a histogram bank,
# lies 50 um from any VSS bump. The earlier ten straps (VDD four, VSS six,
# in pairs) left 11.9 mV on VDD at the clock root and 11.6 mV on VSS at
# u_history, over the top's 11.2 mV share (run "holme_lbc 02:19"); this set
# read 10.4 and 9.7 mV on the same placement.
set between_straps {VSS 4.7 VDD 8.8 VSS 12.9 VSS 33.4 VDD 37.5 VSS 41.6 VDD 45.7 VSS 49.8}

# Top's own cells and the bump mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0
foreach {net edge} [concat $bump_straps $between_straps] {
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
