// Flit records and the log port
//
// The per-beat byte counts by class are summed per flit, and the totals of each complete flit wait in a small queue,
// as do the per-flit results from the receive path. A record is built when both parts of the oldest flit are there (a
// framing error has no byte counts). Records pass through a short queue to the log_ output register, whose enable is
// log_ready, and a record that finds the queue full is dropped and counted.
module flit_recorder
  import holme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic result_valid,
  input  logic result_start,
  input  logic [2:0] result_beat,
  input  logic result_framing,
  input  logic [17:0] class_count,

  input  logic flit_done,
  input  logic flit_crc_ok,
  input  logic flit_framing,
  input  logic [2:0] flit_corrected,
  input  logic [2:0] flit_uncorrectable,
  input  logic flit_locked,
  input  logic [15:0] flit_number,
  input  logic flit_payload,
  input  logic lock_lost,

  output logic log_valid,
  output logic [63:0] log_data,
  input  logic log_ready,
  output logic log_port_drop
);

  localparam int LOG_DEPTH = 4;

  // Beat tags, aligned with the beat counts
  logic [2:0] first_delay;
  logic [2:0] last_delay;
  logic first;
  logic last;

  always_ff @(posedge clk)
    if (!rst_n) begin
      first_delay <= '0;
      last_delay <= '0;
    end else begin
      first_delay <= {first_delay[1:0], result_valid & result_start};
      last_delay <= {last_delay[1:0], result_valid & (result_beat == 3'd7) & !result_framing};
    end

  assign first = first_delay[2];
  assign last = last_delay[2];

  // Beat counts: errored, corrected, miscorrected, uncorrected
  logic [23:0] beat_count;

  always_ff @(posedge clk)
    if (!rst_n)
      beat_count <= '0;
    else
      beat_count <= {class_count, class_count[5:0] + class_count[11:6] + class_count[17:12]};

  // Flit totals
  logic [35:0] flit_total;
  logic [35:0] running;

  always_comb
    for (int f = 0; f < 4; f++)
      flit_total[9*f +: 9] = (first ? 9'd0 : running[9*f +: 9]) + 9'(beat_count[6*f +: 6]);

  always_ff @(posedge clk)
    if (!rst_n)
      running <= '0;
    else
      running <= flit_total;

  // Totals of complete flits
  logic [35:0] totals [2];
  logic totals_write;
  logic totals_read;
  logic [1:0] totals_count;
  logic take;
  logic done_framing;

  always_ff @(posedge clk)
    if (!rst_n) begin
      totals_write <= 1'b0;
      totals_read <= 1'b0;
      totals_count <= '0;
    end else begin
      if (last)
        totals_write <= !totals_write;
      if (take & !done_framing)
        totals_read <= !totals_read;
      totals_count <= totals_count + 2'(last) - 2'(take & !done_framing);
    end

  always_ff @(posedge clk)
    if (last)
      totals[totals_write] <= flit_total;

  // Per-flit results
  typedef struct packed {
    logic [15:0] number;
    logic [2:0] uncorrectable;
    logic [2:0] corrected;
    logic crc_ok;
    logic framing;
    logic locked;
    logic payload;
    logic lock_lost;
  } result_t;

  logic [1:0] done_valid;
  result_t done [2];
  logic done_write;
  logic done_read;
  result_t oldest;

  assign oldest = done[done_read];
  assign done_framing = oldest.framing;
  assign take = done_valid[done_read] & (done_framing | (totals_count != '0));

  always_ff @(posedge clk)
    if (!rst_n) begin
      done_valid <= '0;
      done_write <= 1'b0;
      done_read <= 1'b0;
    end else begin
      if (take) begin
        done_valid[done_read] <= 1'b0;
        done_read <= !done_read;
      end
      if (flit_done) begin
        done_valid[done_write] <= 1'b1;
        done_write <= !done_write;
      end
    end

  always_ff @(posedge clk)
    if (flit_done)
      done[done_write] <= {flit_number, flit_uncorrectable, flit_corrected, flit_crc_ok, flit_framing, flit_locked,
                           flit_payload, lock_lost};

  // Record
  logic [35:0] counts;
  logic [63:0] record;

  assign counts = done_framing ? '0 : totals[totals_read];
  assign record = {oldest.number, counts[8:0], counts[17:9], counts[26:18], counts[35:27], oldest.uncorrectable,
                   oldest.corrected, oldest.crc_ok, oldest.framing, oldest.locked, oldest.payload, oldest.lock_lost,
                   1'b0};

  // Log queue
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] queued;
  logic push;
  logic pop;

  assign push = take & (queued != 3'(LOG_DEPTH));
  assign pop = log_ready & (queued != '0);

  always_ff @(posedge clk)
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      queued <= '0;
      log_port_drop <= 1'b0;
    end else begin
      head <= head + 2'(pop);
      tail <= tail + 2'(push);
      queued <= queued + 3'(push) - 3'(pop);
      log_port_drop <= take & !push;
    end

  wire [63:0] entry [LOG_DEPTH];

  for (genvar e = 0; e < LOG_DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [63:0] stored;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && tail == 2'(e)),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= record;

    assign entry[e] = stored;
  end

  // Output register, enabled by log_ready
  always_ff @(posedge clk)
    if (!rst_n) begin
      log_valid <= 1'b0;
      log_data <= '0;
    end else if (log_ready) begin
      log_valid <= queued != '0;
      log_data <= entry[head];
    end

endmodule
