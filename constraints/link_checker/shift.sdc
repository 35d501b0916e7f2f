# link_checker, scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test controls
# test_mode is set before the first shift and held to the end of the test,
# and the tester holds both resets inactive while it shifts, so all three are
# constants here. Every clock gate then passes the clock. scan_en stays free,
# so that its paths to the scan enable pins are timed against its budget.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Drivers and loads
# Every port of the partition is driven by, or drives, a port buffer of the top.
# The views are written without a clock driver (IDEAL_CLOCK_DRIVE), because
# write_timing_model would count it into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(IDEAL_CLOCK_DRIVE)]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Receive interface (west)
# The budgets below are the top's, tightened by the top's port buffer and wire:
# 50 ps on the west and east edges, 100 ps for the ring between neighbours.
set_input_delay {*}$core -max 430 [get_ports {rx_data[*] rx_valid rx_start}]
set_input_delay {*}$core -min 0 [get_ports {rx_data[*] rx_valid rx_start}]

# Transmit interface (east)
set_output_delay {*}$core -max 450 [get_ports {tx_data[*] tx_valid tx_start}]
set_output_delay {*}$core -min 0 [get_ports {tx_data[*] tx_valid tx_start}]
set_input_delay {*}$core -max 430 [get_ports tx_ready]
set_input_delay {*}$core -min 0 [get_ports tx_ready]

# Corrected beats (east)
set_output_delay {*}$core -max 550 [get_ports {cor_data[*] cor_flags[*] cor_valid cor_start}]
set_output_delay {*}$core -min 0 [get_ports {cor_data[*] cor_flags[*] cor_valid cor_start}]

# Flit record port (south)
# The top registers log_ at its strip, up to three partitions away, with
# buffers in the channels. Its wire takes about 250 ps of the cycle.
set_output_delay {*}$core -max 350 [get_ports {log_data[*] log_valid}]
set_output_delay {*}$core -min 0 [get_ports {log_data[*] log_valid}]
set_input_delay {*}$core -max 350 [get_ports log_ready]
set_input_delay {*}$core -min 0 [get_ports log_ready]

# Control ring (north in, south out)
set_input_delay {*}$ring -max 4600 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 4600 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan ports (north)
# Chains 0 to 7 shift on clk and chain 8 on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4600 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 4600 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# Clock domain crossings
# clk and ring_clk are asynchronous. Every crossing ends in a synchroniser or
# is handshake data held for several destination cycles, so the delay
# is bounded to one core cycle and the hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Resets
# Held inactive while the tester shifts. The input delays only place them in
# their clock domains.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# Scan enable
# The tester sets scan_en against both shift clocks with the same budget, so
# hold is timed from each launch. It changes only between shift and capture,
# a shift cycle ahead of the next edge of either clock, so every path from it
# is bounded by one shift period, into the other clock's registers too.
set_input_delay {*}$core -max 500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max 500 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
