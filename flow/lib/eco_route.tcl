# Legalise, reroute what an ECO round touched, fill and write the database
#
# Cells that stood before the edits are locked during legalisation, so that
# only new and resized cells move. Nets on new, moved or resized cells lose
# their wires and are routed again.

set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $::eco_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/7_eco.odb
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/7_eco.v
