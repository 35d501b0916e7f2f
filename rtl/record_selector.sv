// Byte record selector
//
// Each beat's class codes pass through a saturating prefix count, so every errored byte knows how many errored bytes
// come before it in the beat. The first RECORDS_PER_BEAT errored bytes get a one-hot select each. The selects and the
// beat's bytes are registered, and the next stage builds the records with an AND-OR mux, so records leave two cycles
// after the class codes. The errored bytes beyond those are counted from the class counts of the counters.
module record_selector
  import holme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic result_valid,
  input  logic result_start,
  input  logic [2:0] result_beat,
  input  logic [2*BEAT_BYTES-1:0] result_class,
  input  logic [BEAT_BITS-1:0] result_raw,
  input  logic [BEAT_BITS-1:0] result_corrected,
  input  logic [BEAT_BITS-1:0] result_expected,

  output logic [RECORDS_PER_BEAT-1:0] record_valid,
  output logic [64*RECORDS_PER_BEAT-1:0] record_data
);

  localparam int LEVELS = $clog2(BEAT_BYTES);

  typedef logic [RECORDS_PER_BEAT-1:0] tally_t;

  // Saturating sum of two thermometer counts (bit k set when the count exceeds k)
  function automatic tally_t merge(tally_t low, tally_t high);
    tally_t sum;
    for (int k = 0; k < RECORDS_PER_BEAT; k++) begin
      sum[k] = low[k] | high[k];
      for (int i = 1; i <= k; i++)
        sum[k] = sum[k] | (low[i-1] & high[k-i]);
    end
    return sum;
  endfunction

  function automatic logic [1:0] interleave_of(logic [1:0] residue, logic [2:0] beat);
    logic [2:0] sum;
    sum = 3'(residue) + 3'((2 * beat) % 3);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Errored bytes
  logic [BEAT_BYTES-1:0] errored;

  always_comb
    for (int p = 0; p < BEAT_BYTES; p++)
      errored[p] = result_valid & (result_class[2*p +: 2] != CLASS_CLEAN);

  // Prefix count of errored bytes (Sklansky)
  tally_t prefix [LEVELS+1][BEAT_BYTES];

  always_comb begin
    for (int p = 0; p < BEAT_BYTES; p++)
      prefix[0][p] = tally_t'(errored[p]);
    for (int l = 0; l < LEVELS; l++)
      for (int p = 0; p < BEAT_BYTES; p++)
        if (((p >> l) & 1) != 0)
          prefix[l+1][p] = merge(prefix[l][((p >> l) << l) - 1], prefix[l][p]);
        else
          prefix[l+1][p] = prefix[l][p];
  end

  // One-hot selects
  logic [BEAT_BYTES-1:0] select [RECORDS_PER_BEAT];

  always_comb
    for (int p = 0; p < BEAT_BYTES; p++) begin
      tally_t earlier;
      earlier = (p == 0) ? '0 : prefix[LEVELS][p-1];
      for (int k = 0; k < RECORDS_PER_BEAT; k++)
        select[k][p] = errored[p] & ((k == 0) | earlier[k == 0 ? 0 : k-1]) & ~earlier[k];
    end

  // Flit number of the current flit
  logic [23:0] number_held;
  logic [23:0] number;

  always_ff @(posedge clk)
    if (!rst_n)
      number_held <= '0;
    else if (result_valid & result_start)
      number_held <= result_corrected[31:8];

  assign number = result_start ? result_corrected[31:8] : number_held;

  // Stage 1: selects, and the beat's bytes only when it has errors
  logic [BEAT_BYTES-1:0] select_q [RECORDS_PER_BEAT];

  always_ff @(posedge clk)
    for (int k = 0; k < RECORDS_PER_BEAT; k++)
      if (!rst_n)
        select_q[k] <= '0;
      else
        select_q[k] <= select[k];

  logic capture_clk;

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(|errored),
    .test_enable(test_mode),
    .gated_clk(capture_clk)
  );

  logic [23:0] number_q;
  logic [2:0] beat_q;
  logic [2*BEAT_BYTES-1:0] class_q;
  logic [BEAT_BITS-1:0] raw_q;
  logic [BEAT_BITS-1:0] corrected_q;
  logic [BEAT_BITS-1:0] expected_q;

  always_ff @(posedge capture_clk) begin
    number_q <= number;
    beat_q <= result_beat;
    class_q <= result_class;
    raw_q <= result_raw;
    corrected_q <= result_corrected;
    expected_q <= result_expected;
  end

  // Stage 2: record mux
  logic [64*RECORDS_PER_BEAT-1:0] record;

  always_comb begin
    for (int k = 0; k < RECORDS_PER_BEAT; k++) begin
      logic [4:0] position;
      logic [1:0] residue;
      logic [1:0] byte_class;
      logic [7:0] raw;
      logic [7:0] corrected;
      logic [7:0] expected;
      position = '0;
      residue = '0;
      byte_class = '0;
      raw = '0;
      corrected = '0;
      expected = '0;
      for (int p = 0; p < BEAT_BYTES; p++) begin
        position = position | (5'(p) & {5{select_q[k][p]}});
        residue = residue | (2'(p % 3) & {2{select_q[k][p]}});
        byte_class = byte_class | (class_q[2*p +: 2] & {2{select_q[k][p]}});
        raw = raw | (raw_q[8*p +: 8] & {8{select_q[k][p]}});
        corrected = corrected | (corrected_q[8*p +: 8] & {8{select_q[k][p]}});
        expected = expected | (expected_q[8*p +: 8] & {8{select_q[k][p]}});
      end
      record[64*k +: 64] = {number_q, beat_q, position, byte_class, interleave_of(residue, beat_q), position[1:0],
                            2'b10, raw, corrected, expected};
    end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      record_valid <= '0;
    else
      for (int k = 0; k < RECORDS_PER_BEAT; k++)
        record_valid[k] <= |select_q[k];

  always_ff @(posedge clk)
    record_data <= record;

endmodule
