# link_checker after the clock tree

source $::env(FLOW_LIB)/sram_clock_attach.tcl
source $::env(FLOW_LIB)/port_registers.tcl
source $::env(BLOCK_DIR)/setup.tcl

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# The top plans for about 300 ps of insertion at the slow corner
puts "Clock tree: mean insertion of clk [mean_clock_arrival clk slow] at slow, [mean_clock_arrival clk fast] at fast"
report_clock_skew

# SRAM clocks
# Each SRAM is clocked 10 ps before the mean, which keeps the hold of its
# data pins and costs its read paths nothing. A branch takes about 75 ps for
# its two buffers and 0.45 ps a micron of wire at the slow corner, from
# three trial branches on the tree of run "link_checker 16:32".
set sram_branches [sram_clock_branches clk $::detached_clock_pins -10e-12 slow 75e-12 0.45e-12]

# Port registers
# Every port register must be clocked within 50 ps of the mean arrival at
# both corners. The tree builder leaves some of the east edge's registers on
# the last leaves of long branches, so those more than 30 ps late get a
# branch of their own, which leaves 20 ps for routing.
report_port_skew clk $::plan(port_groups) 50e-12
buffer_late_registers clk [port_registers [concat {*}[dict values $::plan(port_groups)]]] 30e-12 10e-12 slow
estimate_parasitics -placement
report_port_skew clk $::plan(port_groups) 50e-12
report_sram_clocks clk $sram_branches 40e-12

# Scan chains down the clock tree
source $::env(FLOW_LIB)/scan_order.tcl
order_scan_chains fast
estimate_parasitics -placement

# Repair at both corners, the shift hops apart, then the port paths to their
# own margin
source $::env(FLOW_LIB)/scan_hold.tcl
repair_timing_helper
source $::env(FLOW_LIB)/port_hold.tcl
repair_port_hold $::env(PORT_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Clock slew and port registers after repair
# Sign-off's clock slew limit holds at the typical corner, which the flow
# does not load, so both of the flow's corners are set against it.
report_clock_slew [expr {$::env(CLOCK_SLEW_LIMIT) * 1e-12}] 5
report_port_registers clk $::plan(port_groups) 50e-12 5 {scan_en test_mode}
