# link_checker pin sides
#
# IO_PLACER_H puts the east and west pins on M4 and M6, IO_PLACER_V the
# north and south pins on M5.

source $::env(FLOW_LIB)/macros.tcl
source $::env(BLOCK_DIR)/setup.tcl

proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]

# Receive pins on the west edge above the error log, which fills the corner below
set log [lindex [macros_of fakeram_256x128] 0]
set log_top [expr {[[$log getBBox] yMax] / double($dbu) + $::plan(pin_strip)}]
set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set_io_pin_constraint -region left:$log_top-$height -pin_names [port_names $::plan(west)]
set_io_pin_constraint -region right:* -pin_names [port_names $::plan(east)]
set_io_pin_constraint -region top:* -pin_names [port_names $::plan(north)]
set_io_pin_constraint -region bottom:* -pin_names [port_names $::plan(south)]
set_io_pin_constraint -region top:[expr {$width / 3}]-[expr {2 * $width / 3}] -pin_names $::plan(clocks)

