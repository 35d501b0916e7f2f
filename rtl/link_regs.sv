// Partition register file on the core register bus. Local registers answer in the next cycle, counter
// addresses and error log words are fetched through read ports and answered when those acknowledge.
module link_regs (
  input logic clk,
  input logic rst_n,

  // Register bus
  input logic reg_request,
  input logic reg_write,
  input logic [10:0] reg_address,
  input logic [31:0] reg_write_data,
  output logic reg_acknowledge,
  output logic [31:0] reg_read_data,

  // Control
  output logic check_enable,
  output logic tx_enable,
  output logic payload_enable,
  output logic [7:0] idle_mask,
  output logic log_freeze,
  output logic [30:0] seed,
  output logic clear_counters,
  output logic bist_start,
  output logic drop_lock,

  // Status
  input logic locked,
  input logic clearing,
  input logic bist_busy,
  input logic bist_done,
  input logic bist_fail,
  input logic [2:0] bist_fail_macro,
  input logic counter_saturated,

  // Error log
  input logic [7:0] log_write_pointer,
  input logic log_wrapped,
  output logic log_read_request,
  output logic [7:0] log_read_address,
  input logic log_read_acknowledge,
  input logic [127:0] log_read_data,

  // Counters
  output logic counter_read_request,
  output logic [5:0] counter_read_address,
  input logic counter_read_acknowledge,
  input logic [31:0] counter_read_data
);

  localparam logic [31:0] ID = 32'h4C43_0100;

  localparam logic [10:0] ADDRESS_ID = 11'h000;
  localparam logic [10:0] ADDRESS_CTRL = 11'h001;
  localparam logic [10:0] ADDRESS_SEED = 11'h002;
  localparam logic [10:0] ADDRESS_CMD = 11'h003;
  localparam logic [10:0] ADDRESS_STATUS = 11'h004;
  localparam logic [10:0] ADDRESS_LOG_ADDR = 11'h005;
  localparam logic [10:0] ADDRESS_LOG_WPTR = 11'h006;

  logic counter_pending;
  logic log_pending;
  logic [1:0] log_word;

  logic counter_access;
  logic log_access;
  logic log_fetch;
  logic forwarded;
  logic local_write;
  logic [31:0] local_read_data;
  logic [31:0] log_slice;

  // Decode
  assign counter_access = reg_address[10:6] == 5'd0 && reg_address[5:4] != 2'd0;
  assign log_access = reg_address[10:2] == 9'd2;
  assign log_fetch = reg_request && !reg_write && log_access && log_freeze;
  assign forwarded = reg_request && !reg_write && (counter_access || log_fetch);
  assign local_write = reg_request && reg_write;

  always_comb begin
    case (reg_address)
      ADDRESS_ID: local_read_data = ID;
      ADDRESS_CTRL: local_read_data = {15'd0, log_freeze, idle_mask, 5'd0, payload_enable, tx_enable, check_enable};
      ADDRESS_SEED: local_read_data = {1'b0, seed};
      ADDRESS_STATUS: local_read_data = {22'd0, log_wrapped, counter_saturated, bist_fail_macro, bist_fail, bist_done, bist_busy, clearing, locked};
      ADDRESS_LOG_ADDR: local_read_data = {24'd0, log_read_address};
      ADDRESS_LOG_WPTR: local_read_data = {23'd0, log_wrapped, log_write_pointer};
      default: local_read_data = 32'd0;
    endcase
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_enable <= 1'b1;
      tx_enable <= 1'b1;
      payload_enable <= 1'b1;
      idle_mask <= 8'd0;
      log_freeze <= 1'b0;
    end else if (local_write && reg_address == ADDRESS_CTRL) begin
      check_enable <= reg_write_data[0];
      tx_enable <= reg_write_data[1];
      payload_enable <= reg_write_data[2];
      idle_mask <= reg_write_data[15:8];
      log_freeze <= reg_write_data[16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed <= 31'd1;
    end else if (local_write && reg_address == ADDRESS_SEED) begin
      seed <= reg_write_data[30:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_read_address <= 8'd0;
    end else if (local_write && reg_address == ADDRESS_LOG_ADDR) begin
      log_read_address <= reg_write_data[7:0];
    end
  end

  // Commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_counters <= 1'b0;
      bist_start <= 1'b0;
      drop_lock <= 1'b0;
    end else begin
      clear_counters <= local_write && reg_address == ADDRESS_CMD && reg_write_data[0];
      bist_start <= local_write && reg_address == ADDRESS_CMD && reg_write_data[1] && !check_enable && !clearing && !bist_busy;
      drop_lock <= local_write && reg_address == ADDRESS_CMD && reg_write_data[2];
    end
  end

  // Read ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_read_request <= 1'b0;
      counter_pending <= 1'b0;
      log_read_request <= 1'b0;
      log_pending <= 1'b0;
    end else begin
      counter_read_request <= reg_request && !reg_write && counter_access;
      log_read_request <= log_fetch;
      if (reg_request && !reg_write && counter_access) begin
        counter_pending <= 1'b1;
      end else if (counter_read_acknowledge) begin
        counter_pending <= 1'b0;
      end
      if (log_fetch) begin
        log_pending <= 1'b1;
      end else if (log_read_acknowledge) begin
        log_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_request) begin
      counter_read_address <= reg_address[5:0];
      log_word <= reg_address[1:0];
    end
  end

  assign log_slice = log_read_data[32*log_word +: 32];

  // Reply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_acknowledge <= 1'b0;
    end else begin
      reg_acknowledge <= (reg_request && !forwarded) || (counter_pending && counter_read_acknowledge) || (log_pending && log_read_acknowledge);
    end
  end

  always_ff @(posedge clk) begin
    if (counter_pending && counter_read_acknowledge) begin
      reg_read_data <= counter_read_data;
    end else if (log_pending && log_read_acknowledge) begin
      reg_read_data <= log_slice;
    end else if (reg_request) begin
      reg_read_data <= (reg_write || counter_access || log_access) ? 32'd0 : local_read_data;
    end
  end

endmodule
