// Input register, flit framing and the beat tags of the receive pipeline.
// A flit is the valid beats from its start beat until eight valid beats or the next start. We
// decide acceptance at the start beat, number the beats by their valid count and send a tag with
// every beat down a shift register, so each later stage reads the tag of the beat it works on.
// A flit is good when its eighth beat comes exactly seven cycles after its start, which leaves
// no room for a gap or a new start in between.
module rx_framing
  import holme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [BEAT_BITS-1:0]  rx_data,
  input  logic                  rx_valid,
  input  logic                  rx_start,
  input  logic                  accept,

  // Stage 1
  output logic [BEAT_BITS-1:0]  beat_data,
  output logic [2:0]            beat_number,

  // Stage 2, syndrome accumulation
  output logic                  syndrome_valid,
  output logic                  syndrome_start,

  // Stage 4, eighth beat of a flit
  output logic                  flit_good,

  // Stage 10, to the expected generator
  output logic                  tag_valid,
  output logic                  tag_start,
  output logic [2:0]            tag_beat,

  // Stage 11, index register load
  output logic                  index_load,

  // Stage 12, mask decode
  output logic [2:0]            decode_beat,

  // Stage 13, correction and compare
  output logic                  compare_valid,
  output logic                  compare_start,
  output logic [2:0]            compare_beat,
  output logic                  compare_closes,

  output logic                  flit_ignored,
  output logic                  stray_beat,
  output logic                  framing_error
);

  localparam int FIRST = 2;
  localparam int LAST = 13;

  // Input register
  logic in_valid;
  logic in_start;
  logic in_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_accept <= 1'b0;
    end else begin
      in_valid <= rx_valid;
      in_start <= rx_start;
      in_accept <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= rx_data;
  end

  // Open flit state
  logic       open;
  logic       open_accepted;
  logic       open_error;
  logic [2:0] open_count;

  logic start_beat;
  logic next_beat;
  logic gap;
  logic truncate;
  logic complete;

  assign start_beat = in_valid & in_start;
  assign next_beat = in_valid & !in_start & open;
  assign gap = !in_valid & open;
  assign truncate = start_beat & open;
  assign complete = next_beat & (open_count == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_accepted <= 1'b0;
      open_error <= 1'b0;
      open_count <= 3'd0;
    end else if (start_beat) begin
      open <= 1'b1;
      open_accepted <= in_accept;
      open_error <= 1'b0;
      open_count <= 3'd1;
    end else if (next_beat) begin
      open <= !complete;
      open_count <= open_count + 3'd1;
    end else if (gap) begin
      open_error <= 1'b1;
    end
  end

  // Stage 1 tag
  logic       tag1_valid;
  logic [2:0] tag1_beat;
  logic       tag1_closes;

  assign tag1_valid = start_beat ? in_accept : (next_beat & open_accepted);
  assign tag1_beat = start_beat ? 3'd0 : open_count;
  assign tag1_closes = truncate & open_accepted;

  // Tag shift register, stages 2 to 13
  logic [LAST:FIRST] valid_pipe;
  logic [LAST:FIRST] start_pipe;
  logic [LAST:FIRST] closes_pipe;
  logic [4:FIRST]    complete_pipe;
  logic [2:0]        beat_pipe [LAST:FIRST];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      start_pipe <= '0;
      closes_pipe <= '0;
      complete_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LAST-1:FIRST], tag1_valid};
      start_pipe <= {start_pipe[LAST-1:FIRST], start_beat};
      closes_pipe <= {closes_pipe[LAST-1:FIRST], tag1_closes};
      complete_pipe <= {complete_pipe[3:FIRST], complete};
    end
  end

  always_ff @(posedge clk) begin
    beat_pipe[FIRST] <= tag1_beat;
    for (int stage = FIRST + 1; stage <= LAST; stage++) begin
      beat_pipe[stage] <= beat_pipe[stage-1];
    end
  end

  // Taps
  assign beat_number = tag1_beat;

  assign syndrome_valid = valid_pipe[2];
  assign syndrome_start = start_pipe[2];

  // Eighth beat at stage 4 while the start tag is at stage 11 marks a good flit
  assign flit_good = complete_pipe[4];

  assign tag_valid = valid_pipe[10];
  assign tag_start = valid_pipe[10] & start_pipe[10];
  assign tag_beat = beat_pipe[10];

  assign index_load = valid_pipe[11] & start_pipe[11];

  assign decode_beat = beat_pipe[12];

  assign compare_valid = valid_pipe[13];
  assign compare_start = start_pipe[13];
  assign compare_beat = beat_pipe[13];
  assign compare_closes = closes_pipe[13];

  // Event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_ignored <= 1'b0;
      stray_beat <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      flit_ignored <= start_beat & !in_accept;
      stray_beat <= in_valid & !in_start & !open;
      framing_error <= open_accepted & !open_error & (truncate | gap);
    end
  end

endmodule
