# link_checker after global placement

source $::env(FLOW_LIB)/global_place_done.tcl

# Spare clusters on a grid over the core
source $::env(FLOW_LIB)/spare_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch $::env(SPARE_PITCH)
place_spare_clusters [spare_grid [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] $pitch] [expr {$pitch / 2.0}]
