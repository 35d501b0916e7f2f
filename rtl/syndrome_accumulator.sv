// FEC syndromes S0 and S1 of the three interleaves, accumulated over the beats of a flit.
// Within beat b the bytes of residue class p mod 3 belong to one interleave, at consecutive
// positions from (32b + class) div 3 on. We sum each class with fixed powers of alpha and route
// the sums to their interleaves by the beat number, and the next cycle scales them by the power
// of the first position and accumulates.
module syndrome_accumulator
  import holme_pkg::*;
(
  input  logic                  clk,

  // Stage 1
  input  logic [BEAT_BITS-1:0]  beat_data,
  input  logic [2:0]            beat,

  // Stage 2
  input  logic                  accumulate,
  input  logic                  restart,

  output logic [INTERLEAVES-1:0][7:0] syndrome0,
  output logic [INTERLEAVES-1:0][7:0] syndrome1
);

  localparam logic [7:0] FIELD_POLY = 8'h1D;

  function automatic logic [7:0] times_alpha(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? FIELD_POLY : 8'h00);
  endfunction

  function automatic logic [7:0] alpha_power(int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 0; step < exponent; step++) begin
      value = times_alpha(value);
    end
    return value;
  endfunction

  function automatic logic [7:0] field_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = times_alpha(shifted);
    end
    return product;
  endfunction

  // Residue class sums, stage 1
  logic [INTERLEAVES-1:0][7:0] class_sum0;
  logic [INTERLEAVES-1:0][7:0] class_sum1;

  always_comb begin
    class_sum0 = '0;
    class_sum1 = '0;
    for (int position = 0; position < BEAT_BYTES; position++) begin
      class_sum0[position % 3] ^= beat_data[8*position +: 8];
      class_sum1[position % 3] ^= field_multiply(beat_data[8*position +: 8], alpha_power(position / 3));
    end
  end

  // Routing
  // Interleave k takes residue class (k + b) mod 3, whose first byte 32b + class sits at
  // position (32b + class) div 3.
  logic [INTERLEAVES-1:0][7:0] term0;
  logic [INTERLEAVES-1:0][7:0] routed1;
  logic [INTERLEAVES-1:0][7:0] scale;

  always_comb begin
    for (int k = 0; k < INTERLEAVES; k++) begin
      term0[k] = '0;
      routed1[k] = '0;
      scale[k] = '0;
      for (int b = 0; b < FLIT_BEATS; b++) begin
        if (beat == 3'(b)) begin
          term0[k] = class_sum0[(k + b) % 3];
          routed1[k] = class_sum1[(k + b) % 3];
          scale[k] = alpha_power((32 * b + (k + b) % 3) / 3);
        end
      end
    end
  end

  logic [INTERLEAVES-1:0][7:0] term0_q;
  logic [INTERLEAVES-1:0][7:0] routed1_q;
  logic [INTERLEAVES-1:0][7:0] scale_q;

  always_ff @(posedge clk) begin
    term0_q <= term0;
    routed1_q <= routed1;
    scale_q <= scale;
  end

  // Scaling and accumulation, stage 2
  logic [INTERLEAVES-1:0][7:0] term1;

  always_comb begin
    for (int k = 0; k < INTERLEAVES; k++) begin
      term1[k] = field_multiply(routed1_q[k], scale_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      for (int k = 0; k < INTERLEAVES; k++) begin
        syndrome0[k] <= (restart ? 8'h00 : syndrome0[k]) ^ term0_q[k];
        syndrome1[k] <= (restart ? 8'h00 : syndrome1[k]) ^ term1[k];
      end
    end
  end

endmodule
