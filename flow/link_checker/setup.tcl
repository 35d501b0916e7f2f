# link_checker physical plan, read by the floorplan and pin scripts

# Strip along the SRAMs' pin edges, outside their keep-out (MACRO_ROWS_HALO_X
# and _Y), kept at a lower density for the hold buffers of the SRAM inputs
set ::plan(pin_strip) 5.0
set ::plan(pin_strip_density) 60
set ::plan(bank_gap) 1.08

# Pin sides by port
set ::plan(west) {rx_*}
set ::plan(east) {tx_* cor_*}
set ::plan(north) {ring_in_* scan_* test_mode rst_n ring_rst_n}
set ::plan(south) {log_* ring_out_*}

# Clocks in the middle third of the north edge, under the top's clock taps
set ::plan(clocks) {clk ring_clk}

# Port groups whose registers are held to the port skew limit, by edge
set ::plan(port_groups) {
  west {rx_*}
  east {tx_* cor_*}
  south {log_*}
}
