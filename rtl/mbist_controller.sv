// Memory BIST and clear for the SRAMs of one level. After reset we write zeros to every address of the
// deepest macro (shallower ones alias and are written several times), and a start pulse runs March C-
// over all macros at once, each macro taking part only at addresses inside its depth. While bist_enable
// is high every cycle accesses every macro, as a read unless its bist_write bit is set. We keep the
// first macro whose read differs, and the march ends with w0 and r0 elements, leaving every word zero.
module mbist_controller #(
  parameter int MACROS = 3,
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 256,
  // Address and data widths of each macro, macro 0 in the lowest field
  parameter logic [MACROS*8-1:0] MACRO_ADDRESS_BITS = {8'd8, 8'd6, 8'd6},
  parameter logic [MACROS*16-1:0] MACRO_DATA_BITS = {16'd128, 16'd256, 16'd256},
  localparam int MACRO_INDEX_BITS = (MACROS > 1) ? $clog2(MACROS) : 1
) (
  input logic clk,
  input logic rst_n,
  input logic test_enable,

  // Control and status
  input logic start,
  output logic clearing,
  output logic busy,
  output logic done,
  output logic fail,
  output logic [MACRO_INDEX_BITS-1:0] fail_macro,

  // Macro access
  output logic bist_enable,
  output logic [MACROS-1:0] bist_write,
  output logic [ADDRESS_BITS-1:0] bist_address,
  output logic [DATA_BITS-1:0] bist_write_data,
  input logic [MACROS*DATA_BITS-1:0] bist_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic gated_clk;

  state_t state;
  logic clear_mode;
  logic [2:0] element;
  logic [ADDRESS_BITS-1:0] address;
  logic phase;
  logic [1:0] drain_count;

  logic write_value;
  logic [MACROS-1:0] check_issued;
  logic expected_issued;
  logic [MACROS-1:0] check_returned;
  logic expected_returned;
  logic [MACROS-1:0] mismatch;

  logic sequencing;
  logic element_down;
  logic element_pair;
  logic address_last;
  logic element_last;
  logic operation_write;
  logic [MACROS-1:0] in_range;
  logic [MACROS-1:0] mismatch_now;
  logic [MACRO_INDEX_BITS-1:0] first_mismatch;

  // The clock runs only during an operation. Reset opens the gate as well, because the registers
  // reset synchronously.
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(!rst_n || start || state != IDLE),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // March C- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign sequencing = state == CLEAR || state == MARCH;
  assign element_down = element == 3'd3 || element == 3'd4;
  assign element_pair = element != 3'd0 && element != LAST_ELEMENT;
  assign address_last = element_down ? address == '0 : address == '1;
  assign element_last = clear_mode || element == LAST_ELEMENT;
  assign operation_write = element == 3'd0 || phase;

  for (genvar m = 0; m < MACROS; m++) begin : g_range
    localparam int DEPTH_BITS = int'(MACRO_ADDRESS_BITS[8*m +: 8]);
    assign in_range[m] = (32'(address) >> DEPTH_BITS) == 32'd0;
  end

  // Sequencer
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      clear_mode <= 1'b1;
      element <= 3'd0;
      address <= '0;
      phase <= 1'b0;
      drain_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= MARCH;
            clear_mode <= 1'b0;
          end
        end
        CLEAR, MARCH: begin
          if (element_pair && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!address_last) begin
              address <= element_down ? address - 1'b1 : address + 1'b1;
            end else if (element_last) begin
              state <= DRAIN;
              element <= 3'd0;
              address <= '0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            state <= IDLE;
            drain_count <= 2'd0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Macro pins, registered
  assign write_value = element == 3'd1 || element == 3'd3;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_write <= '0;
      bist_address <= '0;
      bist_write_data <= '0;
      check_issued <= '0;
      expected_issued <= 1'b0;
    end else begin
      bist_enable <= sequencing;
      bist_address <= address;
      bist_write_data <= {DATA_BITS{write_value}};
      expected_issued <= element == 3'd2 || element == 3'd4;
      for (int m = 0; m < MACROS; m++) begin
        bist_write[m] <= sequencing && operation_write && (element == 3'd0 || in_range[m]);
        check_issued[m] <= sequencing && !operation_write && in_range[m];
      end
    end
  end

  // Compare, one cycle after the macro takes the read
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      check_returned <= '0;
      expected_returned <= 1'b0;
    end else begin
      check_returned <= check_issued;
      expected_returned <= expected_issued;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_compare
    localparam int WIDTH = int'(MACRO_DATA_BITS[16*m +: 16]);
    logic [WIDTH-1:0] word;
    assign word = bist_read_data[m*DATA_BITS +: WIDTH];
    assign mismatch_now[m] = check_returned[m] && (word != {WIDTH{expected_returned}});
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      mismatch <= mismatch_now;
    end
  end

  always_comb begin
    first_mismatch = '0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (mismatch[m]) begin
        first_mismatch = MACRO_INDEX_BITS'(m);
      end
    end
  end

  // Status
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_macro <= '0;
    end else if (state == IDLE && start) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_macro <= '0;
    end else begin
      if (state == DRAIN && drain_count == 2'd2 && !clear_mode) begin
        done <= 1'b1;
      end
      if (mismatch != '0 && !fail) begin
        fail <= 1'b1;
        fail_macro <= first_mismatch;
      end
    end
  end

  assign clearing = state != IDLE && clear_mode;
  assign busy = state != IDLE && !clear_mode;

endmodule
