# holme_lbc, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test controls
# Scan and test mode are off in functional operation. The flow sets
# FLOW_TEST_FREE and leaves both free instead, so that their nets get buffer
# trees (scan_en reaches the partitions and every flop of the strip) and the
# shift paths get hold repair. Both change only between shift and capture, at
# the 100 MHz shift clock, so the flow drops their setup checks at the core
# clock. The shift mode times scan_en against both shift clocks. test_mode is
# held from before the first shift to the end of the test, so it is a
# constant in every mode.
if {[info exists ::env(FLOW_TEST_FREE)]} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(IDEAL_CLOCK_DRIVE)]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 10 [all_outputs]
# The flow keeps signal nets to FLOW_MAX_FANOUT pins from placement on, where
# every new net has an estimate (flow/holme_lbc/config.mk).
if {[info exists ::env(FLOW_MAX_FANOUT)]} {
  set_max_fanout $::env(FLOW_MAX_FANOUT) [current_design]
}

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
set_input_delay {*}$core -max 500 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# Clock domain crossings
# clk and ring_clk are asynchronous. Every crossing ends in a synchroniser or
# is handshake data held for several destination cycles, so the delay
# is bounded to one core cycle and the hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and ring_rst_n are synchronised inside each level (sync_reset), so
# their paths get a bound of one cycle of their own clock and no hold check.
# The input delays only place them in their clock domains, but their
# reference pin's latency still counts against the bound. The top's
# registers are clocked at the partitions' leaf arrival, about one core cycle
# after the clock pin, so rst_n gets that cycle on top of its own.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
