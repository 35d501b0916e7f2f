// Link checker partition
//
// One link's transmit generator, receive checker, records, counters and error log, with the partition's ring node and
// register file. Received flits are accepted only while checking is enabled and the memories are neither cleared nor
// tested, and the expected generator is held unlocked meanwhile, so checking always restarts unlocked.
module link_checker
  import holme_pkg::*;
(
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [LINK_CHAINS-1:0] scan_in,
  output logic [LINK_CHAINS-1:0] scan_out,

  input  logic [BEAT_BITS-1:0] rx_data,
  input  logic rx_valid,
  input  logic rx_start,

  output logic [BEAT_BITS-1:0] tx_data,
  output logic tx_valid,
  output logic tx_start,
  input  logic tx_ready,

  output logic [BEAT_BITS-1:0] cor_data,
  output logic [BEAT_BYTES-1:0] cor_flags,
  output logic cor_valid,
  output logic cor_start,

  output logic [63:0] log_data,
  output logic log_valid,
  input  logic log_ready,

  input  logic [RING_WIDTH-1:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,
  output logic ring_out_valid
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  logic core_reset_n;
  logic ring_reset_n;

  sync_reset u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  sync_reset u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_reset_n)
  );

  // Control ring and register file
  logic access_request;
  logic access_write;
  logic [10:0] access_address;
  logic [31:0] access_write_data;
  logic access_ready;
  logic access_done;
  logic [31:0] access_read_data;

  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .in_data(ring_in_data),
    .in_valid(ring_in_valid),
    .out_data(ring_out_data),
    .out_valid(ring_out_valid),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_ready(access_ready),
    .access_done(access_done),
    .access_read_data(access_read_data)
  );

  logic reg_request;
  logic reg_write;
  logic [10:0] reg_address;
  logic [31:0] reg_write_data;
  logic reg_acknowledge;
  logic [31:0] reg_read_data;

  cdc_handshake u_crossing (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_request(access_request),
    .ring_write(access_write),
    .ring_address(access_address),
    .ring_write_data(access_write_data),
    .ring_ready(access_ready),
    .ring_done(access_done),
    .ring_read_data(access_read_data),
    .clk(clk),
    .rst_n(core_reset_n),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_acknowledge(reg_acknowledge),
    .reg_read_data(reg_read_data)
  );

  logic check_enable;
  logic tx_enable;
  logic payload_enable;
  logic [7:0] idle_mask;
  logic log_freeze;
  logic [30:0] seed;
  logic clear_counters;
  logic bist_start;
  logic drop_lock;
  logic locked;
  logic clearing;
  logic bist_busy;
  logic bist_done;
  logic bist_fail;
  logic [1:0] bist_fail_macro;
  logic counter_saturated;
  logic [7:0] log_write_pointer;
  logic log_wrapped;
  logic log_read_request;
  logic [7:0] log_read_address;
  logic log_read_acknowledge;
  logic [127:0] log_read_data;
  logic counter_read_request;
  logic [5:0] counter_read_address;
  logic counter_read_acknowledge;
  logic [31:0] counter_read_data;

  link_regs u_regs (
    .clk(clk),
    .rst_n(core_reset_n),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_acknowledge(reg_acknowledge),
    .reg_read_data(reg_read_data),
    .check_enable(check_enable),
    .tx_enable(tx_enable),
    .payload_enable(payload_enable),
    .idle_mask(idle_mask),
    .log_freeze(log_freeze),
    .seed(seed),
    .clear_counters(clear_counters),
    .bist_start(bist_start),
    .drop_lock(drop_lock),
    .locked(locked),
    .clearing(clearing),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_macro({1'b0, bist_fail_macro}),
    .counter_saturated(counter_saturated),
    .log_write_pointer(log_write_pointer),
    .log_wrapped(log_wrapped),
    .log_read_request(log_read_request),
    .log_read_address(log_read_address),
    .log_read_acknowledge(log_read_acknowledge),
    .log_read_data(log_read_data),
    .counter_read_request(counter_read_request),
    .counter_read_address(counter_read_address),
    .counter_read_acknowledge(counter_read_acknowledge),
    .counter_read_data(counter_read_data)
  );

  // Memory BIST and clear: raw banks 0 and 1, then the error log
  logic bist_enable;
  logic [2:0] bist_write;
  logic [7:0] bist_address;
  logic [BEAT_BITS-1:0] bist_write_data;
  logic [1:0][BEAT_BITS-1:0] bank_read_data;
  logic [127:0] log_sram_read_data;

  mbist_controller u_mbist (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_enable(test_mode),
    .start(bist_start),
    .clearing(clearing),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .fail_macro(bist_fail_macro),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data),
    .bist_read_data({128'b0, log_sram_read_data, bank_read_data})
  );

  // Receive path
  logic accept;
  logic [BEAT_BITS-1:0] expected_beat;
  logic expected_locked;
  logic tag_valid;
  logic tag_start;
  logic [2:0] tag_beat;
  logic result_valid;
  logic result_start;
  logic [2:0] result_beat;
  logic result_framing;
  logic result_locked;
  logic [2*BEAT_BYTES-1:0] result_class;
  logic [BEAT_BITS-1:0] result_raw;
  logic [BEAT_BITS-1:0] result_corrected;
  logic [BEAT_BITS-1:0] result_expected;
  logic flit_done;
  logic flit_crc_ok;
  logic flit_framing;
  logic [INTERLEAVES-1:0] flit_corrected;
  logic [INTERLEAVES-1:0] flit_uncorrectable;
  logic flit_mismatch;
  logic flit_locked;
  logic [23:0] flit_number;
  logic [30:0] flit_seed;
  logic flit_payload;
  logic flit_ignored;
  logic stray_beat;
  logic framing_error;

  assign accept = check_enable & !clearing & !bist_busy;

  rx_datapath u_rx (
    .clk(clk),
    .rst_n(core_reset_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_start(rx_start),
    .accept(accept),
    .expected_beat(expected_beat),
    .expected_locked(expected_locked),
    .bist_enable({2{bist_enable}}),
    .bist_write(bist_write[1:0]),
    .bist_address({2{bist_address[5:0]}}),
    .bist_write_data({2{bist_write_data}}),
    .bist_read_data(bank_read_data),
    .tag_valid(tag_valid),
    .tag_start(tag_start),
    .tag_beat(tag_beat),
    .result_valid(result_valid),
    .result_start(result_start),
    .result_beat(result_beat),
    .result_framing(result_framing),
    .result_locked(result_locked),
    .result_class(result_class),
    .result_raw(result_raw),
    .result_corrected(result_corrected),
    .result_expected(result_expected),
    .cor_data(cor_data),
    .cor_flags(cor_flags),
    .cor_valid(cor_valid),
    .cor_start(cor_start),
    .flit_done(flit_done),
    .flit_crc_ok(flit_crc_ok),
    .flit_framing(flit_framing),
    .flit_corrected(flit_corrected),
    .flit_uncorrectable(flit_uncorrectable),
    .flit_mismatch(flit_mismatch),
    .flit_locked(flit_locked),
    .flit_number(flit_number),
    .flit_seed(flit_seed),
    .flit_payload(flit_payload),
    .flit_ignored(flit_ignored),
    .stray_beat(stray_beat),
    .framing_error(framing_error)
  );

  // Expected flits and lock
  logic lock_lost;

  expected_flits u_expected (
    .clk(clk),
    .rst_n(core_reset_n),
    .tag_valid(tag_valid),
    .tag_start(tag_start),
    .tag_beat(tag_beat),
    .flit_done(flit_done),
    .flit_crc_ok(flit_crc_ok),
    .flit_framing(flit_framing),
    .flit_mismatch(flit_mismatch),
    .flit_number(flit_number),
    .flit_seed(flit_seed),
    .payload_enable(payload_enable),
    .idle_mask(idle_mask),
    .unlock(drop_lock | clearing | bist_busy | !check_enable),
    .expected_beat(expected_beat),
    .expected_locked(expected_locked),
    .locked(locked),
    .lock_lost(lock_lost)
  );

  // Transmit path
  logic flit_sent;

  tx_path u_tx (
    .clk(clk),
    .rst_n(core_reset_n),
    .tx_enable(tx_enable),
    .payload_enable(payload_enable),
    .idle_mask(idle_mask),
    .seed(seed),
    .tx_ready(tx_ready),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_start(tx_start),
    .flit_sent(flit_sent)
  );

  // Byte records and the error log
  logic [RECORDS_PER_BEAT-1:0] record_valid;
  logic [64*RECORDS_PER_BEAT-1:0] record_data;

  record_selector u_selector (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .result_valid(result_valid),
    .result_start(result_start),
    .result_beat(result_beat),
    .result_class(result_class),
    .result_raw(result_raw),
    .result_corrected(result_corrected),
    .result_expected(result_expected),
    .record_valid(record_valid),
    .record_data(record_data)
  );

  logic word_valid;
  logic [127:0] word_data;
  logic word_ready;
  logic [2:0] dropped_count;

  record_queue u_queue (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .log_freeze(log_freeze),
    .discard(clearing | bist_busy),
    .record_valid(record_valid),
    .record_data(record_data),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ready(word_ready),
    .dropped_count(dropped_count)
  );

  error_log u_log (
    .clk(clk),
    .rst_n(core_reset_n),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ready(word_ready),
    .read_request(log_read_request),
    .read_address(log_read_address),
    .read_acknowledge(log_read_acknowledge),
    .read_data(log_read_data),
    .write_pointer(log_write_pointer),
    .wrapped(log_wrapped),
    .bist_enable(bist_enable),
    .bist_write(bist_write[2]),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data[127:0]),
    .bist_read_data(log_sram_read_data)
  );

  // Counters
  logic [17:0] class_count;
  logic log_port_drop;

  error_counters u_counters (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .clear(clear_counters),
    .result_valid(result_valid),
    .result_beat(result_beat),
    .result_class(result_class),
    .flit_done(flit_done),
    .flit_crc_ok(flit_crc_ok),
    .flit_framing(flit_framing),
    .flit_locked(flit_locked),
    .flit_uncorrectable(flit_uncorrectable),
    .flit_ignored(flit_ignored),
    .framing_error(framing_error),
    .stray_beat(stray_beat),
    .lock_lost(lock_lost),
    .flit_sent(flit_sent),
    .dropped_count(dropped_count),
    .log_port_drop(log_port_drop),
    .class_count(class_count),
    .saturated(counter_saturated),
    .read_request(counter_read_request),
    .read_address(counter_read_address),
    .read_acknowledge(counter_read_acknowledge),
    .read_data(counter_read_data)
  );

  // Flit records on the log port
  flit_recorder u_recorder (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .result_valid(result_valid),
    .result_start(result_start),
    .result_beat(result_beat),
    .result_framing(result_framing),
    .class_count(class_count),
    .flit_done(flit_done),
    .flit_crc_ok(flit_crc_ok),
    .flit_framing(flit_framing),
    .flit_corrected(flit_corrected),
    .flit_uncorrectable(flit_uncorrectable),
    .flit_locked(flit_locked),
    .flit_number(flit_number[15:0]),
    .flit_payload(flit_payload),
    .lock_lost(lock_lost),
    .log_valid(log_valid),
    .log_data(log_data),
    .log_ready(log_ready),
    .log_port_drop(log_port_drop)
  );

endmodule
