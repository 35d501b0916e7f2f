// Error log: circular buffer of record words on the 256x128 SRAM
//
// Words from the record queue are written at the write pointer, which wraps and then sets the wrapped flag. Ring reads
// take the port in cycles without a word, and the memory controller takes it over completely while it clears or tests
// the SRAM, which also empties the log.
module error_log (
  input  logic clk,
  input  logic rst_n,

  input  logic word_valid,
  input  logic [127:0] word_data,
  output logic word_ready,

  input  logic read_request,
  input  logic [7:0] read_address,
  output logic read_acknowledge,
  output logic [127:0] read_data,

  output logic [7:0] write_pointer,
  output logic wrapped,

  input  logic bist_enable,
  input  logic bist_write,
  input  logic [7:0] bist_address,
  input  logic [127:0] bist_write_data,
  output logic [127:0] bist_read_data
);

  logic read_pending;
  logic [7:0] pending_address;
  logic write_now;
  logic read_now;

  assign word_ready = !bist_enable;
  assign write_now = word_valid & word_ready;
  assign read_now = read_pending & !write_now & !bist_enable;

  // Ring read request, held until the port is free
  always_ff @(posedge clk)
    if (!rst_n)
      read_pending <= 1'b0;
    else if (read_request)
      read_pending <= 1'b1;
    else if (read_now)
      read_pending <= 1'b0;

  always_ff @(posedge clk)
    if (read_request)
      pending_address <= read_address;

  // Write pointer, emptied by a clear or BIST
  always_ff @(posedge clk)
    if (!rst_n || bist_enable) begin
      write_pointer <= '0;
      wrapped <= 1'b0;
    end else if (write_now) begin
      write_pointer <= write_pointer + 1'b1;
      if (write_pointer == 8'hFF)
        wrapped <= 1'b1;
    end

  // Registered port
  logic port_enable;
  logic port_write;
  logic [7:0] port_address;
  logic [127:0] port_data;

  always_ff @(posedge clk)
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_enable <= write_now | read_now;
      port_write <= write_now;
    end

  always_ff @(posedge clk) begin
    port_address <= write_now ? write_pointer : pending_address;
    port_data <= word_data;
  end

  // Memory, driven by the controller while it clears or tests
  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data;

  assign sram_enable = bist_enable | port_enable;
  assign sram_write = bist_enable ? bist_write : port_write;
  assign sram_address = bist_enable ? bist_address : port_address;
  assign sram_write_data = bist_enable ? bist_write_data : port_data;

  sram_256x128 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  assign bist_read_data = sram_read_data;

  // Read reply. A read cut off by the controller still completes so that the register access ends.
  logic read_issued;
  logic read_returning;

  always_ff @(posedge clk)
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returning <= 1'b0;
      read_acknowledge <= 1'b0;
    end else begin
      read_issued <= read_now;
      read_returning <= read_issued;
      read_acknowledge <= read_returning;
    end

  always_ff @(posedge clk)
    if (read_returning)
      read_data <= sram_read_data;

endmodule
