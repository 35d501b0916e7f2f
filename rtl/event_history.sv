// Event history: one 64-bit entry per errored flit in a 256-word circular buffer. The merged record
// is written in the cycle after its grant. A ring read holds off history grants while it waits, takes
// the port in the following cycle, and is repeated if a clear or BIST run takes the port first.
module event_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        merged_valid,
  input  logic [1:0]  merged_link,
  input  logic [63:0] merged_record,
  output logic        history_ready,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic        read_acknowledge,
  output logic [63:0] read_data,
  output logic [7:0]  write_pointer,
  output logic        wrapped,
  output logic        entry_written,
  output logic [1:0]  entry_link,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_write_data,
  output logic [63:0] bist_read_data
);

  // Ring read
  logic read_pending;
  logic read_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_start <= 1'b0;
      read_acknowledge <= 1'b0;
    end else begin
      read_pending <= read_request | (read_pending & !(read_start & !hold));
      read_start <= read_pending & !read_start;
      read_acknowledge <= read_start & !hold;
    end
  end

  assign history_ready = !read_pending;

  // Entry write
  logic [63:0] entry;

  assign entry_written = merged_valid & merged_record[31];
  assign entry_link = merged_link;
  assign entry = {merged_record[63:32], merged_link, merged_record[29:0]};

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      write_pointer <= 8'd0;
      wrapped <= 1'b0;
    end else if (entry_written) begin
      write_pointer <= write_pointer + 8'd1;
      wrapped <= wrapped | (write_pointer == 8'hFF);
    end
  end

  // Port
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  always_comb begin
    if (bist_enable) begin
      sram_enable = 1'b1;
      sram_write = bist_write;
      sram_address = bist_address;
      sram_write_data = bist_write_data;
    end else if (read_start) begin
      sram_enable = 1'b1;
      sram_write = 1'b0;
      sram_address = read_address;
      sram_write_data = entry;
    end else begin
      sram_enable = entry_written;
      sram_write = 1'b1;
      sram_address = write_pointer;
      sram_write_data = entry;
    end
  end

  sram_256x64 u_history (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  assign read_data = sram_read_data;
  assign bist_read_data = sram_read_data;

endmodule
