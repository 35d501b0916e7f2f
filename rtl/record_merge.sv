// Round-robin merge of the four receivers into one record per cycle. A receiver takes part only
// when its head record can go on in the next cycle: the history port must be free for an errored
// flit and the histogram bank of its link must be free for an update. A blocked link therefore
// waits in its own queue and never stalls the others.
module record_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic [3:0]       record_valid,
  input  logic [3:0][63:0] record_data,
  output logic [3:0]       record_pop,
  input  logic             history_ready,
  input  logic [1:0]       bank_ready,
  output logic             merged_valid,
  output logic [1:0]       merged_link,
  output logic [63:0]      merged_record
);

  // Eligible heads
  logic [3:0] eligible;

  for (genvar k = 0; k < 4; k++) begin : g_eligible
    logic needs_history;
    logic needs_update;

    assign needs_history = record_data[k][31];
    assign needs_update = record_data[k][30];
    assign eligible[k] = record_valid[k] & (!needs_history | history_ready) & (!needs_update | bank_ready[k / 2]);
  end

  // Round-robin grant, starting after the last link served
  logic [1:0] last_link;
  logic [3:0] grant;
  logic [1:0] grant_link;
  logic       granted;

  always_comb begin
    grant = 4'b0000;
    grant_link = last_link;
    for (int offset = 4; offset >= 1; offset--) begin
      if (eligible[2'(last_link + 2'(offset))]) begin
        grant = 4'b0000;
        grant[2'(last_link + 2'(offset))] = 1'b1;
        grant_link = 2'(last_link + 2'(offset));
      end
    end
  end

  assign granted = eligible != 4'b0000;
  assign record_pop = grant;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      last_link <= 2'd3;
    end else if (granted) begin
      last_link <= grant_link;
    end
  end

  // Merged record register
  logic [63:0] selected;

  always_comb begin
    selected = 64'd0;
    for (int k = 0; k < 4; k++) begin
      selected = selected | ({64{grant[k]}} & record_data[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    merged_link <= grant_link;
    merged_record <= selected;
  end

endmodule
