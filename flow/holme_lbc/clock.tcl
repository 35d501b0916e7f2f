# holme_lbc after the clock tree

source $::env(FLOW_LIB)/sram_clock_attach.tcl

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# Partition leaves against the top's own registers
# Both levels count their port budgets from their own registers, so the
# top's registers must be clocked at the partitions' leaf arrival: the
# arrival at a partition's clk pin plus the insertion inside it
# (LINK_INSERTION, from the partition's own run).
set pins [get_pins -of_objects [get_cells -filter "ref_name == link_checker" *] -filter "name == clk"]
set arrivals [lmap pin $pins {
  expr {([get_property $pin max_rise_arrival] + [get_property $pin min_rise_arrival]) / 2}
}]
set leaf [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $::env(LINK_INSERTION)}]
set own [mean_clock_arrival clk slow]
puts "Clock tree: partition leaves at $leaf, top registers at $own, offset [expr {$leaf - $own}] at slow"

# Repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
