# holme_lbc macro placement
#
# The four partitions stand in one column, u_link0 in the north, all in R0 so
# that their receive sides face the west die edge. The channels between them
# carry the log_ buffers, the ring hops and the clock taps. The shared logic
# and the three SRAMs sit in the strip along the south edge.

source $::env(FLOW_LIB)/macros.tcl
source $::env(BLOCK_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(TOP_PLAN) column_x south pitch

# Partitions
# TOP_PLAN puts every corner on the rows and on the tracks of M3 to M7.
set links [lreverse [macros_of link_checker]]
set y $south
foreach link $links {
  $link setOrient R0
  $link setLocation [expr {round($column_x * $dbu)}] [expr {round($y * $dbu)}]
  $link setPlacementStatus FIRM
  puts "Partition [$link getName] at $column_x $y"
  set y [expr {$y + $pitch}]
}
set height [expr {[[[lindex $links 0] getMaster] getHeight] / double($dbu)}]
puts "Channels [format %.3f [expr {$pitch - $height}]] um, strip [format %.3f [expr {$south - [$core yMin] / double($dbu)}]] um of rows"

# The outline is fixed in config.mk. A partition that has grown or shrunk
# stops the run here rather than move the column.
set top_box [[lindex $links end] getBBox]
if {$pitch - $height < 0 || $pitch - $height > $::env(TOP_CHANNEL)} {
  error "partition of [format %.3f $height] um leaves channels of [format %.3f [expr {$pitch - $height}]] um in the fixed column"
}
if {[$top_box yMax] > [$core yMax] || [$top_box xMax] > [$core xMax]} {
  error "partition column reaches beyond the fixed core"
}

# Strip SRAMs
# Flush with the south edge in the east part of the strip, each with its pins
# facing west across a gap of logic (its read-modify-write or write path).
# The receivers and the merge sit west of them, under the log_ pins.
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set east $core_east
foreach sram [lreverse [macros_of fakeram_256x64]] {
  set width [expr {[[$sram getMaster] getWidth] / double($dbu)}]
  place_macro_facing $sram [expr {$east - $width}] $core_south west
  macro_pin_strip $sram $::env(MACRO_ROWS_HALO_X) west $::plan(pin_strip) $::plan(pin_strip_density)
  set east [expr {[[$sram getBBox] xMin] / double($dbu) - $::plan(sram_gap)}]
}

# Strip fence
# The top's own logic stays in the strip, so that the log_ buses run the
# whole way south as buffered wires and every log_ register sits beside the
# merge. Port, repair and clock buffers are added later and stay free.
set strip_north [expr {round($south * $dbu)}]
set region [odb::dbRegion_create $block strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $strip_north
set group [odb::dbGroup_create $region strip]
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  $group addInst $inst
  incr members
}
puts "Strip fence: $members cells"

# Global placement spreads a fence's cells over the fence's bounding box and
# does not see the macros inside it, so it put 4,400 of them on the SRAMs.
# A blockage of zero density over each SRAM and its keep-out keeps them off.
# It is partial, so it goes with the pin strips after global placement.
set keepout_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keepout_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach sram [macros_of fakeram_256x64] {
  set box [$sram getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $keepout_x, [$core xMin])}] [expr {max([$box yMin] - $keepout_y, [$core yMin])}] \
    [expr {min([$box xMax] + $keepout_x, [$core xMax])}] [expr {min([$box yMax] + $keepout_y, $strip_north)}]]
  $blockage setMaxDensity 0
}
