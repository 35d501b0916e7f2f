// Expected flits for the receive compare, and the lock state.
// Tags of accepted beats arrive in cycle 10. We register them, start or step the generator in cycle 11 and register
// its beat at the end of cycle 12. A CRC-passing flit n without framing error locks the prediction, and the next flit
// start gets the flit after the last one already started: n + 2 at line rate, n + 1 when flit n + 1 starts later.
module expected_flits
  import flit_tables_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tag_valid,
  input  logic         tag_start,
  input  logic [2:0]   tag_beat,
  input  logic         flit_done,
  input  logic         flit_crc_ok,
  input  logic         flit_framing,
  input  logic         flit_mismatch,
  input  logic [23:0]  flit_number,
  input  logic [30:0]  flit_seed,
  input  logic         payload_enable,
  input  logic [7:0]   idle_mask,
  input  logic         unlock,
  output logic [255:0] expected_beat,
  output logic         expected_locked,
  output logic         locked,
  output logic         lock_lost
);

  localparam int PENDING_DEPTH = 8;

  logic         tag_valid_q;
  logic         tag_start_q;
  logic         beat_ready;
  logic         flit_locked;
  logic         locked_stage;
  logic         advance;
  logic         started_after;
  logic         lock_now;
  logic         load;
  logic [23:0]  next_number;
  logic [30:0]  next_seed;
  logic [30:0]  seed_once;
  logic [30:0]  seed_twice;
  logic [255:0] beat_data;
  logic [PENDING_DEPTH-1:0] pending_locked;
  logic [PENDING_DEPTH-1:0] pending_shifted;
  logic [3:0]   pending_count;
  logic [3:0]   pending_kept;
  logic         pending_push;
  logic         pending_pop;
  logic         pending_fits;
  logic         done_locked;

  // Tag stage, cycle 11
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= 1'b0;
      tag_start_q <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      tag_valid_q <= tag_valid;
      tag_start_q <= tag_valid && tag_start;
      beat_ready <= tag_valid_q;
    end
  end

  // Lock state sampled at each flit's start tag, carried to cycle 12
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_locked <= 1'b0;
    end else if (tag_valid && tag_start) begin
      flit_locked <= locked;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_stage <= 1'b0;
      expected_locked <= 1'b0;
    end else begin
      locked_stage <= flit_locked;
      expected_locked <= locked_stage;
    end
  end

  // Next predicted flit
  // Only starts sampled while locked advance it, because the load already counts the starts before it. We skip a lock
  // when two flits have started after flit n, which only short framing flits cause, and wait for a later flit.
  assign advance = tag_start_q && flit_locked;
  assign lock_now = !locked && flit_done && flit_crc_ok && !flit_framing && pending_kept + 4'(pending_push) <= 4'd1;
  assign started_after = pending_kept != 4'd0 || pending_push;
  assign load = lock_now && !unlock;

  always_comb begin
    for (int i = 0; i < 31; i++) begin
      seed_once[i] = ^((load ? flit_seed : next_seed) & FLIT_ADVANCE[i*31 +: 31]);
      seed_twice[i] = ^(flit_seed & FLIT_ADVANCE_TWICE[i*31 +: 31]);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      next_number <= flit_number + (started_after ? 24'd2 : 24'd1);
      next_seed <= started_after ? seed_twice : seed_once;
    end else if (advance) begin
      next_number <= next_number + 24'd1;
      next_seed <= seed_once;
    end
  end

  // Generator
  flit_generator u_generator (
    .clk           (clk),
    .payload_enable(payload_enable),
    .idle_mask     (idle_mask),
    .start         (tag_start_q),
    .start_number  (next_number),
    .start_seed    (next_seed),
    .step          (tag_valid_q && !tag_start_q),
    .beat_data     (beat_data),
    .beat          (),
    .number        (),
    .next_state    ()
  );

  // Expected beat, registered at the end of cycle 12
  always_ff @(posedge clk) begin
    if (beat_ready) begin
      expected_beat <= beat_data;
    end
  end

  // Lock samples of flits between their start tag and flit_done, oldest in bit 0
  assign pending_push = tag_valid && tag_start;
  assign pending_pop = flit_done && pending_count != 4'd0;
  assign done_locked = pending_count != 4'd0 && pending_locked[0];
  assign pending_kept = pending_count - {3'd0, pending_pop};
  assign pending_fits = pending_push && pending_kept < 4'(PENDING_DEPTH);

  always_comb begin
    pending_shifted = pending_pop ? pending_locked >> 1 : pending_locked;
    if (pending_fits) begin
      pending_shifted[pending_kept[2:0]] = locked;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= 4'd0;
    end else begin
      pending_count <= pending_kept + {3'd0, pending_fits};
    end
  end

  always_ff @(posedge clk) begin
    pending_locked <= pending_shifted;
  end

  // Lock state
  // Only a flit that was itself compared while locked can drop lock.
  assign lock_lost = locked && done_locked && flit_done && flit_crc_ok && !flit_framing && flit_mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else if (unlock || lock_lost) begin
      locked <= 1'b0;
    end else if (lock_now) begin
      locked <= 1'b1;
    end
  end

endmodule
