# Input port nets named after their ports
#
# Scan stitching puts the buffer of an input scan port on a new net from the
# port, so the chain side keeps the net that is named after the port. The
# netlist writer writes an input port's net under the port's name only, and
# the buffer's input was then left undriven while its output drove the
# port. Renaming the two nets mends the netlist and leaves the layout as it
# is.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getName] eq [$bterm getName]} continue
  set named [$block findNet [$bterm getName]]
  if {$named ne "NULL"} {
    $named rename "[$net getName]_loads"
  }
  $net rename [$bterm getName]
  incr renamed
}
puts "Port nets: $renamed input port nets renamed after their ports"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
