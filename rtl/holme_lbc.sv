// Holme-LBC top level: four link partitions, record merge, history, histograms and the top ring node
module holme_lbc (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [38:0]   scan_in,
  output logic [38:0]   scan_out,
  input  logic [1023:0] rx_data,
  input  logic [3:0]    rx_valid,
  input  logic [3:0]    rx_start,
  output logic [1023:0] tx_data,
  output logic [3:0]    tx_valid,
  output logic [3:0]    tx_start,
  input  logic [3:0]    tx_ready,
  output logic [1023:0] cor_data,
  output logic [127:0]  cor_flags,
  output logic [3:0]    cor_valid,
  output logic [3:0]    cor_start,
  input  logic [15:0]   ring_in_data,
  input  logic          ring_in_valid,
  output logic [15:0]   ring_out_data,
  output logic          ring_out_valid
);

  // Resets
  logic core_rst_n;
  logic ring_side_rst_n;

  sync_reset u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  sync_reset u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_side_rst_n)
  );

  // Partitions and ring chain
  logic [4:0][15:0] ring_data;
  logic [4:0]       ring_valid;
  logic [3:0][63:0] log_data;
  logic [3:0]       log_valid;
  logic [3:0]       log_ready;

  assign ring_data[0] = ring_in_data;
  assign ring_valid[0] = ring_in_valid;

  link_checker u_link0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8:0]),
    .scan_out       (scan_out[8:0]),
    .rx_data        (rx_data[255:0]),
    .rx_valid       (rx_valid[0]),
    .rx_start       (rx_start[0]),
    .tx_data        (tx_data[255:0]),
    .tx_valid       (tx_valid[0]),
    .tx_start       (tx_start[0]),
    .tx_ready       (tx_ready[0]),
    .cor_data       (cor_data[255:0]),
    .cor_flags      (cor_flags[31:0]),
    .cor_valid      (cor_valid[0]),
    .cor_start      (cor_start[0]),
    .log_data       (log_data[0]),
    .log_valid      (log_valid[0]),
    .log_ready      (log_ready[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_valid (ring_valid[1])
  );

  link_checker u_link1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:9]),
    .scan_out       (scan_out[17:9]),
    .rx_data        (rx_data[511:256]),
    .rx_valid       (rx_valid[1]),
    .rx_start       (rx_start[1]),
    .tx_data        (tx_data[511:256]),
    .tx_valid       (tx_valid[1]),
    .tx_start       (tx_start[1]),
    .tx_ready       (tx_ready[1]),
    .cor_data       (cor_data[511:256]),
    .cor_flags      (cor_flags[63:32]),
    .cor_valid      (cor_valid[1]),
    .cor_start      (cor_start[1]),
    .log_data       (log_data[1]),
    .log_valid      (log_valid[1]),
    .log_ready      (log_ready[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2])
  );

  link_checker u_link2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[26:18]),
    .scan_out       (scan_out[26:18]),
    .rx_data        (rx_data[767:512]),
    .rx_valid       (rx_valid[2]),
    .rx_start       (rx_start[2]),
    .tx_data        (tx_data[767:512]),
    .tx_valid       (tx_valid[2]),
    .tx_start       (tx_start[2]),
    .tx_ready       (tx_ready[2]),
    .cor_data       (cor_data[767:512]),
    .cor_flags      (cor_flags[95:64]),
    .cor_valid      (cor_valid[2]),
    .cor_start      (cor_start[2]),
    .log_data       (log_data[2]),
    .log_valid      (log_valid[2]),
    .log_ready      (log_ready[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3])
  );

  link_checker u_link3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:27]),
    .scan_out       (scan_out[35:27]),
    .rx_data        (rx_data[1023:768]),
    .rx_valid       (rx_valid[3]),
    .rx_start       (rx_start[3]),
    .tx_data        (tx_data[1023:768]),
    .tx_valid       (tx_valid[3]),
    .tx_start       (tx_start[3]),
    .tx_ready       (tx_ready[3]),
    .cor_data       (cor_data[1023:768]),
    .cor_flags      (cor_flags[127:96]),
    .cor_valid      (cor_valid[3]),
    .cor_start      (cor_start[3]),
    .log_data       (log_data[3]),
    .log_valid      (log_valid[3]),
    .log_ready      (log_ready[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4])
  );

  // The top's own chains are stitched in scan insertion
  assign scan_out[38:36] = 3'b000;

  // Top ring node and crossing
  logic        access_request;
  logic        access_write;
  logic [10:0] access_address;
  logic [31:0] access_write_data;
  logic        access_ready;
  logic        access_done;
  logic [31:0] access_read_data;

  ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_side_rst_n),
    .in_data           (ring_data[4]),
    .in_valid          (ring_valid[4]),
    .out_data          (ring_out_data),
    .out_valid         (ring_out_valid),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_ready      (access_ready),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  logic        reg_request;
  logic        reg_write;
  logic [10:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_acknowledge;
  logic [31:0] reg_read_data;

  cdc_handshake u_crossing (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_side_rst_n),
    .ring_request    (access_request),
    .ring_write      (access_write),
    .ring_address    (access_address),
    .ring_write_data (access_write_data),
    .ring_ready      (access_ready),
    .ring_done       (access_done),
    .ring_read_data  (access_read_data),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_acknowledge (reg_acknowledge),
    .reg_read_data   (reg_read_data)
  );

  // Memory BIST and clear
  logic             bist_start;
  logic             clearing;
  logic             bist_busy;
  logic             bist_done;
  logic             bist_fail;
  logic [1:0]       bist_fail_macro;
  logic             bist_enable;
  logic [2:0]       bist_write;
  logic [7:0]       bist_address;
  logic [63:0]      bist_write_data;
  logic [63:0]      history_bist_read_data;
  logic [1:0][63:0] bank_bist_read_data;
  logic             hold;

  mbist_controller #(
    .MACROS             (3),
    .ADDRESS_BITS       (8),
    .DATA_BITS          (64),
    .MACRO_ADDRESS_BITS ({8'd8, 8'd8, 8'd8}),
    .MACRO_DATA_BITS    ({16'd64, 16'd64, 16'd64})
  ) u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_mode),
    .start           (bist_start),
    .clearing        (clearing),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail),
    .fail_macro      (bist_fail_macro),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_read_data  ({bank_bist_read_data[1], bank_bist_read_data[0], history_bist_read_data})
  );

  assign hold = clearing | bist_busy;

  // Receivers
  logic             accept_enable;
  logic [31:0]      arrival_stamp;
  logic [3:0]       record_valid;
  logic [3:0][63:0] record_data;
  logic [3:0]       record_pop;
  logic [3:0]       record_received;
  logic [3:0]       record_dropped;

  for (genvar k = 0; k < 4; k++) begin : g_receiver
    log_receiver u_receiver (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .hold            (hold),
      .accept_enable   (accept_enable),
      .arrival_stamp   (arrival_stamp),
      .log_data        (log_data[k]),
      .log_valid       (log_valid[k]),
      .log_ready       (log_ready[k]),
      .record_valid    (record_valid[k]),
      .record_data     (record_data[k]),
      .record_pop      (record_pop[k]),
      .record_received (record_received[k]),
      .record_dropped  (record_dropped[k])
    );
  end

  // Merge
  logic        history_ready;
  logic [1:0]  bank_ready;
  logic        merged_valid;
  logic [1:0]  merged_link;
  logic [63:0] merged_record;

  record_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hold          (hold),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_pop    (record_pop),
    .history_ready (history_ready),
    .bank_ready    (bank_ready),
    .merged_valid  (merged_valid),
    .merged_link   (merged_link),
    .merged_record (merged_record)
  );

  // Event history
  logic        history_read_request;
  logic [7:0]  history_read_address;
  logic        history_read_acknowledge;
  logic [63:0] history_read_data;
  logic [7:0]  history_write_pointer;
  logic        history_wrapped;
  logic        entry_written;
  logic [1:0]  entry_link;

  event_history u_history (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .hold             (hold),
    .merged_valid     (merged_valid),
    .merged_link      (merged_link),
    .merged_record    (merged_record),
    .history_ready    (history_ready),
    .read_request     (history_read_request),
    .read_address     (history_read_address),
    .read_acknowledge (history_read_acknowledge),
    .read_data        (history_read_data),
    .write_pointer    (history_write_pointer),
    .wrapped          (history_wrapped),
    .entry_written    (entry_written),
    .entry_link       (entry_link),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write[0]),
    .bist_address     (bist_address),
    .bist_write_data  (bist_write_data),
    .bist_read_data   (history_bist_read_data)
  );

  // Histograms
  logic        histogram_read_request;
  logic [8:0]  histogram_read_bin;
  logic        histogram_read_acknowledge;
  logic [63:0] histogram_read_data;
  logic        update_issued;

  histogram_banks u_histograms (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .hold             (hold),
    .merged_valid     (merged_valid),
    .merged_link      (merged_link),
    .merged_record    (merged_record),
    .bank_ready       (bank_ready),
    .update_issued    (update_issued),
    .read_request     (histogram_read_request),
    .read_bin         (histogram_read_bin),
    .read_acknowledge (histogram_read_acknowledge),
    .read_data        (histogram_read_data),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write[2:1]),
    .bist_address     (bist_address),
    .bist_write_data  (bist_write_data),
    .bist_read_data   (bank_bist_read_data)
  );

  // Registers
  top_regs u_regs (
    .clk                        (clk),
    .rst_n                      (core_rst_n),
    .test_mode                  (test_mode),
    .reg_request                (reg_request),
    .reg_write                  (reg_write),
    .reg_address                (reg_address),
    .reg_write_data             (reg_write_data),
    .reg_acknowledge            (reg_acknowledge),
    .reg_read_data              (reg_read_data),
    .accept_enable              (accept_enable),
    .bist_start                 (bist_start),
    .clearing                   (clearing),
    .bist_busy                  (bist_busy),
    .bist_done                  (bist_done),
    .bist_fail                  (bist_fail),
    .bist_fail_macro            (bist_fail_macro),
    .history_write_pointer      (history_write_pointer),
    .history_wrapped            (history_wrapped),
    .history_read_request       (history_read_request),
    .history_read_address       (history_read_address),
    .history_read_acknowledge   (history_read_acknowledge),
    .history_read_data          (history_read_data),
    .histogram_read_request     (histogram_read_request),
    .histogram_read_bin         (histogram_read_bin),
    .histogram_read_acknowledge (histogram_read_acknowledge),
    .histogram_read_data        (histogram_read_data),
    .arrival_stamp              (arrival_stamp),
    .record_received            (record_received),
    .record_dropped             (record_dropped),
    .entry_written              (entry_written),
    .entry_link                 (entry_link),
    .update_issued              (update_issued)
  );

endmodule
