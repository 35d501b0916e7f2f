// Raw beat delay line in two single-port banks.
// Every cycle the input beat is written to the bank of the cycle parity and the beat written 11
// cycles earlier is read from the other bank. The delay is odd, so the read never meets the write
// of the same bank. While BIST has a bank, BIST drives all of its pins.
module raw_beat_buffer
  import holme_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Stage 1
  input  logic [BEAT_BITS-1:0]          write_data,

  // Stage 13
  output logic [BEAT_BITS-1:0]          read_data,

  input  logic [1:0]                    bist_enable,
  input  logic [1:0]                    bist_write,
  input  logic [1:0][5:0]               bist_address,
  input  logic [1:0][BEAT_BITS-1:0]     bist_write_data,
  output logic [1:0][BEAT_BITS-1:0]     bist_read_data
);

  // Write and read slots
  // Bit 0 of a slot is the bank, bits 6:1 the address. The read slot trails the write slot by
  // RAW_DELAY cycles.
  logic [6:0] write_slot;
  logic [6:0] read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 7'd0;
      read_slot <= 7'(-RAW_DELAY);
    end else begin
      write_slot <= write_slot + 7'd1;
      read_slot <= read_slot + 7'd1;
    end
  end

  // Banks
  logic [1:0][BEAT_BITS-1:0] bank_read_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                 write;
    logic [5:0]           address;
    logic [BEAT_BITS-1:0] data;

    always_comb begin
      if (bist_enable[bank]) begin
        write = bist_write[bank];
        address = bist_address[bank];
        data = bist_write_data[bank];
      end else begin
        write = (write_slot[0] == 1'(bank));
        address = write ? write_slot[6:1] : read_slot[6:1];
        data = write_data;
      end
    end

    sram_64x256 u_bank (
      .clk(clk),
      .enable(1'b1),
      .write(write),
      .address(address),
      .write_data(data),
      .read_data(bank_read_data[bank])
    );

    assign bist_read_data[bank] = bank_read_data[bank];
  end

  // The bank read in the previous cycle is the one written now.
  assign read_data = bank_read_data[write_slot[0]];

endmodule
