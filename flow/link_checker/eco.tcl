# link_checker ECO on the routed database
#
# Starts from the routed 5_route.odb (ECO_ODB) with the parasitics that the
# final report extracted from it, and writes 6_1_fill.odb (ECO_OUT), from
# which the flow's final report and GDS steps run again. A rerun starts from
# the same database and gives the same result.

source $::env(FLOW_LIB)/eco_load.tcl
set block [ord::get_db_block]
set ::eco_nets {}

report_worst_slack -max
report_worst_slack -min

# Late port registers
# The port budgets count from the mean clock arrival of all registers, and
# every port register must be clocked within 50 ps of it. A register more
# than 45 ps late moves one level up the tree, to the input net of its leaf
# buffer, which takes one buffer delay off its arrival. A leaf buffer left
# without a load is removed.
set limit 45e-12
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set sum 0.0
set arrival {}
dict for {pin corners} $latencies {
  set sum [expr {$sum + [dict get $corners slow]}]
  dict set arrival [get_full_name $pin] [dict get $corners slow]
}
set mean [expr {$sum / [dict size $latencies]}]

set port_registers {}
set inputs [get_ports {rx_* tx_ready log_ready}]
set outputs [get_ports {tx_data* tx_valid tx_start cor_* log_data* log_valid}]
foreach cell [concat [sta::get_fanout -from $inputs -endpoints_only -only_cells] \
    [sta::get_fanin -to $outputs -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] $cell
}

set moved 0
dict for {name cell} $port_registers {
  if {![dict exists $arrival $name/CLK] || [dict get $arrival $name/CLK] - $mean <= $limit} continue
  set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set leaf [[$leaf_net getFirstOutput] getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} continue
  set parent_net [[$leaf findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $parent_net
  dict set ::eco_nets [$leaf_net getName] $leaf_net
  dict set ::eco_nets [$parent_net getName] $parent_net
  incr moved
  if {[llength [$leaf_net getITerms]] == 1} {
    dict unset ::eco_nets [$leaf_net getName]
    if {[$leaf_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$leaf_net getWire]
    }
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
}
puts "ECO: $moved port registers moved up the clock tree (mean arrival [format %.1f [expr {$mean * 1e12}]] ps)"

# Scan ports
# Stitching joins a chain's ends to their scan ports. Where the last flop's
# output also feeds logic, or the port net reaches a flop without a buffer,
# the port gets a buffer of its own.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set net [$bterm getNet]
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  if {[llength [lsearch -all -inline -not -glob $cells BUF*]] == 0} continue
  set index [string trim [string range $name [string first "\[" $name] end] {[]}]
  set kind [lindex [split $name "\["] 0]
  set buffer [odb::dbInst_create $block $buffer_master ${kind}_buffer_$index]
  set port_net [odb::dbNet_create $block ${kind}_port_$index]
  $bterm disconnect
  $bterm connect $port_net
  if {$kind eq "scan_out"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } else {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - 2000}]
  $buffer setPlacementStatus PLACED
  dict set ::eco_nets [$net getName] $net
  puts "ECO: buffer on $name"
}
global_connect

# Slew, capacitance and timing at both corners
# Hold is repaired with a smaller margin than in the flow, which already gave
# every path 15 ps, so that few new cells join the routed rows.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_worst_slack -max
report_worst_slack -min

source $::env(FLOW_LIB)/eco_route.tcl
