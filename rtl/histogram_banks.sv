// Per-link histograms of errored bytes per flit in two single-port banks, links 0 and 1 in bank 0
// and links 2 and 3 in bank 1. An update reads its bin, adds one in the next cycle and writes two
// cycles after the read. The merge grants an update only when the bank's port is free in both
// cycles, and an update that follows one to the same bin in the next cycle takes the count from
// the pending write. A ring read waits until no update is in flight in its bank, so it returns
// the count with every update issued before it.
module histogram_banks (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             merged_valid,
  input  logic [1:0]       merged_link,
  input  logic [63:0]      merged_record,
  output logic [1:0]       bank_ready,
  output logic             update_issued,
  input  logic             read_request,
  input  logic [8:0]       read_bin,
  output logic             read_acknowledge,
  output logic [63:0]      read_data,
  input  logic             bist_enable,
  input  logic [1:0]       bist_write,
  input  logic [7:0]       bist_address,
  input  logic [63:0]      bist_write_data,
  output logic [1:0][63:0] bist_read_data
);

  // Bin of the merged record
  logic [8:0] errored;
  logic [6:0] bin;
  logic [7:0] update_address;

  assign errored = merged_record[15:7];
  assign bin = (errored[8:7] != 2'b00) ? 7'd127 : errored[6:0];
  assign update_address = {merged_link[0], bin};

  // Ring read
  logic       read_pending;
  logic       read_bank;
  logic [1:0] read_start;
  logic [1:0] read_start_next;
  logic       read_busy;

  assign read_bank = read_bin[8];
  assign read_busy = read_start != 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_start <= 2'b00;
      read_acknowledge <= 1'b0;
    end else begin
      read_pending <= read_request | (read_pending & !(read_busy & !hold));
      read_start <= read_start_next;
      read_acknowledge <= read_busy & !hold;
    end
  end

  // Banks
  logic [1:0][63:0] sram_read_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        update_read;
    logic        stage1_valid;
    logic [7:0]  stage1_address;
    logic        stage2_valid;
    logic [7:0]  stage2_address;
    logic [63:0] stage2_count;
    logic [63:0] base_count;

    assign update_read = merged_valid & merged_record[30] & (merged_link[1] == 1'(b));

    // The ring read goes only when no update read is in this cycle or the one before, and it
    // blocks the grant for its own cycle.
    assign read_start_next[b] = read_pending & !read_busy & (read_bank == 1'(b)) & !update_read & !stage1_valid;
    assign bank_ready[b] = !stage1_valid & !read_start_next[b];

    // Read-modify-write stages
    always_ff @(posedge clk) begin
      if (!rst_n || hold) begin
        stage1_valid <= 1'b0;
        stage2_valid <= 1'b0;
      end else begin
        stage1_valid <= update_read;
        stage2_valid <= stage1_valid;
      end
    end

    assign base_count = (stage2_valid && stage2_address == stage1_address) ? stage2_count : sram_read_data[b];

    always_ff @(posedge clk) begin
      stage1_address <= update_address;
      stage2_address <= stage1_address;
      stage2_count <= base_count + 64'd1;
    end

    // Port
    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [63:0] sram_write_data;

    always_comb begin
      if (bist_enable) begin
        sram_enable = 1'b1;
        sram_write = bist_write[b];
        sram_address = bist_address;
        sram_write_data = bist_write_data;
      end else if (read_start[b]) begin
        sram_enable = 1'b1;
        sram_write = 1'b0;
        sram_address = read_bin[7:0];
        sram_write_data = stage2_count;
      end else if (stage2_valid) begin
        sram_enable = 1'b1;
        sram_write = 1'b1;
        sram_address = stage2_address;
        sram_write_data = stage2_count;
      end else begin
        sram_enable = update_read;
        sram_write = 1'b0;
        sram_address = update_address;
        sram_write_data = stage2_count;
      end
    end

    sram_256x64 u_bank (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_write_data),
      .read_data  (sram_read_data[b])
    );

    assign bist_read_data[b] = sram_read_data[b];
  end

  assign update_issued = g_bank[0].update_read | g_bank[1].update_read;
  assign read_data = sram_read_data[read_bank];

endmodule
