# link_checker macro placement
#
# Receive data flows from the west edge to the corrected and transmit beats
# on the east. The two raw-beat banks stand in the centre, stacked and flush
# with the north edge, with their pins facing east where the correction and
# compare logic sits. The error log stands in the south-west corner with its
# pins facing east, toward the record selector and counters.

source $::env(FLOW_LIB)/macros.tcl
source $::env(BLOCK_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set centre [expr {($core_west + $core_east) / 2}]

# Raw-beat banks
# The banks stand apart by bank_gap. The lowest pin of the upper bank sits
# 48 nm above its edge, so a wire leaving it breaks the M4 spacing to an
# abutting bank's obstruction.
set top $core_north
foreach bank [macros_of fakeram7_64x256] {
  set master [$bank getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set top [expr {$top - $height}]
  place_macro_facing $bank [expr {$centre - $width / 2}] $top east
  set top [expr {$top - $::plan(bank_gap)}]
}

# Error log
# It stands upright in the south-west corner with its pins facing east,
# toward the record selector and counters. A quarter turn would put its M4
# pins across the M4 tracks, where the router finds no access point.
set log [macros_of fakeram_256x128]
place_macro_facing $log $core_west $core_south east

# Pin strips
foreach bank [macros_of fakeram7_64x256] {
  macro_pin_strip $bank $::env(MACRO_ROWS_HALO_X) east $::plan(pin_strip) $::plan(pin_strip_density)
}
macro_pin_strip $log $::env(MACRO_ROWS_HALO_X) east $::plan(pin_strip) $::plan(pin_strip_density)
