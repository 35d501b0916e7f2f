# Hand-off views of a finished block, one Liberty corner per session
#
# The Makefile runs this once for each corner with CORNERS holding that
# corner alone, since with several loaded every view gets the slow corner's
# clock-to-output. The SDC is read with IDEAL_CLOCK_DRIVE set, because
# write_timing_model counts a clock driver into every arc.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Views hold test mode off, as the functional sign-off mode does. scan_en is
# left free, so that the level above times it into the scan enable pins in
# its shift mode.
unset -nocomplain ::env(FLOW_TEST_FREE)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
unset_case_analysis [get_ports scan_en]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner $::env(VIEWS_DIR)/${name}_$corner.lib

# Mean insertion of each clock, which the level above balances its own
# registers to
set record [open $::env(VIEWS_DIR)/${name}_$corner.clock w]
foreach clock [all_clocks] {
  puts $record "[get_name $clock] [format %.1f [mean_clock_arrival [get_name $clock]]]"
}
close $record

# Layout, netlist and parasitics once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$name.lef
  write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_DIR)/$name.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(VIEWS_DIR)/$name.spef
  write_sdc -no_timestamp $::env(VIEWS_DIR)/$name.sdc
}
