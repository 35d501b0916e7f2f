# holme_lbc, scan shift mode (ps, fF)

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(IDEAL_CLOCK_DRIVE)]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Receive interface (west)
set_input_delay {*}$core -max 380 [get_ports {rx_data[*] rx_valid[*] rx_start[*]}]
set_input_delay {*}$core -min 0 [get_ports {rx_data[*] rx_valid[*] rx_start[*]}]

# Transmit interface (east)
set_output_delay {*}$core -max 400 [get_ports {tx_data[*] tx_valid[*] tx_start[*]}]
set_output_delay {*}$core -min 0 [get_ports {tx_data[*] tx_valid[*] tx_start[*]}]
set_input_delay {*}$core -max 380 [get_ports {tx_ready[*]}]
set_input_delay {*}$core -min 0 [get_ports {tx_ready[*]}]

# Corrected beats (east)
set_output_delay {*}$core -max 500 [get_ports {cor_data[*] cor_flags[*] cor_valid[*] cor_start[*]}]
set_output_delay {*}$core -min 0 [get_ports {cor_data[*] cor_flags[*] cor_valid[*] cor_start[*]}]

# Control ring (north in, south out)
set_input_delay {*}$ring -max 4500 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan ports
# Bits 9k to 9k+8 are the chains of u_link k, with the ring_clk chain last,
# and bits 36 to 38 the top's own: two on clk and one on ring_clk.
set ring_chains {8 17 26 35 38}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < 39} {incr bit} {
  if {$bit in $ring_chains} {
    lappend ring_scan_in "scan_in\[$bit\]"
    lappend ring_scan_out "scan_out\[$bit\]"
  } else {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
  }
}
set_input_delay {*}$core -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 4500 [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring -max 4500 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_out]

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
