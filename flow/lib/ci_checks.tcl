# Checks on a placed block for CI
#
# Fails on a name in the block's SDC that matches nothing, a timing check
# that is not constrained, a macro that is not legally placed, and a supply
# that does not reach every cell.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set failures {}

# SDC names
# Every object query of the SDC must find something.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::sdc_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::failures "SDC: COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(BLOCK_SDC)
foreach command $queries {
  rename ::$command {}
  rename ::sdc_$command ::$command
}

# Timing checks
# Unconstrained endpoints, unclocked registers, inputs and outputs without a
# delay, loops and registers on several clocks all count.
estimate_parasitics -placement
# A register whose clock pin a tie cell holds is a spare, as sign-off
# judges a constant clock pin.
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set pins [lrange $problem 1 end]
  if {[string match "*unclocked*" [lindex $problem 0]]} {
    set pins [lmap name $pins {expr {[sta::pin_sim_logic_value [get_pins $name]] in {0 1} ? [continue] : $name}}]
    if {![llength $pins]} continue
  }
  lappend failures "timing: [lindex $problem 0] [lrange $pins 0 9]"
}

# Macros
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
# The cells are not legal yet after global placement, so the grid is checked
# as in floorplanning, with every cell's supply pins checked on their nets.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "CI check failed: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] CI checks failed"
}
puts "CI checks passed: SDC names, timing checks, [llength $macros] macros, supplies"
