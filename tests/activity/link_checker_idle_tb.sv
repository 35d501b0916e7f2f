// Idle-flit load of the link partition, for power
`timescale 1ns/1ps

module link_checker_idle_tb;

  import holme_pkg::RING_OP_DONE;
  import holme_pkg::RING_OP_READ;
  import holme_pkg::RING_OP_WRITE;

  localparam int LOOP_CYCLES = 6;
  localparam int RING_TIMEOUT = 300;
  localparam bit [10:0] R_CTRL = 11'h001;
  localparam bit [10:0] R_STATUS = 11'h004;
  localparam bit [10:0] C_CHECKED = 11'h010;
  localparam bit [10:0] C_CRC = 11'h014;
  localparam bit [31:0] CTRL_CHECK = 32'h0000_0001;
  localparam bit [31:0] CTRL_IDLE = 32'h0000_0003;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic [255:0] rx_data = '0;
  logic rx_valid = 1'b0;
  logic rx_start = 1'b0;
  logic [255:0] tx_data;
  logic tx_valid;
  logic tx_start;
  logic tx_ready = 1'b1;
  logic [255:0] cor_data;
  logic [31:0] cor_flags;
  logic cor_valid;
  logic cor_start;
  logic [63:0] log_data;
  logic log_valid;
  logic log_ready = 1'b1;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;

  link_checker dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_start(rx_start),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_start(tx_start),
    .tx_ready(tx_ready),
    .cor_data(cor_data),
    .cor_flags(cor_flags),
    .cor_valid(cor_valid),
    .cor_start(cor_start),
    .log_data(log_data),
    .log_valid(log_valid),
    .log_ready(log_ready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  // Clocks
  initial begin
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  initial begin
    #2.2;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // Loopback with a fixed delay, every transmit beat returns unchanged
  logic [257:0] loop [LOOP_CYCLES];
  initial begin
    for (int i = 0; i < LOOP_CYCLES; i++) begin
      loop[i] = '0;
    end
  end

  always @(negedge clk) begin
    {rx_valid, rx_start, rx_data} = loop[LOOP_CYCLES - 1];
    for (int i = LOOP_CYCLES - 1; i > 0; i--) begin
      loop[i] = loop[i - 1];
    end
    loop[0] = {tx_valid & tx_ready, tx_start, tx_data};
  end

  // Window counts
  bit window_on = 1'b0;
  int window_cycles = 4000;
  int cor_beats = 0;
  int flagged_beats = 0;
  int tx_beats = 0;
  int log_words = 0;
  int payload_flits = 0;
  int errors = 0;

  always @(negedge clk) begin
    if (window_on) begin
      cor_beats += int'(cor_valid);
      flagged_beats += int'(cor_valid && cor_flags != '0);
      tx_beats += int'(tx_valid && tx_ready);
      log_words += int'(log_valid);
      payload_flits += int'(tx_valid && tx_start && tx_data[7:0] != 8'h00);
    end
  end

  // Ring master
  task automatic ring_access(bit [15:0] w0, bit [31:0] data, output bit [15:0] reply [3]);
    int got;
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = w0;
    @(negedge ring_clk);
    ring_in_data = data[31:16];
    @(negedge ring_clk);
    ring_in_data = data[15:0];
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    got = 0;
    waited = 0;
    while (got < 3 && waited < RING_TIMEOUT) begin
      if (ring_out_valid) begin
        reply[got] = ring_out_data;
        got++;
      end
      @(negedge ring_clk);
      waited++;
    end
    if (got < 3) begin
      $display("ERROR ring access %h: %0d reply words", w0, got);
      errors++;
    end else if (reply[0] != {RING_OP_DONE, w0[13:0]}) begin
      $display("ERROR ring access %h: reply word 0 is %h", w0, reply[0]);
      errors++;
    end
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic ring_write(bit [10:0] address, bit [31:0] data);
    bit [15:0] reply [3];
    ring_access({RING_OP_WRITE, 3'd0, address}, data, reply);
  endtask

  task automatic ring_read(bit [10:0] address, output bit [31:0] data);
    bit [15:0] reply [3];
    ring_access({RING_OP_READ, 3'd0, address}, 32'h0, reply);
    data = {reply[1], reply[2]};
  endtask

  // Main
  initial begin
    bit [31:0] status;
    bit [31:0] checked;
    bit [31:0] crc_errors;
    string dump_file;
    real window_start;
    void'($value$plusargs("window_cycles=%d", window_cycles));
    if (!$value$plusargs("dump=%s", dump_file)) begin
      dump_file = "link_checker_idle.saif";
    end

    // Resets, ring first
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (300) @(negedge clk);

    // Transmit restarted with payload off, so every flit after it is idle
    ring_write(R_CTRL, CTRL_CHECK);
    repeat (200) @(negedge clk);
    ring_write(R_CTRL, CTRL_IDLE);
    repeat (400) @(negedge clk);
    ring_read(R_STATUS, status);
    ring_read(C_CHECKED, checked);
    ring_read(C_CRC, crc_errors);
    if (!status[0]) begin
      $display("ERROR not locked on idle flits, STATUS %h", status);
      errors++;
    end
    if (crc_errors != 0) begin
      $display("ERROR %0d CRC errors before the window", crc_errors);
      errors++;
    end
    $display("NOTE before the window: STATUS %h, %0d flits checked, %0d CRC errors", status, checked, crc_errors);

    // Window, inputs driven by the loopback alone
    @(negedge clk);
    window_start = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, link_checker_idle_tb);
    window_on = 1'b1;
    repeat (window_cycles) @(negedge clk);
    window_on = 1'b0;
    if (cor_beats != window_cycles || tx_beats != window_cycles) begin
      $display("ERROR %0d corrected and %0d transmit beats in %0d cycles", cor_beats, tx_beats, window_cycles);
      errors++;
    end
    // Every flit sends one flit record, and an errored byte would add a byte record
    if (payload_flits != 0) begin
      $display("ERROR %0d payload flits sent in the window", payload_flits);
      errors++;
    end
    if (flagged_beats != 0 || log_words != window_cycles / 8) begin
      $display("ERROR %0d flagged beats and %0d log words in the window of %0d flits", flagged_beats, log_words,
               window_cycles / 8);
      errors++;
    end
    $display("NOTE window %0.3f to %0.3f ns, %0d cycles, %0d corrected beats, %0d flagged, %0d log words",
             window_start, $realtime, window_cycles, cor_beats, flagged_beats, log_words);
    $display("WINDOW %0.3f %0.3f", window_start, $realtime);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
