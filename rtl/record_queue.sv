// Byte record queue
//
// A circular queue of records that takes up to RECORDS_PER_BEAT records a cycle and offers one error-log word, the two
// oldest records, whenever it holds two, so that consecutive records share a word whatever beats they come from. A
// lone record waits for the next one. Once the log is frozen it leaves alone, with an empty upper record, so that a
// frozen log holds every record made before the freeze, which takes a few cycles. Records that find no free slot, and
// every record that arrives while the log is frozen, are dropped and counted. A memory clear or BIST run (discard)
// empties the queue, and records queued or arriving then are discarded without being counted, so that none is written
// into the cleared log afterwards.
module record_queue
  import holme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic log_freeze,
  input  logic discard,

  input  logic [RECORDS_PER_BEAT-1:0] record_valid,
  input  logic [64*RECORDS_PER_BEAT-1:0] record_data,

  output logic word_valid,
  output logic [127:0] word_data,
  input  logic word_ready,

  output logic [2:0] dropped_count
);

  // Room is counted before the cycle's drain. At one record a beat the queue holds at most two records then. At two it
  // can hold three, which would leave room for only one arrival in four slots, so that case takes eight. At three or
  // four, 16 slots take the excess of several fully errored beats.
  localparam int DEPTH = (RECORDS_PER_BEAT > 2) ? 16 : (RECORDS_PER_BEAT == 2) ? 8 : 4;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] occupancy;

  // Arrivals and room
  logic [2:0] arrivals;
  logic [COUNT_BITS-1:0] room;
  logic [2:0] accepted;

  always_comb begin
    arrivals = '0;
    for (int k = 0; k < RECORDS_PER_BEAT; k++)
      arrivals = arrivals + 3'(record_valid[k]);
    room = COUNT_BITS'(DEPTH) - occupancy;
    if (log_freeze || discard)
      accepted = '0;
    else if (COUNT_BITS'(arrivals) > room)
      accepted = 3'(room);
    else
      accepted = arrivals;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      dropped_count <= '0;
    else
      dropped_count <= discard ? '0 : arrivals - accepted;

  // Slot writes. The data select of a slot depends on the write index alone, and only its clock enable waits for the
  // room check, which keeps the wide mux off the occupancy path.
  logic [DEPTH-1:0] load;
  logic [63:0] incoming [DEPTH];

  always_comb
    for (int s = 0; s < DEPTH; s++) begin
      logic [INDEX_BITS-1:0] offset;
      offset = INDEX_BITS'(s) - write_index;
      load[s] = COUNT_BITS'(offset) < COUNT_BITS'(accepted);
      incoming[s] = '0;
      for (int k = 0; k < RECORDS_PER_BEAT; k++)
        if (offset == INDEX_BITS'(k))
          incoming[s] = record_data[64*k +: 64];
    end

  wire [63:0] slot [DEPTH];

  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic slot_clk;
    logic [63:0] stored;

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(load[s]),
      .test_enable(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk)
      stored <= incoming[s];

    assign slot[s] = stored;
  end

  // Oldest two records, or the last one once the log is frozen
  logic pair;
  logic [1:0] taken;

  assign pair = occupancy >= COUNT_BITS'(2);
  assign word_valid = !discard && (pair || (log_freeze && occupancy != '0));
  assign word_data = {pair ? slot[INDEX_BITS'(read_index + 1'b1)] : 64'b0, slot[read_index]};
  assign taken = (word_valid & word_ready) ? (pair ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      occupancy <= '0;
    end else begin
      write_index <= write_index + INDEX_BITS'(accepted);
      read_index <= discard ? write_index : read_index + INDEX_BITS'(taken);
      occupancy <= discard ? '0 : occupancy + COUNT_BITS'(accepted) - COUNT_BITS'(taken);
    end

endmodule
