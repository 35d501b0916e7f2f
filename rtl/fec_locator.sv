// Single-error locator of the three interleaves and the flit index register.
// We take the logs of S0 and S1 in one cycle and form j = log S1 - log S0 mod 255 and the flit
// byte 3j + k of the error in the next. The result is loaded into the index register at the
// start tag of the flit and holds until the next accepted flit loads it. Masks are decoded from
// it one beat per cycle.
module fec_locator
  import holme_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [INTERLEAVES-1:0][7:0]         syndrome0,
  input  logic [INTERLEAVES-1:0][7:0]         syndrome1,
  input  logic                                load,
  input  logic                                flit_good,

  // Index register
  output logic [INTERLEAVES-1:0][2:0]         error_beat,
  output logic [INTERLEAVES-1:0][2:0]         error_offset,
  output logic [3:0][INTERLEAVES-1:0][7:0]    group_value,
  output logic                                framing,
  output logic [INTERLEAVES-1:0]              corrected,
  output logic [INTERLEAVES-1:0]              uncorrectable
);

  localparam logic [7:0] FIELD_POLY = 8'h1D;

  typedef logic [256*8-1:0] log_table_t;

  function automatic log_table_t build_log_table();
    log_table_t table_value;
    logic [7:0] power;
    table_value = '0;
    power = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      table_value[8*power +: 8] = 8'(exponent);
      power = {power[6:0], 1'b0} ^ (power[7] ? FIELD_POLY : 8'h00);
    end
    return table_value;
  endfunction

  localparam log_table_t LOG_TABLE = build_log_table();

  for (genvar k = 0; k < INTERLEAVES; k++) begin : g_interleave
    // Logs, cycle 10
    logic [7:0] log0;
    logic [7:0] log1;
    logic       zero0;
    logic       zero1;
    logic [7:0] value;

    always_ff @(posedge clk) begin
      log0 <= LOG_TABLE[8*syndrome0[k] +: 8];
      log1 <= LOG_TABLE[8*syndrome1[k] +: 8];
      zero0 <= (syndrome0[k] == 8'h00);
      zero1 <= (syndrome1[k] == 8'h00);
      value <= syndrome0[k];
    end

    // Index, byte and correctability, cycle 11
    // The modulus is 255, so a negative difference wraps to the 8-bit difference less one.
    logic [8:0] difference;
    logic [7:0] difference_less_one;
    logic [7:0] index;
    logic [7:0] error_byte;
    logic       in_range;
    logic       correctable;
    logic       failed;

    assign difference = {1'b0, log1} + {1'b0, ~log0} + 9'd1;
    assign difference_less_one = log1 + ~log0;
    assign index = difference[8] ? difference[7:0] : difference_less_one;
    assign error_byte = index + {index[6:0], 1'b0} + 8'(k);
    assign in_range = (index < 8'((FLIT_BYTES + 2 - k) / 3));
    assign correctable = !zero0 & !zero1 & in_range;
    assign failed = (zero0 ^ zero1) | (!zero0 & !zero1 & !in_range);

    // Index register
    // Each 8-byte group of the beat gets its own copy of the error value, zero unless the error
    // lies in that group, to keep the fanout of the mask decode low.
    for (genvar group = 0; group < 4; group++) begin : g_group
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          group_value[group][k] <= 8'h00;
        end else if (load) begin
          group_value[group][k] <= (flit_good && correctable && (error_byte[4:3] == 2'(group))) ? value : 8'h00;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        error_beat[k] <= error_byte[7:5];
        error_offset[k] <= error_byte[2:0];
        corrected[k] <= correctable & flit_good;
        uncorrectable[k] <= failed & flit_good;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      framing <= !flit_good;
    end
  end

endmodule
