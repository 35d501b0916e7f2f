# Slew on the ECO's new wires
#
# The ECO routes every signal net again, which moved a long net's far pins
# past the 0.32 ns slew limit that its repair had met on the old wires (run
# "link_checker 07:31": 0.327 ns at SS on an AOI21x1 driving 52 um). Here
# each net with a pin over the limit less ECO_SLEW_MARGIN on the ECO's
# extraction is mended by flavour swaps alone, which keep every wire, so the
# rest keep the extraction that was judged. A buffer at the driver would
# need a new route, and on the kept wires the router took over half an hour
# of rounds for two nets.

source $::env(FLOW_LIB)/eco_load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# No net is routed again here. The incremental global route that the load
# opens is closed before any edit, since closing it after a cell swap cut
# the wires of the swapped cells' nets.
global_route -end_incremental
set limit [expr {320.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]

proc worst_load_slew {loads} {
  set worst 0.0
  foreach iterm $loads {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Nets over the limit
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} continue
  set worst [worst_load_slew $loads]
  if {$worst > $limit} {
    lappend slow_nets [list $net $driver $loads $worst]
  }
}
puts "ECO slew: [llength $slow_nets] nets over [format %.0f $limit] ps"

# Faster driver, slower buffers behind it
# The driver takes the LVT flavour of its cell, which keeps its footprint
# and wires. A faster driver shortens the hold paths through it, which end
# at an SRAM's data input in the case above, so the buffers among its loads
# take the RVT flavour, which gives delay back.
foreach entry $slow_nets {
  lassign $entry net driver loads worst
  set changes {}
  set inst [$driver getInst]
  if {[regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
    lappend changes "[$inst getName] to ${base}_ASAP7_75t_L"
  }
  foreach iterm $loads {
    set load [$iterm getInst]
    if {[regexp {^(BUF[^_]*)_ASAP7_75t_(L|SL)$} [[$load getMaster] getName] -> base]} {
      $load swapMaster [$db findMaster ${base}_ASAP7_75t_R]
      lappend changes "[$load getName] to ${base}_ASAP7_75t_R"
    }
  }
  puts "ECO slew: [$net getName] [format %.1f $worst] ps: [join $changes {, }]"
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/$::env(ECO_OUT).v

# Slew on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set slew_spef $::env(OBJECTS_DIR)/7_eco_slew.spef
write_spef $slew_spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $slew_spef
}
report_check_types -max_slew -max_capacitance -violators
foreach corner $::env(CORNERS) {
  puts [format "ECO slew: %s worst setup %.1f ps, worst hold %.1f ps on the new wires" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
