# Routed database of a block for an ECO round, with extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source [expr {[info exists ::env(ECO_ODB)] ? $::env(ECO_ODB) : "6_final.odb"}]
read_db $::env(RESULTS_DIR)/$source
# The flow's stage scripts bar DONT_USE_CELLS each for itself, and so does
# the ECO: without it, hold repair took the HB*xp67 delay cells, one of which
# drove ring_in_data[2]'s long input wire at 0.334 ns of slew (run
# "link_checker 16:46").
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# The SDC comes after the parasitics, as in sign-off, because the port
# budgets take their reference register from the extracted tree. Read
# before, it chose a register 8.8 ps from the mean.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

# Where every cell stands now, to find what the edits touch
set ::eco_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set ::eco_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
