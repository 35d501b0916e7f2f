// Control ring node. Frames of three words pass through with one register stage, and a read or write
// frame with hop 0 is taken: we collect its data words, run the access through the crossing, and send
// the frame on as a done frame carrying the read or written data. Words that arrive while a frame is
// held, or while the crossing still finishes an access from before a ring reset, are dropped, and so
// is the rest of any frame whose first word was dropped.
module ring_node
  import holme_pkg::*;
(
  input logic ring_clk,
  input logic ring_rst_n,

  // Ring words
  input logic [15:0] in_data,
  input logic in_valid,
  output logic [15:0] out_data,
  output logic out_valid,

  // Access to the crossing
  output logic access_request,
  output logic access_write,
  output logic [10:0] access_address,
  output logic [31:0] access_write_data,
  input logic access_ready,
  input logic access_done,
  input logic [31:0] access_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    ACCESS,
    SEND
  } state_t;

  state_t state;
  logic [1:0] position;
  logic passing;
  logic [1:0] send_count;
  logic [31:0] data;

  logic [1:0] in_op;
  logic [2:0] in_hop;
  logic first_word;
  logic free;
  logic access_op;
  logic taken;
  logic pass_first;
  logic pass_rest;
  logic sending;
  logic aligned;

  // Frame alignment
  // A ring reset can end in the middle of a frame, so we ignore words until the first gap and never take
  // or pass the tail of a cut frame.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      aligned <= 1'b0;
    end else if (!in_valid) begin
      aligned <= 1'b1;
    end
  end

  // First word decode
  assign in_op = in_data[15:14];
  assign in_hop = in_data[13:11];
  assign first_word = in_valid && aligned && position == 2'd0;
  assign free = state == IDLE && access_ready;
  assign access_op = in_op == RING_OP_READ || in_op == RING_OP_WRITE;
  assign taken = first_word && free && access_op && in_hop == 3'd0;
  assign pass_first = first_word && free && !taken;
  assign pass_rest = in_valid && position != 2'd0 && passing;
  assign sending = state == SEND;

  // Word position in the incoming frame; a gap ends a frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !in_valid || !aligned || position == 2'd2) begin
      position <= 2'd0;
    end else begin
      position <= position + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      passing <= 1'b0;
    end else if (first_word) begin
      passing <= pass_first;
    end
  end

  // Frame handling
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (taken) begin
            state <= RECEIVE;
          end
        end
        RECEIVE: begin
          if (!in_valid) begin
            state <= IDLE;
          end else if (position == 2'd2) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (access_done) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (send_count == 2'd2) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The access fields must stay steady until the core has taken them, so a ring reset clears them only
  // once the crossing is ready. They clear to a read of address 0 (ID) because the crossing may make
  // one such access when both resets overlap.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n && access_ready) begin
      access_address <= 11'd0;
      access_write <= 1'b0;
    end else if (taken) begin
      access_address <= in_data[10:0];
      access_write <= in_op == RING_OP_WRITE;
    end
  end

  // Data words in, read data back
  always_ff @(posedge ring_clk) begin
    if (state == RECEIVE && in_valid && position == 2'd1) begin
      data[31:16] <= in_data;
    end else if (state == RECEIVE && in_valid && position == 2'd2) begin
      data[15:0] <= in_data;
    end else if (state == ACCESS && access_done && !access_write) begin
      data <= access_read_data;
    end
  end

  assign access_request = state == RECEIVE && in_valid && position == 2'd2;
  assign access_write_data = data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !sending) begin
      send_count <= 2'd0;
    end else begin
      send_count <= send_count + 2'd1;
    end
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pass_first || pass_rest || sending;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_data <= 16'd0;
    end else if (sending) begin
      case (send_count)
        2'd0: out_data <= {RING_OP_DONE, 3'd0, access_address};
        2'd1: out_data <= data[31:16];
        default: out_data <= data[15:0];
      endcase
    end else if (pass_first && access_op) begin
      out_data <= {in_op, in_hop - 3'd1, in_data[10:0]};
    end else if (pass_first || pass_rest) begin
      out_data <= in_data;
    end
  end

endmodule
