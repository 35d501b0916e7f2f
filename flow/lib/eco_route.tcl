# Legalise, route, fill and write the database
#
# Cells that stood before the edits are locked during legalisation, so that
# only new and resized cells move.

set block [ord::get_db_block]
set held {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::eco_before $name]} {
    lappend added $name
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [lindex [dict get $::eco_before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# A new cell abutting an unchanged scan flop can cover the only access points
# of its SE or SI pin (DRT-1231), so new cells keep one site to each side.
if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left 1 -right 1
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every signal net is routed again, but unchanged clock nets
# On the kept wires, detailed routing stopped in three rounds on the SE pin
# of one scan flop (DRT-1231). That pin has a single access point, and its
# net was rebuffered in every round while the wires around it were kept.
# With every signal wire removed and the guides kept, the router chooses all
# access points afresh, as in the flow.
# The clock nets keep their wires unless a pin on them changed.
set changed_clocks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set changed_clocks [$net getName] 1
    }
  }
}
if {[info exists ::eco_nets]} {
  foreach name [dict keys $::eco_nets] {
    dict set changed_clocks $name 1
  }
}
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK" && ![dict exists $changed_clocks [$net getName]]} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "ECO: $rerouted nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
set result [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "7_eco"}]
write_db $::env(RESULTS_DIR)/$result.odb
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/$result.v
