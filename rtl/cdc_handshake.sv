// Register access crossing from ring_clk to clk, built as a toggle handshake. The ring side requests
// only while ring_ready is high, flips a request toggle and holds address, write flag and write data
// steady until ring_ready returns. The core side takes them once the synchronised toggle differs from
// the last one it served, runs one register bus access and copies the served value into its
// acknowledge toggle. Read data waits in a core register that the ring side takes only with ring_done.
module cdc_handshake (
  // Ring side
  input logic ring_clk,
  input logic ring_rst_n,
  input logic ring_request,
  input logic ring_write,
  input logic [10:0] ring_address,
  input logic [31:0] ring_write_data,
  output logic ring_ready,
  output logic ring_done,
  output logic [31:0] ring_read_data,

  // Core side
  input logic clk,
  input logic rst_n,
  output logic reg_request,
  output logic reg_write,
  output logic [10:0] reg_address,
  output logic [31:0] reg_write_data,
  input logic reg_acknowledge,
  input logic [31:0] reg_read_data
);

  logic request_toggle;
  logic pending;
  logic acknowledge_synced;
  logic core_reset_synced;
  logic served;

  logic request_synced;
  logic request_seen;
  logic busy;
  logic acknowledge_toggle;
  logic [31:0] read_data_held;
  logic start;

  // Ring side
  sync_bit u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge_toggle),
    .q(acknowledge_synced)
  );

  sync_bit u_core_reset_sync (
    .clk(ring_clk),
    .d(rst_n),
    .q(core_reset_synced)
  );

  assign served = acknowledge_synced == request_toggle;
  assign ring_ready = !pending && served;
  assign ring_done = pending && served;
  assign ring_read_data = read_data_held;

  // A ring reset alone keeps the toggle, so an access still running in the core finishes once and
  // ring_ready waits for it. The toggle returns to 0 only while the core is in reset as well. If the
  // core leaves reset before it sees that change, it makes one read of address 0 (ID), to which the
  // ring node has reset its access fields. In a four-state simulation both resets must overlap for
  // three ring_clk cycles at power-up, or the toggle stays unknown.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n && !core_reset_synced) begin
      request_toggle <= 1'b0;
    end else if (ring_rst_n && ring_request) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
    end else if (ring_request) begin
      pending <= 1'b1;
    end else if (served) begin
      pending <= 1'b0;
    end
  end

  // Core side
  sync_bit u_request_sync (
    .clk(clk),
    .d(request_toggle),
    .q(request_synced)
  );

  assign start = rst_n && !busy && request_synced != request_seen;

  // In reset the core side follows the request toggle, so that every access completes without effect
  // and none is served twice after the reset ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= request_synced;
      acknowledge_toggle <= request_synced;
      busy <= 1'b0;
      reg_request <= 1'b0;
    end else begin
      reg_request <= start;
      if (start) begin
        request_seen <= request_synced;
        busy <= 1'b1;
      end else if (busy && reg_acknowledge) begin
        acknowledge_toggle <= request_seen;
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      reg_write <= ring_write;
      reg_address <= ring_address;
      reg_write_data <= ring_write_data;
    end
  end

  // Read data changes only together with the acknowledge toggle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (acknowledge_toggle != request_synced) begin
        read_data_held <= 32'd0;
      end
    end else if (busy && reg_acknowledge) begin
      read_data_held <= reg_read_data;
    end
  end

endmodule
