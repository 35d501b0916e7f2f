# Early views of link_checker from its newest database, one Liberty corner per session
#
# The top starts on these before the partition is routed. A database from
# before the clock tree has ideal clocks, so we give clk the insertion that
# the partition's tree is built to (EARLY_INSERTION, ps), or every arc of the
# view would be that much early against the top's registers.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(EARLY_VIEWS_ODB)
read_db $database
source $::env(LAYER_PARASITICS_FILE)

set stage [string index [file tail $database] 0]
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(BLOCK_SDC)

set spef [file rootname $database].spef
if {$stage >= 6 && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency $::env(EARLY_INSERTION) [get_clocks clk]
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
file mkdir $::env(EARLY_VIEWS_DIR)
write_timing_model -scene $corner $::env(EARLY_VIEWS_DIR)/${name}_$corner.lib

# Mean insertion of each clock, which the top's registers are delayed to
set record [open $::env(EARLY_VIEWS_DIR)/${name}_$corner.clock w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {$::clock_tree_built} {
    puts $record "$clock_name [format %.1f [mean_clock_arrival $clock_name]]"
  } elseif {$clock_name eq "clk"} {
    puts $record "$clock_name $::env(EARLY_INSERTION)"
  }
}
close $record

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(EARLY_VIEWS_DIR)/$name.lef
  set source [open $::env(EARLY_VIEWS_DIR)/source.txt w]
  puts $source "[file normalize $database] [clock format [file mtime $database] -format %Y-%m-%dT%H:%M:%S]"
  close $source
}
