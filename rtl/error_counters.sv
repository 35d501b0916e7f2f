// Partition counters
//
// Every counter of the partition register map is a 32-bit saturating counter. Byte counts are taken from the class
// codes in stages: the first registers the per-beat counts by class and lane and by class and interleave, which the
// next cycle adds to the counters and sums per class. The record overflow of a beat, its errored bytes beyond
// RECORDS_PER_BEAT, follows from the class sums one cycle later. Flit and port events are registered before they are
// added too, so no counter update follows a popcount in the same cycle. Each counter is clock gated, opened by a
// nonzero increment, a clear or reset.
module error_counters
  import holme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic clear,

  input  logic result_valid,
  input  logic [2:0] result_beat,
  input  logic [2*BEAT_BYTES-1:0] result_class,

  input  logic flit_done,
  input  logic flit_crc_ok,
  input  logic flit_framing,
  input  logic flit_locked,
  input  logic [2:0] flit_uncorrectable,
  input  logic flit_ignored,
  input  logic framing_error,
  input  logic stray_beat,
  input  logic lock_lost,
  input  logic flit_sent,
  input  logic [2:0] dropped_count,
  input  logic log_port_drop,

  output logic [17:0] class_count,
  output logic saturated,

  input  logic read_request,
  input  logic [5:0] read_address,
  output logic read_acknowledge,
  output logic [31:0] read_data
);

  // Counter numbers; the flit counters are at 0x10 + n
  localparam int FLITS_CHECKED = 0;
  localparam int FLITS_UNLOCKED = 1;
  localparam int FLITS_IGNORED = 2;
  localparam int FRAMING_ERRORS = 3;
  localparam int CRC_ERRORS = 4;
  localparam int UNCORRECTABLE_FLITS = 5;
  localparam int LOCK_LOSSES = 6;
  localparam int RECORDS_OVERFLOW = 7;
  localparam int RECORDS_DROPPED = 8;
  localparam int LOG_PORT_DROPS = 9;
  localparam int STRAY_BEATS = 10;
  localparam int TX_FLITS = 11;
  localparam int BY_LANE = 12;
  localparam int BY_INTERLEAVE = BY_LANE + 3 * LANES;
  localparam int COUNTERS = BY_INTERLEAVE + 3 * INTERLEAVES;

  // Ones in a 16-bit vector as a balanced adder tree
  function automatic logic [4:0] ones(logic [15:0] bits);
    logic [15:0] pair;
    logic [11:0] quad;
    logic [7:0] octet;
    for (int i = 0; i < 8; i++)
      pair[2*i +: 2] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    for (int i = 0; i < 4; i++)
      quad[3*i +: 3] = 3'(pair[4*i +: 2]) + 3'(pair[4*i+2 +: 2]);
    for (int i = 0; i < 2; i++)
      octet[4*i +: 4] = 4'(quad[6*i +: 3]) + 4'(quad[6*i+3 +: 3]);
    return 5'(octet[3:0]) + 5'(octet[7:4]);
  endfunction

  // Stage A: per-beat byte counts. Interleave k of beat b holds the bytes whose position p has p mod 3 = (k + b) mod 3,
  // so we count by position residue and rotate by the beat.
  logic [BEAT_BYTES-1:0] in_class [3];
  logic [3:0] residue_count [3][INTERLEAVES];
  logic [1:0] rotation;
  logic [3:0] lane_count [3][LANES];
  logic [3:0] interleave_count [3][INTERLEAVES];

  always_comb begin
    for (int c = 0; c < 3; c++)
      for (int p = 0; p < BEAT_BYTES; p++)
        in_class[c][p] = result_valid && result_class[2*p +: 2] == 2'(c + 1);
    for (int c = 0; c < 3; c++)
      for (int r = 0; r < INTERLEAVES; r++) begin
        logic [15:0] members;
        members = '0;
        for (int j = 0; j < (BEAT_BYTES + INTERLEAVES - 1) / INTERLEAVES; j++)
          if (r + INTERLEAVES * j < BEAT_BYTES)
            members[j] = in_class[c][r + INTERLEAVES * j];
        residue_count[c][r] = 4'(ones(members));
      end
    rotation = 2'(result_beat % 3);
  end

  always_ff @(posedge clk)
    for (int c = 0; c < 3; c++) begin
      for (int l = 0; l < LANES; l++) begin
        logic [15:0] members;
        members = '0;
        for (int j = 0; j < BEAT_BYTES / LANES; j++)
          members[j] = in_class[c][l + LANES * j];
        lane_count[c][l] <= rst_n ? 4'(ones(members)) : 4'd0;
      end
      for (int k = 0; k < INTERLEAVES; k++)
        interleave_count[c][k] <= rst_n ? residue_count[c][(k + int'(rotation)) % INTERLEAVES] : 4'd0;
    end

  // Stage A: flit and port events, by counter number
  logic [BY_LANE-1:0] event_q;
  logic [2:0] dropped_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      event_q <= '0;
      dropped_q <= '0;
    end else begin
      event_q <= '0;
      event_q[FLITS_CHECKED] <= flit_done & flit_locked & !flit_framing;
      event_q[FLITS_UNLOCKED] <= flit_done & !flit_locked;
      event_q[FLITS_IGNORED] <= flit_ignored;
      event_q[FRAMING_ERRORS] <= framing_error;
      event_q[CRC_ERRORS] <= flit_done & !flit_framing & !flit_crc_ok;
      event_q[UNCORRECTABLE_FLITS] <= flit_done & !flit_framing & (|flit_uncorrectable);
      event_q[LOCK_LOSSES] <= lock_lost;
      event_q[LOG_PORT_DROPS] <= log_port_drop;
      event_q[STRAY_BEATS] <= stray_beat;
      event_q[TX_FLITS] <= flit_sent;
      dropped_q <= dropped_count;
    end

  // Stage B: class sums, then the record overflow
  logic [5:0] errored;
  logic [5:0] overflow_q;

  assign errored = class_count[5:0] + class_count[11:6] + class_count[17:12];

  always_ff @(posedge clk)
    if (!rst_n) begin
      class_count <= '0;
      overflow_q <= '0;
    end else begin
      for (int c = 0; c < 3; c++)
        class_count[6*c +: 6] <= 6'(lane_count[c][0]) + 6'(lane_count[c][1]) + 6'(lane_count[c][2]) +
                                 6'(lane_count[c][3]);
      overflow_q <= (errored > 6'(RECORDS_PER_BEAT)) ? errored - 6'(RECORDS_PER_BEAT) : '0;
    end

  // Increments
  logic [5:0] increment [COUNTERS];

  always_comb begin
    for (int n = 0; n < BY_LANE; n++)
      increment[n] = 6'(event_q[n]);
    increment[RECORDS_OVERFLOW] = overflow_q;
    increment[RECORDS_DROPPED] = 6'(dropped_q);
    for (int c = 0; c < 3; c++) begin
      for (int l = 0; l < LANES; l++)
        increment[BY_LANE + LANES * c + l] = 6'(lane_count[c][l]);
      for (int k = 0; k < INTERLEAVES; k++)
        increment[BY_INTERLEAVE + INTERLEAVES * c + k] = 6'(interleave_count[c][k]);
    end
  end

  // Stage B: saturating counters. Each counter is split into a low byte and a high part. A carry out of the low byte
  // is added to the high part one cycle later, so an update is only an 8-bit add. Increments stay below 64, so carries
  // are at least four cycles apart and the high part is always up to date at the next one. Reads add the pending carry.
  wire [23:0] high [COUNTERS];
  wire [7:0] low [COUNTERS];
  wire [COUNTERS-1:0] pending;
  wire [COUNTERS-1:0] overflowed;

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic [8:0] sum;
    logic full;
    logic low_clk;
    logic high_clk;
    logic [7:0] low_value;
    logic [23:0] high_value;
    logic carry;

    assign sum = 9'(low_value) + 9'(increment[n]);
    assign full = &high_value;

    // The low gate also opens for the cycle after a carry, to clear it
    clock_gate u_low_gate (
      .clk(clk),
      .enable(!rst_n | clear | carry | (|increment[n])),
      .test_enable(test_mode),
      .gated_clk(low_clk)
    );

    always_ff @(posedge low_clk)
      if (!rst_n || clear) begin
        low_value <= '0;
        carry <= 1'b0;
      end else begin
        low_value <= (sum[8] & full) ? 8'hFF : sum[7:0];
        carry <= sum[8] & !full;
      end

    clock_gate u_high_gate (
      .clk(clk),
      .enable(!rst_n | clear | carry),
      .test_enable(test_mode),
      .gated_clk(high_clk)
    );

    always_ff @(posedge high_clk)
      if (!rst_n || clear)
        high_value <= '0;
      else
        high_value <= high_value + 24'(carry);

    assign high[n] = high_value;
    assign low[n] = low_value;
    assign pending[n] = carry;
    assign overflowed[n] = sum[8] & full;
  end

  always_ff @(posedge clk)
    if (!rst_n || clear)
      saturated <= 1'b0;
    else if (|overflowed)
      saturated <= 1'b1;

  // Register reads: snapshot, then add the pending carry
  logic [23:0] selected_high;
  logic [7:0] selected_low;
  logic selected_pending;

  always_comb begin
    selected_high = '0;
    selected_low = '0;
    selected_pending = 1'b0;
    for (int n = 0; n < COUNTERS; n++) begin
      logic [5:0] address;
      if (n < BY_LANE)
        address = 6'(16 + n);
      else if (n < BY_INTERLEAVE)
        address = 6'(32 + n - BY_LANE);
      else
        address = 6'(48 + n - BY_INTERLEAVE);
      if (read_address == address) begin
        selected_high = high[n];
        selected_low = low[n];
        selected_pending = pending[n];
      end
    end
  end

  logic snapshot_valid;
  logic [23:0] snapshot_high;
  logic [7:0] snapshot_low;
  logic snapshot_pending;

  always_ff @(posedge clk)
    if (!rst_n) begin
      snapshot_valid <= 1'b0;
      read_acknowledge <= 1'b0;
    end else begin
      snapshot_valid <= read_request;
      read_acknowledge <= snapshot_valid;
    end

  always_ff @(posedge clk)
    if (read_request) begin
      snapshot_high <= selected_high;
      snapshot_low <= selected_low;
      snapshot_pending <= selected_pending;
    end

  always_ff @(posedge clk)
    if (snapshot_valid)
      read_data <= {snapshot_high + 24'(snapshot_pending), snapshot_low};

endmodule
