// CRC check of the corrected beats and the per-flit result.
// Each beat takes two cycles: its own CRC term, then the combination with the advanced state. We
// feed bytes 0..249 followed by six zero bytes, so a flit whose CRC bytes match leaves a fixed
// register value and the check is one compare with a constant. A flit ends at its eighth beat, or
// at the next start when cut short, and its result leaves once, in flit order.
module crc_check
  import holme_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Stage 14
  input  logic                      valid,
  input  logic                      start,
  input  logic [2:0]                beat,
  input  logic                      closes,
  input  logic [BEAT_BITS-1:0]      corrected_beat,
  input  logic [BEAT_BYTES-1:0]     differs,
  input  logic                      framing,
  input  logic                      locked,
  input  logic [INTERLEAVES-1:0]    corrected,
  input  logic [INTERLEAVES-1:0]    uncorrectable,

  output logic                      flit_done,
  output logic                      flit_crc_ok,
  output logic                      flit_framing,
  output logic [INTERLEAVES-1:0]    flit_corrected,
  output logic [INTERLEAVES-1:0]    flit_uncorrectable,
  output logic                      flit_mismatch,
  output logic                      flit_locked,
  output logic [23:0]               flit_number,
  output logic [30:0]               flit_seed,
  output logic                      flit_payload
);

  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam int LAST_BEAT_BYTES = FEC_FIRST_BYTE - (FLIT_BEATS - 1) * BEAT_BYTES;

  typedef logic [64*BEAT_BITS-1:0] data_matrix_t;
  typedef logic [64*64-1:0] state_matrix_t;

  function automatic logic [63:0] shift_zero(logic [63:0] state);
    return {state[62:0], 1'b0} ^ (state[63] ? CRC_POLY : 64'd0);
  endfunction

  function automatic logic [63:0] shift_zeros(logic [63:0] state, int count);
    for (int step = 0; step < count; step++) begin
      state = shift_zero(state);
    end
    return state;
  endfunction

  // Row r holds the data bits that feed state bit r. Stream bit s of a beat (byte s/8, most
  // significant bit first) reaches the end of the beat as the polynomial shifted 255 - s times.
  function automatic data_matrix_t build_data_matrix();
    data_matrix_t matrix;
    logic [BEAT_BITS-1:0] row_bits;
    logic [63:0] column;
    for (int row = 0; row < 64; row++) begin
      column = CRC_POLY;
      for (int stream = BEAT_BITS - 1; stream >= 0; stream--) begin
        row_bits[8*(stream/8) + 7 - stream%8] = column[row];
        column = shift_zero(column);
      end
      matrix[row*BEAT_BITS +: BEAT_BITS] = row_bits;
    end
    return matrix;
  endfunction

  // Row r holds the state bits that feed state bit r after a beat of zeros.
  function automatic state_matrix_t build_state_matrix();
    state_matrix_t matrix;
    logic [63:0] row_bits;
    logic [63:0] columns [64];
    for (int input_bit = 0; input_bit < 64; input_bit++) begin
      columns[input_bit] = shift_zeros(64'd1 << input_bit, BEAT_BITS);
    end
    for (int row = 0; row < 64; row++) begin
      for (int input_bit = 0; input_bit < 64; input_bit++) begin
        row_bits[input_bit] = columns[input_bit][row];
      end
      matrix[row*64 +: 64] = row_bits;
    end
    return matrix;
  endfunction

  // After a message and its inverted CRC the register holds what 64 one bits leave in a zero
  // register. The six zero bytes then shift it 48 times.
  function automatic logic [63:0] build_residue();
    logic [63:0] state;
    state = 64'd0;
    for (int step = 0; step < 64; step++) begin
      state = {state[62:0], 1'b0} ^ ((state[63] ^ 1'b1) ? CRC_POLY : 64'd0);
    end
    return shift_zeros(state, 8 * (BEAT_BYTES - LAST_BEAT_BYTES));
  endfunction

  localparam data_matrix_t DATA_MATRIX = build_data_matrix();
  localparam state_matrix_t STATE_MATRIX = build_state_matrix();
  localparam logic [63:0] START_STATE = shift_zeros(64'hFFFF_FFFF_FFFF_FFFF, BEAT_BITS);
  localparam logic [63:0] RESIDUE = build_residue();

  // Bytes in the CRC, stage 14
  logic [BEAT_BYTES-1:0] byte_used;
  logic [BEAT_BITS-1:0]  crc_data;
  logic [63:0]           beat_term;
  logic                  beat_mismatch;

  always_comb begin
    for (int position = 0; position < BEAT_BYTES; position++) begin
      byte_used[position] = (beat != 3'(FLIT_BEATS - 1)) || (position < LAST_BEAT_BYTES);
      crc_data[8*position +: 8] = corrected_beat[8*position +: 8] & {8{byte_used[position]}};
    end
  end

  for (genvar row = 0; row < 64; row++) begin : g_term
    assign beat_term[row] = ^(crc_data & DATA_MATRIX[row*BEAT_BITS +: BEAT_BITS]);
  end

  assign beat_mismatch = |(differs & byte_used);

  logic [63:0] beat_term_q;
  logic        crc_valid;
  logic        crc_start;
  logic        crc_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_valid <= 1'b0;
      crc_last <= 1'b0;
    end else begin
      crc_valid <= valid;
      crc_last <= valid & (beat == 3'(FLIT_BEATS - 1));
    end
  end

  always_ff @(posedge clk) begin
    beat_term_q <= beat_term;
    crc_start <= start;
  end

  // State, stage 15
  logic [63:0] crc_state;
  logic [63:0] advanced_state;
  logic [63:0] crc_next;
  logic        crc_match;

  for (genvar row = 0; row < 64; row++) begin : g_advance
    assign advanced_state[row] = ^(crc_state & STATE_MATRIX[row*64 +: 64]);
  end

  assign crc_next = (crc_start ? START_STATE : advanced_state) ^ beat_term_q;
  assign crc_match = (crc_next == RESIDUE);

  always_ff @(posedge clk) begin
    if (crc_valid) begin
      crc_state <= crc_next;
    end
  end

  // Flit status, from its beats at stage 14
  // The header gives the type in byte 0, the flit number in bytes 1 to 3 and the seed in bytes
  // 4 to 7, little endian.
  logic                   status_framing;
  logic                   status_locked;
  logic [INTERLEAVES-1:0] status_corrected;
  logic [INTERLEAVES-1:0] status_uncorrectable;
  logic                   status_mismatch;
  logic [23:0]            status_number;
  logic [30:0]            status_seed;
  logic                   status_payload;

  always_ff @(posedge clk) begin
    if (valid && start) begin
      status_framing <= framing;
      status_locked <= locked;
      status_corrected <= corrected;
      status_uncorrectable <= uncorrectable;
      status_mismatch <= beat_mismatch;
      status_number <= corrected_beat[31:8];
      status_seed <= corrected_beat[62:32];
      status_payload <= (corrected_beat[7:0] == TYPE_PAYLOAD);
    end else if (valid) begin
      status_mismatch <= status_mismatch | beat_mismatch;
    end
  end

  // Flit result
  // A flit cut short by a start leaves in the cycle of that start, before the start beat
  // replaces the status, and always has a framing error. A complete flit leaves a cycle after its
  // last beat, with its CRC. Both cannot happen in one cycle, since no flit is open after a last
  // beat.
  logic result_load;

  assign result_load = closes | crc_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_done <= 1'b0;
    end else begin
      flit_done <= result_load;
    end
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      flit_crc_ok <= !status_framing & crc_match;
      flit_framing <= status_framing;
      flit_corrected <= status_corrected;
      flit_uncorrectable <= status_uncorrectable;
      flit_mismatch <= status_mismatch;
      flit_locked <= status_locked;
      flit_number <= status_number;
      flit_seed <= status_seed;
      flit_payload <= status_payload;
    end
  end

endmodule
