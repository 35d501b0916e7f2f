# holme_lbc pin sides
#
# Each link's receive pins face the west die edge beside its partition and
# its transmit and corrected beats the east edge, so the port buffers stay
# short. A partition's scan pins sit on its north edge, its inputs toward the
# east and its outputs toward the west, so the top's scan ports of that link
# enter at the same height in the channel above it. The ring enters on the
# north and leaves on the south. Clocks, resets and the test controls enter
# on the south edge below the strip's gap nearest the partitions' clk pins.

source $::env(FLOW_LIB)/macros.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_north [expr {[$die yMax] / double($dbu)}]
set links [macros_of link_checker]

proc bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Links
set above $die_north
foreach link $links {
  regexp {(\d+)$} [$link getName] -> k
  set box [$link getBBox]
  set south [expr {[$box yMin] / double($dbu)}]
  set north [expr {[$box yMax] / double($dbu)}]

  set west [concat [bits rx_data [expr {256 * $k}] 256] "rx_valid\[$k\]" "rx_start\[$k\]"]
  set east [concat [bits tx_data [expr {256 * $k}] 256] [bits cor_data [expr {256 * $k}] 256] \
    [bits cor_flags [expr {32 * $k}] 32] "tx_valid\[$k\]" "tx_start\[$k\]" "tx_ready\[$k\]" \
    "cor_valid\[$k\]" "cor_start\[$k\]"]
  set_io_pin_constraint -region left:$south-$north -pin_names $west
  set_io_pin_constraint -region right:$south-$north -pin_names $east

  set channel "[expr {$north + 1}]-[expr {$above - 1}]"
  set_io_pin_constraint -region right:$channel -pin_names [bits scan_in [expr {9 * $k}] 9]
  set_io_pin_constraint -region left:$channel -pin_names [bits scan_out [expr {9 * $k}] 9]
  set above $south
}

# Ring
set ring_in [lmap port [get_ports {ring_in_*}] {get_full_name $port}]
set_io_pin_constraint -region top:20-60 -pin_names $ring_in
set ring_out [lmap port [get_ports {ring_out_*}] {get_full_name $port}]
set_io_pin_constraint -region bottom:5-45 -pin_names $ring_out

# Clocks, resets, test controls and the top's own chains
# They take the gap between strip SRAMs that lies nearest the column of the
# partitions' clk pins, where the clock spine starts.
lassign [[[lindex $links 0] findITerm clk] getAvgXY] found spine_x
set spine_x [expr {$spine_x / double($dbu)}]
set edges [list [expr {[[$block getCoreArea] xMin] / double($dbu)}]]
foreach sram [macros_of fakeram_256x64] {
  set box [$sram getBBox]
  lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
set edges [lrange [lsort -real $edges] 0 end-1]
set best inf
foreach {west east} $edges {
  set distance [expr {$spine_x < $west ? $west - $spine_x : ($spine_x > $east ? $spine_x - $east : 0)}]
  if {$distance < $best} {
    set best $distance
    set gap "[expr {$west + 2}]-[expr {$east - 2}]"
  }
}
puts "Control pins in the strip gap $gap, spine at $spine_x"
set controls {clk ring_clk rst_n ring_rst_n test_mode scan_en}
set_io_pin_constraint -region bottom:$gap \
  -pin_names [concat $controls [bits scan_in 36 3] [bits scan_out 36 3]]
