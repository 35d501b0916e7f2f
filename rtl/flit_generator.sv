// Flit beat generator, shared by the transmitter and the receiver's expected flits.
// A start takes the flit number and seed, and each step moves to the next beat, 256 LFSR steps later. The beat of the
// last start or step appears on beat_data in the following cycle. The payload comes from the LFSR recurrence on the
// beat's state, and the CRC and check bytes from constant XOR matrices on the flit's number, seed and type.
module flit_generator
  import flit_tables_pkg::*;
(
  input  logic         clk,
  input  logic         payload_enable,
  input  logic [7:0]   idle_mask,
  input  logic         start,
  input  logic [23:0]  start_number,
  input  logic [30:0]  start_seed,
  input  logic         step,
  output logic [255:0] beat_data,
  output logic [2:0]   beat,
  output logic [23:0]  number,
  output logic [30:0]  next_state
);

  logic        start_payload;
  logic [30:0] seed;
  logic        payload;
  logic [30:0] state;
  logic [286:0] sequence_bits;
  logic [255:0] payload_bits;
  logic [CHECK_INPUTS-1:0] check_input;
  logic [CHECK_BITS-1:0] check;

  // Flit type
  assign start_payload = payload_enable && (idle_mask == 8'd0 || (start_number[7:0] & idle_mask) != 8'd0);

  // Current flit and beat state
  always_ff @(posedge clk) begin
    if (start) begin
      number <= start_number;
      seed <= start_seed;
      payload <= start_payload;
      state <= start_seed;
      beat <= 3'd0;
    end else if (step) begin
      state <= next_state;
      beat <= beat + 3'd1;
    end
  end

  // PRBS31 recurrence over one beat
  // Bits 0..30 are the state, oldest first, and bit 31 + k is output bit k of the beat.
  always_comb begin
    for (int i = 0; i < 31; i++) begin
      sequence_bits[i] = state[30-i];
    end
    for (int i = 31; i < 287; i++) begin
      sequence_bits[i] = sequence_bits[i-31] ^ sequence_bits[i-28];
    end
  end

  assign payload_bits = sequence_bits[286:31];

  always_comb begin
    for (int i = 0; i < 31; i++) begin
      next_state[i] = sequence_bits[286-i];
    end
  end

  // CRC and FEC check bytes
  assign check_input = {payload, payload ? seed : 31'd0, seed, number};

  always_comb begin
    for (int k = 0; k < CHECK_BITS; k++) begin
      check[k] = CHECK_CONSTANT[k] ^ (^(check_input & CHECK_MATRIX[k*CHECK_INPUTS +: CHECK_INPUTS]));
    end
  end

  // Beat assembly
  always_comb begin
    beat_data = payload ? payload_bits : 256'd0;
    if (beat == 3'd0) begin
      beat_data[63:0] = {1'b0, seed, number, 7'd0, payload};
    end
    if (beat == 3'd7) begin
      beat_data[255:144] = check;
    end
  end

endmodule
