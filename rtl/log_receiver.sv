// Receives one link's flit records at the top. Both ends of the record port are registered, so a
// record reaches the queue one cycle after its transfer and a change of ready takes effect one cycle
// late. Ready is therefore shown only while two queue entries are free. Records that need neither a
// history entry nor a histogram update are counted and not queued.
module log_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        hold,
  input  logic        accept_enable,
  input  logic [31:0] arrival_stamp,
  input  logic [63:0] log_data,
  input  logic        log_valid,
  output logic        log_ready,
  output logic        record_valid,
  output logic [63:0] record_data,
  input  logic        record_pop,
  output logic        record_received,
  output logic        record_dropped
);

  localparam int DEPTH = 4;

  // Input register
  logic        input_valid;
  logic [13:0] input_number;
  logic [8:0]  input_errored;
  logic [2:0]  input_uncorrectable;
  logic        input_crc_ok;
  logic        input_framing;
  logic        input_locked;
  logic        input_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= log_valid & log_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_number <= log_data[61:48];
    input_errored <= log_data[47:39];
    input_uncorrectable <= log_data[11:9];
    input_crc_ok <= log_data[5];
    input_framing <= log_data[4];
    input_locked <= log_data[3];
    input_payload <= log_data[2];
  end

  // Record classification
  logic history_entry;
  logic histogram_update;
  logic keep;

  assign history_entry = (input_locked & (input_errored != 9'd0)) | !input_crc_ok | input_framing | (input_uncorrectable != 3'd0);
  assign histogram_update = input_locked & !input_framing;
  assign keep = history_entry | histogram_update;

  // Queue control
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic       full;
  logic       push;
  logic       pop;
  logic [2:0] count_pushed;

  assign full = count[2];
  assign push = input_valid & keep & !full;
  assign pop = record_pop;
  assign count_pushed = count + {2'b00, push};

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count_pushed - {2'b00, pop};
    end
  end

  // The pop is left out of the ready term to keep the merge grant off this path. Ready then
  // falls one cycle early at worst.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_ready <= 1'b0;
    end else begin
      log_ready <= accept_enable & !hold & (count_pushed <= 3'(DEPTH - 2));
    end
  end

  // Queue entries
  logic [63:0] entry_input;
  logic [63:0] entries [DEPTH];

  assign entry_input = {arrival_stamp, history_entry, histogram_update, input_number, input_errored, input_crc_ok, input_framing, input_locked, input_uncorrectable, input_payload};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic [63:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= entry_input;
    end

    assign entries[i] = entry;
  end

  // Head and events
  assign record_valid = count != 3'd0;
  assign record_data = entries[read_pointer];
  assign record_received = input_valid;
  assign record_dropped = input_valid & keep & full;

endmodule
