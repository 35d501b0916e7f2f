// Top register file on the core-side register bus. Plain registers answer in the cycle after the
// request. A read of HIST_DATA_LO or HISTO_DATA_LO fetches a 64-bit word from the history or a
// histogram bank and answers when the word arrives, keeping its upper half for the _HI register.
// The file also holds the cycle counter that stamps arriving records and the top's event counters.
module top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Register bus
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [10:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_acknowledge,
  output logic [31:0] reg_read_data,

  // Control and status
  output logic        accept_enable,
  output logic        bist_start,
  input  logic        clearing,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [1:0]  bist_fail_macro,

  // History
  input  logic [7:0]  history_write_pointer,
  input  logic        history_wrapped,
  output logic        history_read_request,
  output logic [7:0]  history_read_address,
  input  logic        history_read_acknowledge,
  input  logic [63:0] history_read_data,

  // Histograms
  output logic        histogram_read_request,
  output logic [8:0]  histogram_read_bin,
  input  logic        histogram_read_acknowledge,
  input  logic [63:0] histogram_read_data,

  // Stamp and events
  output logic [31:0] arrival_stamp,
  input  logic [3:0]  record_received,
  input  logic [3:0]  record_dropped,
  input  logic        entry_written,
  input  logic [1:0]  entry_link,
  input  logic        update_issued
);

  localparam logic [31:0] ID_VALUE = 32'h4C42_0100;
  localparam int COUNTERS = 11;

  // Address decode
  logic read_request;
  logic write_request;

  assign read_request = reg_request & !reg_write;
  assign write_request = reg_request & reg_write;

  // Control registers
  logic clear_counters;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_enable <= 1'b1;
      history_read_address <= 8'd0;
      histogram_read_bin <= 9'd0;
    end else if (write_request) begin
      if (reg_address == 11'h001) begin
        accept_enable <= reg_write_data[0];
      end
      if (reg_address == 11'h005) begin
        history_read_address <= reg_write_data[7:0];
      end
      if (reg_address == 11'h00A) begin
        histogram_read_bin <= reg_write_data[8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_counters <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      clear_counters <= write_request & (reg_address == 11'h003) & reg_write_data[0];
      bist_start <= write_request & (reg_address == 11'h003) & reg_write_data[1] & !accept_enable & !clearing & !bist_busy;
    end
  end

  // Cycle counter. The arrival stamp lags it by one cycle, because a record reaches the queue one
  // cycle after its transfer.
  logic [31:0] cycle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 32'd0;
      arrival_stamp <= 32'd0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      arrival_stamp <= cycle_count;
    end
  end

  // Event pulses
  logic [COUNTERS-1:0][2:0] increment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        increment[k] <= {2'b00, record_received[k]};
        increment[4 + k] <= {2'b00, entry_written & (entry_link == 2'(k))};
      end
      increment[8] <= {2'b00, entry_written};
      increment[9] <= {2'b00, update_issued};
      increment[10] <= 3'(record_dropped[0]) + 3'(record_dropped[1]) + 3'(record_dropped[2]) + 3'(record_dropped[3]);
    end
  end

  // Saturating counters
  logic [COUNTERS-1:0][31:0] counters;
  logic [COUNTERS-1:0]       overflowed;
  logic                      counter_saturated;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clock;
    logic [31:0] count;
    logic [32:0] sum;

    assign sum = {1'b0, count} + 33'(increment[i]);
    assign overflowed[i] = sum[32];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n | clear_counters | (increment[i] != 3'd0)),
      .test_enable (test_mode),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!rst_n || clear_counters) begin
        count <= 32'd0;
      end else if (sum[32]) begin
        count <= 32'hFFFF_FFFF;
      end else begin
        count <= sum[31:0];
      end
    end

    assign counters[i] = count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      counter_saturated <= 1'b0;
    end else if (overflowed != '0) begin
      counter_saturated <= 1'b1;
    end
  end

  // Fetches, answered by the history and histogram units
  logic [31:0] history_high;
  logic [31:0] histogram_high;

  assign history_read_request = read_request & (reg_address == 11'h008);
  assign histogram_read_request = read_request & (reg_address == 11'h00B);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_high <= 32'd0;
      histogram_high <= 32'd0;
    end else begin
      if (history_read_acknowledge) begin
        history_high <= history_read_data[63:32];
      end
      if (histogram_read_acknowledge) begin
        histogram_high <= histogram_read_data[63:32];
      end
    end
  end

  // Read multiplexer
  logic [31:0] register_value;

  always_comb begin
    register_value = 32'd0;
    case (reg_address)
      11'h000: register_value = ID_VALUE;
      11'h001: register_value = {31'd0, accept_enable};
      11'h004: register_value = {22'd0, history_wrapped, counter_saturated, 1'b0, bist_fail_macro, bist_fail, bist_done, bist_busy, clearing, 1'b0};
      11'h005: register_value = {24'd0, history_read_address};
      11'h006: register_value = {23'd0, history_wrapped, history_write_pointer};
      11'h009: register_value = history_high;
      11'h00A: register_value = {23'd0, histogram_read_bin};
      11'h00C: register_value = histogram_high;
      11'h00D: register_value = cycle_count;
      default: begin
        if (reg_address[10:4] == 7'h01 && reg_address[3:0] < 4'(COUNTERS)) begin
          register_value = counters[reg_address[3:0]];
        end
      end
    endcase
  end

  // Reply
  logic plain_reply;

  assign plain_reply = reg_request & !history_read_request & !histogram_read_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_acknowledge <= 1'b0;
      reg_read_data <= 32'd0;
    end else begin
      reg_acknowledge <= plain_reply | history_read_acknowledge | histogram_read_acknowledge;
      if (history_read_acknowledge) begin
        reg_read_data <= history_read_data[31:0];
      end else if (histogram_read_acknowledge) begin
        reg_read_data <= histogram_read_data[31:0];
      end else if (read_request) begin
        reg_read_data <= register_value;
      end
    end
  end

endmodule
