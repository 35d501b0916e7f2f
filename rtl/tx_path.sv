// Transmit path: flit generator, skid buffer and the tx_ output register.
// The generator issues one beat a cycle unless the buffer's registered almost-full flag holds it, and the beat is
// written into the buffer in the next cycle. tx_ready only loads the output register and reads the buffer. A beat
// written into an empty buffer is read in the same cycle, so two entries keep the line rate through a stall.
module tx_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_enable,
  input  logic         payload_enable,
  input  logic [7:0]   idle_mask,
  input  logic [30:0]  seed,
  input  logic         tx_ready,
  output logic [255:0] tx_data,
  output logic         tx_valid,
  output logic         tx_start,
  output logic         flit_sent
);

  localparam int BUFFER_DEPTH = 2;

  logic         in_flit;
  logic         restart;
  logic         hold;
  logic         issue;
  logic         issue_start;
  logic         issue_step;
  logic [23:0]  start_number;
  logic [30:0]  start_seed;
  logic [255:0] beat_data;
  logic [2:0]   beat;
  logic [23:0]  number;
  logic [30:0]  next_state;
  logic         write;
  logic [256:0] entries [BUFFER_DEPTH];
  logic         write_pointer;
  logic         read_pointer;
  logic [256:0] head;
  logic         available;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         load_output;
  logic         read;

  // Beat issue
  assign issue = !hold && (in_flit || tx_enable);
  assign issue_start = issue && !in_flit;
  assign issue_step = issue && in_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flit <= 1'b0;
    end else if (issue_start) begin
      in_flit <= 1'b1;
    end else if (issue_step && beat == 3'd6) begin
      in_flit <= 1'b0;
    end
  end

  // Flit numbers restart at 0 from SEED after reset and after tx_enable was low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b1;
    end else if (issue_start) begin
      restart <= 1'b0;
    end else if (!tx_enable) begin
      restart <= 1'b1;
    end
  end

  assign start_number = restart ? 24'd0 : number + 24'd1;
  assign start_seed = restart ? {seed[30:1], seed[0] || seed == 31'd0} : next_state;

  flit_generator u_generator (
    .clk           (clk),
    .payload_enable(payload_enable),
    .idle_mask     (idle_mask),
    .start         (issue_start),
    .start_number  (start_number),
    .start_seed    (start_seed),
    .step          (issue_step),
    .beat_data     (beat_data),
    .beat          (beat),
    .number        (number),
    .next_state    (next_state)
  );

  // Skid buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entries[write_pointer] <= {beat == 3'd0, beat_data};
    end
  end

  assign head = count == 2'd0 ? {beat == 3'd0, beat_data} : entries[read_pointer];
  assign available = count != 2'd0 || write;
  assign load_output = tx_ready || !tx_valid;
  assign read = load_output && available;
  assign count_next = count + {1'b0, write} - {1'b0, read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      hold <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ write;
      read_pointer <= read_pointer ^ read;
      count <= count_next;
      // The flag acts a cycle late, so it keeps room for this cycle's beat and the next one
      hold <= 3'(count_next) + 3'(issue) >= 3'(BUFFER_DEPTH);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_start <= 1'b0;
    end else if (load_output) begin
      tx_valid <= available;
      tx_start <= available && head[256];
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      tx_data <= head[255:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_sent <= 1'b0;
    end else begin
      flit_sent <= tx_valid && tx_ready && tx_start;
    end
  end

endmodule
