// Per-byte correction masks of one beat, decoded from the flit index register
module mask_decoder
  import holme_pkg::*;
(
  input  logic                              clk,

  // Stage 12
  input  logic [2:0]                        beat,
  input  logic [INTERLEAVES-1:0][2:0]       error_beat,
  input  logic [INTERLEAVES-1:0][2:0]       error_offset,
  input  logic [3:0][INTERLEAVES-1:0][7:0]  group_value,
  input  logic                              framing,
  input  logic [INTERLEAVES-1:0]            corrected,
  input  logic [INTERLEAVES-1:0]            uncorrectable,

  // Stage 13
  output logic [BEAT_BITS-1:0]              mask,
  output logic                              mask_framing,
  output logic [INTERLEAVES-1:0]            mask_corrected,
  output logic [INTERLEAVES-1:0]            mask_uncorrectable
);

  // Byte hits
  logic [INTERLEAVES-1:0][7:0] offset_hit;

  for (genvar k = 0; k < INTERLEAVES; k++) begin : g_hit
    logic beat_hit;

    assign beat_hit = (error_beat[k] == beat);

    for (genvar offset = 0; offset < 8; offset++) begin : g_offset
      assign offset_hit[k][offset] = beat_hit & (error_offset[k] == 3'(offset));
    end
  end

  // Masks
  // A group value is zero unless its interleave's error lies in that group, and the three
  // interleaves never hit the same byte, so their values can simply be ORed.
  logic [BEAT_BITS-1:0] mask_next;

  for (genvar group = 0; group < 4; group++) begin : g_group
    for (genvar offset = 0; offset < 8; offset++) begin : g_offset
      assign mask_next[8*(8*group+offset) +: 8] = (group_value[group][0] & {8{offset_hit[0][offset]}})
                                                | (group_value[group][1] & {8{offset_hit[1][offset]}})
                                                | (group_value[group][2] & {8{offset_hit[2][offset]}});
    end
  end

  always_ff @(posedge clk) begin
    mask <= mask_next;
    mask_framing <= framing;
    mask_corrected <= corrected;
    mask_uncorrectable <= uncorrectable;
  end

endmodule
