// Correction and three-way compare of one beat, registered into the result and cor_ outputs.
// The raw beat arrives late from its bank, so its path is kept to one XOR and an 8-bit equality
// per byte. Whether the correction changed a byte is the mask being nonzero, which comes from
// registers and needs no compare of corrected against raw.
module correct_compare
  import holme_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Stage 13
  input  logic                        valid,
  input  logic                        start,
  input  logic [2:0]                  beat,
  input  logic                        closes,
  input  logic [BEAT_BITS-1:0]        raw,
  input  logic [BEAT_BITS-1:0]        mask,
  input  logic                        framing,
  input  logic [INTERLEAVES-1:0]      corrected,
  input  logic [INTERLEAVES-1:0]      uncorrectable,
  input  logic [BEAT_BITS-1:0]        expected_beat,
  input  logic                        expected_locked,

  // Stage 14
  output logic                        result_valid,
  output logic                        result_start,
  output logic [2:0]                  result_beat,
  output logic                        result_framing,
  output logic                        result_locked,
  output logic [2*BEAT_BYTES-1:0]     result_class,
  output logic [BEAT_BITS-1:0]        result_raw,
  output logic [BEAT_BITS-1:0]        result_corrected,
  output logic [BEAT_BITS-1:0]        result_expected,
  output logic [BEAT_BYTES-1:0]       result_changed,
  output logic [BEAT_BYTES-1:0]       result_differs,
  output logic                        result_closes,
  output logic [INTERLEAVES-1:0]      result_flit_corrected,
  output logic [INTERLEAVES-1:0]      result_flit_uncorrectable
);

  // Lock state of the flit, taken at its beat 0
  logic locked_hold;
  logic locked;

  always_ff @(posedge clk) begin
    if (valid && start) begin
      locked_hold <= expected_locked;
    end
  end

  assign locked = start ? expected_locked : locked_hold;

  // Byte compare
  logic [BEAT_BITS-1:0]         corrected_beat;
  logic [BEAT_BITS-1:0]         mask_expected;
  logic [BEAT_BYTES-1:0]        raw_equal;
  logic [BEAT_BYTES-1:0]        corrected_equal;
  logic [BEAT_BYTES-1:0]        changed;
  logic [2*BEAT_BYTES-1:0]      byte_class;
  logic                         classed;

  assign corrected_beat = raw ^ mask;
  assign mask_expected = mask ^ expected_beat;
  assign classed = !framing & locked;

  always_comb begin
    for (int position = 0; position < BEAT_BYTES; position++) begin
      raw_equal[position] = (raw[8*position +: 8] == expected_beat[8*position +: 8]);
      corrected_equal[position] = (raw[8*position +: 8] == mask_expected[8*position +: 8]);
      changed[position] = (mask[8*position +: 8] != 8'h00);
      byte_class[2*position+1] = classed & !corrected_equal[position];
      byte_class[2*position] = classed & (corrected_equal[position] ? !raw_equal[position] : !changed[position]);
    end
  end

  // Result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_start <= 1'b0;
      result_closes <= 1'b0;
    end else begin
      result_valid <= valid;
      result_start <= valid & start;
      result_closes <= closes;
    end
  end

  always_ff @(posedge clk) begin
    result_beat <= beat;
    result_framing <= framing;
    result_locked <= locked;
    result_class <= byte_class;
    result_raw <= raw;
    result_corrected <= corrected_beat;
    result_expected <= expected_beat;
    result_changed <= changed;
    result_differs <= ~corrected_equal;
    result_flit_corrected <= corrected;
    result_flit_uncorrectable <= uncorrectable;
  end

endmodule
