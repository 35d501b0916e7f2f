# link_checker after the clock tree

source $::env(FLOW_LIB)/sram_clock_attach.tcl

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# The top plans for about 300 ps of insertion at the slow corner
puts "Clock tree: mean insertion of clk [mean_clock_arrival clk slow] at slow, [mean_clock_arrival clk fast] at fast"
report_clock_skew

# Repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
