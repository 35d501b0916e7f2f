# Legalise, reroute what an ECO round touched, fill and write the database
#
# Cells that stood before the edits are locked during legalisation, so that
# only new and resized cells move. Nets on new, moved or resized cells lose
# their wires and are routed again.

set block [ord::get_db_block]
set held {}
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $::eco_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } elseif {![dict exists $::eco_before [$inst getName]]} {
    lappend added [$inst getName]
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
if {[info exists ::eco_nets]} {
  set touched [dict merge $touched $::eco_nets]
}

# Neighbours of changed cells
# A new or moved cell can take the access point of a pin beside it, whose
# old wire then ends on no legal access and stops the router (DRT-1231).
# Every net on a cell that touches a changed one is routed again too.
set reach [expr {[$block getDbUnitsPerMicron] * 3 / 10}]
set bucket [expr {4 * $reach}]
set buckets {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend buckets "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]" $inst
}
set neighbours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $now} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set i [expr {$x0 / $bucket - 1}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket - 1}]} {$j <= $y1 / $bucket} {incr j} {
      if {![dict exists $buckets "$i,$j"]} continue
      foreach other [dict get $buckets "$i,$j"] {
        set near [$other getBBox]
        if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
}
puts "ECO: $neighbours nets of neighbouring cells"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
set result [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "7_eco"}]
write_db $::env(RESULTS_DIR)/$result.odb
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/$result.v
