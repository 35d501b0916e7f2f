// Self-checking testbench of holme_lbc
`timescale 1ns/1ps

module holme_lbc_tb;

  localparam int LINKS = 4;
  localparam int LATENCY = 14;
  localparam int TOP_HOP = 4;
  localparam int LOG_SLOTS = 64;
  localparam int FIFO_SLOTS = 64;
  localparam int MAX_FLITS = 8192;
  localparam int MANY = -1;
  localparam int RING_TIMEOUT = 300;

  localparam logic [31:0] PARTITION_ID = 32'h4C43_0100;
  localparam logic [31:0] TOP_ID = 32'h4C42_0100;

  // Registers of both levels
  localparam logic [10:0] ID = 11'h000;
  localparam logic [10:0] CTRL = 11'h001;
  localparam logic [10:0] CMD = 11'h003;
  localparam logic [10:0] STATUS = 11'h004;
  localparam logic [10:0] LOG_ADDR = 11'h005;
  localparam logic [10:0] FLITS_CHECKED = 11'h010;
  localparam logic [10:0] FLITS_UNLOCKED = 11'h011;
  localparam logic [10:0] FLITS_IGNORED = 11'h012;
  localparam logic [10:0] FRAMING_ERRORS = 11'h013;
  localparam logic [10:0] CRC_ERRORS = 11'h014;
  localparam logic [10:0] UNCORRECTABLE_FLITS = 11'h015;
  localparam logic [10:0] LOCK_LOSSES = 11'h016;
  localparam logic [10:0] LOG_PORT_DROPS = 11'h019;
  localparam logic [10:0] STRAY_BEATS = 11'h01A;
  localparam logic [10:0] TX_FLITS = 11'h01B;
  localparam logic [10:0] HIST_ADDR = 11'h005;
  localparam logic [10:0] HIST_WPTR = 11'h006;
  localparam logic [10:0] HIST_DATA_LO = 11'h008;
  localparam logic [10:0] HIST_DATA_HI = 11'h009;
  localparam logic [10:0] HISTO_ADDR = 11'h00A;
  localparam logic [10:0] HISTO_DATA_LO = 11'h00B;
  localparam logic [10:0] HISTO_DATA_HI = 11'h00C;
  localparam logic [10:0] STAMP = 11'h00D;
  localparam logic [10:0] RECORDS_RECEIVED = 11'h010;
  localparam logic [10:0] ERRORED_FLITS = 11'h014;
  localparam logic [10:0] HISTORY_WRITES = 11'h018;
  localparam logic [10:0] HISTOGRAM_UPDATES = 11'h019;
  localparam logic [10:0] RECEIVER_DROPS = 11'h01A;

  localparam logic [1:0] OP_DONE = 2'b00;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;

  localparam int EITHER = 0;
  localparam int MUST = 1;
  localparam int NEVER = 2;

  // Clocks
  real clk_period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Device under test
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [38:0] scan_in = '0;
  logic [38:0] scan_out;
  logic [1023:0] rx_data = '0;
  logic [3:0] rx_valid = '0;
  logic [3:0] rx_start = '0;
  logic [1023:0] tx_data;
  logic [3:0] tx_valid;
  logic [3:0] tx_start;
  logic [3:0] tx_ready = 4'hF;
  logic [1023:0] cor_data;
  logic [127:0] cor_flags;
  logic [3:0] cor_valid;
  logic [3:0] cor_start;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;

  holme_lbc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_start(rx_start),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_start(tx_start),
    .tx_ready(tx_ready),
    .cor_data(cor_data),
    .cor_flags(cor_flags),
    .cor_valid(cor_valid),
    .cor_start(cor_start),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  // Cycle count and reset window
  int cycle = 0;
  int reset_assert = 4;
  int reset_release = 32'h3FFF_FFFF;
  bit core_in_reset = 1'b1;
  bit ring_checks_on = 1'b0;

  // Results
  string test_name = "workload";
  int errors = 0;
  int beats_checked = 0;
  int ring_accesses = 0;
  int history_entries_checked = 0;
  int histogram_bins_checked = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Pseudo-random numbers (xorshift, own state so runs repeat exactly)
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Follower settings
  int delay [LINKS];
  int error_count [LINKS];
  int drop_at [LINKS];
  int gap_at [LINKS];
  int truncate_at [LINKS];
  int stray_after [LINKS];
  bit follower_stop [LINKS];
  int accept_rule [LINKS];

  // Follower state
  typedef struct packed {
    logic valid;
    logic start;
    logic stray;
    logic [255:0] raw;
    logic [255:0] corrected;
    logic [31:0] flags;
    int flit;
    int ready;
  } slot_t;

  slot_t fifo [LINKS][FIFO_SLOTS];
  int fifo_head [LINKS];
  int fifo_count [LINKS];
  int tx_flits [LINKS];
  int tx_sent [LINKS];
  int tx_beat [LINKS];
  int tx_number [LINKS];
  bit [30:0] tx_seed [LINKS];
  flit_lib_pkg::flit_t tx_flit [LINKS];
  bit tx_flit_checked [LINKS];
  int tx_flits_checked = 0;
  int current_flit [LINKS];
  bit dropping [LINKS];
  int error_position [LINKS][3];
  logic [7:0] error_value [LINKS][3];
  bit error_on [LINKS][3];

  // Received beats by cycle
  slot_t rx_log [LINKS][LOG_SLOTS];
  int rx_log_cycle [LINKS][LOG_SLOTS];

  // Flits sent to each receiver
  int flit_count [LINKS];
  int flit_start [LINKS][MAX_FLITS];
  int flit_last [LINKS][MAX_FLITS];
  int flit_number [LINKS][MAX_FLITS];
  logic [63:0] flit_header [LINKS][MAX_FLITS];
  logic [63:0] flit_raw_header [LINKS][MAX_FLITS];
  bit flit_framing [LINKS][MAX_FLITS];
  int flit_errors [LINKS][MAX_FLITS];
  int flit_rule [LINKS][MAX_FLITS];
  int flit_accepted [LINKS][MAX_FLITS];
  bit flit_locked [LINKS][MAX_FLITS];
  bit flit_mismatch [LINKS][MAX_FLITS];
  int flit_errored [LINKS][MAX_FLITS];
  int flit_cor_cycle [LINKS][MAX_FLITS];
  int flit_sequence [LINKS][MAX_FLITS];
  bit flit_stamp_known [LINKS][MAX_FLITS];
  int next_match [LINKS];

  // Expected generator of each receiver, flit by flit
  bit generator_locked [LINKS];
  int generator_number [LINKS];
  int pending [LINKS][8];
  int pending_count [LINKS];

  // Expected counts since the last core reset
  int expected_accepted [LINKS];
  int expected_checked [LINKS];
  int expected_unlocked [LINKS];
  int expected_ignored [LINKS];
  int expected_framing [LINKS];
  int expected_lock_losses [LINKS];
  int expected_stray [LINKS];
  int expected_errored [LINKS];
  int expected_updates [LINKS];
  int expected_bin [LINKS][128];
  int history_flit [LINKS][16384];
  bit stamps_known = 1'b1;

  // Measurements
  int latency_first = -1;
  int latency_count = 0;
  int window_start = -1;
  int window_end = -1;
  int window_beats [LINKS];
  int stamp_offset;
  bit stamp_offset_set = 1'b0;

  task automatic clear_expectations();
    for (int k = 0; k < LINKS; k++) begin
      generator_locked[k] = 1'b0;
      pending_count[k] = 0;
      expected_accepted[k] = 0;
      expected_checked[k] = 0;
      expected_unlocked[k] = 0;
      expected_ignored[k] = 0;
      expected_framing[k] = 0;
      expected_lock_losses[k] = 0;
      expected_stray[k] = 0;
      expected_errored[k] = 0;
      expected_updates[k] = 0;
      for (int b = 0; b < 128; b++)
        expected_bin[k][b] = 0;
      for (int n = 0; n < 16384; n++)
        history_flit[k][n] = -1;
    end
    stamp_offset_set = 1'b0;
  endtask

  initial begin
    for (int k = 0; k < LINKS; k++) begin
      delay[k] = 4;
      error_count[k] = 3;
      drop_at[k] = -1;
      gap_at[k] = -1;
      truncate_at[k] = -1;
      stray_after[k] = -1;
      follower_stop[k] = 1'b0;
      accept_rule[k] = EITHER;
      fifo_head[k] = 0;
      fifo_count[k] = 0;
      tx_flits[k] = 0;
      tx_sent[k] = 0;
      tx_beat[k] = 8;
      tx_number[k] = 0;
      tx_seed[k] = flit_lib_pkg::seed_from_register(32'h1);
      current_flit[k] = -1;
      dropping[k] = 1'b1;
      flit_count[k] = 0;
      next_match[k] = 0;
      window_beats[k] = 0;
      for (int i = 0; i < LOG_SLOTS; i++)
        rx_log_cycle[k][i] = -1;
    end
    clear_expectations();
  end

  // Lock of one receiver, evaluated in flit order. A flit's CRC result reaches the generator after the
  // next flit's compare has begun and before the one after it (cycles 22 to 25 at line rate), so a
  // pending result is applied once the sampled flit starts at least 9 cycles after the pending flit's
  // last beat, and kept when the gap is at most 2 cycles. In between the bench cannot tell.
  // Flit n locks with the flit after the last one started since: n + 2 at line rate, n + 1 after a gap.
  function automatic bit done_changes_lock(input int k, input int j);
    if (generator_locked[k])
      return flit_locked[k][j] && flit_mismatch[k][j];
    return expected_accepted[k] - flit_sequence[k][j] - 1 <= 1;
  endfunction

  task automatic apply_done(input int k, input int j);
    int started_after;
    started_after = expected_accepted[k] - flit_sequence[k][j] - 1;
    if (generator_locked[k]) begin
      if (flit_locked[k][j] && flit_mismatch[k][j]) begin
        generator_locked[k] = 1'b0;
        expected_lock_losses[k]++;
      end
    end else if (started_after <= 1) begin
      generator_locked[k] = 1'b1;
      generator_number[k] = (flit_number[k][j] + 1 + started_after) & 32'h00FF_FFFF;
    end
  endtask

  task automatic observe_flit(input int k, input int id, input int sample);
    int distance;
    int errored;
    bit locked;
    bit errored_flit;

    while (pending_count[k] > 0) begin
      distance = flit_start[k][id] - flit_last[k][pending[k][0]];
      if (distance <= 2)
        break;
      if (distance < 9 && done_changes_lock(k, pending[k][0]))
        fail($sformatf("link %0d: bench cannot order the lock events of flits %0d and %0d", k, pending[k][0], id));
      apply_done(k, pending[k][0]);
      for (int p = 1; p < pending_count[k]; p++)
        pending[k][p - 1] = pending[k][p];
      pending_count[k]--;
    end

    locked = generator_locked[k];
    flit_locked[k][id] = locked;
    flit_mismatch[k][id] = locked && (generator_number[k] != flit_number[k][id]);
    if (locked)
      generator_number[k] = (generator_number[k] + 1) & 32'h00FF_FFFF;

    if (flit_framing[k][id] || !locked)
      errored = 0;
    else if (flit_mismatch[k][id])
      errored = MANY;
    else
      errored = flit_errors[k][id];
    flit_errored[k][id] = errored;
    flit_cor_cycle[k][id] = sample;
    flit_stamp_known[k][id] = stamps_known && !flit_framing[k][id];

    flit_sequence[k][id] = expected_accepted[k];
    expected_accepted[k]++;
    if (flit_framing[k][id])
      expected_framing[k]++;
    if (!locked)
      expected_unlocked[k]++;
    else if (!flit_framing[k][id])
      expected_checked[k]++;

    errored_flit = flit_framing[k][id] || (locked && errored != 0);
    if (errored_flit)
      expected_errored[k]++;
    if (locked && !flit_framing[k][id]) begin
      expected_updates[k]++;
      expected_bin[k][errored == MANY ? 127 : errored]++;
    end
    history_flit[k][flit_number[k][id] & 16383] = id;

    if (!flit_framing[k][id]) begin
      if (pending_count[k] == 8)
        fail("pending flit list overflow");
      else begin
        pending[k][pending_count[k]] = id;
        pending_count[k]++;
      end
    end
  endtask

  // Follower: loops tx_ into rx_ with errors and framing faults
  task automatic push_slot(input int k, input slot_t slot);
    if (fifo_count[k] == FIFO_SLOTS) begin
      fail("follower queue overflow");
      return;
    end
    fifo[k][(fifo_head[k] + fifo_count[k]) % FIFO_SLOTS] = slot;
    fifo_count[k]++;
  endtask

  task automatic plan_flit(input int k, input int id);
    int length;
    flit_errors[k][id] = 0;
    for (int leave = 0; leave < 3; leave++) begin
      length = leave == 0 ? 86 : 85;
      if (error_count[k] < 0)
        error_on[k][leave] = next_random() % 2 == 1;
      else
        error_on[k][leave] = leave < error_count[k];
      if (flit_framing[k][id])
        error_on[k][leave] = 1'b0;
      // interleave 2 always hits beat 7, so consecutive flits keep errors in their last beat
      if (leave == 2)
        error_position[k][leave] = 224 + 3 * (next_random() % 11);
      else
        error_position[k][leave] = 3 * (next_random() % length) + leave;
      error_value[k][leave] = 8'(1 + next_random() % 255);
      if (error_on[k][leave])
        flit_errors[k][id]++;
    end
  endtask

  // Every transmitted flit against the generator rule: numbers from 0 and seeds chained from SEED
  task automatic check_tx_flit(input int k);
    flit_lib_pkg::flit_t expected;
    bit [30:0] next_seed;
    expected = flit_lib_pkg::build_flit(1'b1, 24'(tx_number[k]), tx_seed[k], next_seed);
    if (tx_flit[k] != expected)
      fail($sformatf("link %0d: transmitted flit %0d differs from the generator rule (header %h, expected %h)",
                     k, tx_number[k], tx_flit[k][63:0], expected[63:0]));
    tx_number[k] = (tx_number[k] + 1) & 32'h00FF_FFFF;
    tx_seed[k] = next_seed;
    tx_flits_checked++;
  endtask

  task automatic follow_tx(input int k, input int sample);
    logic [255:0] beat;
    slot_t slot;
    int id;
    int b;

    if (core_in_reset && sample >= reset_assert + 4 && tx_valid[k] !== 1'b0)
      fail($sformatf("link %0d: tx_valid high during core reset", k));
    if (tx_valid[k] !== 1'b1 || tx_ready[k] !== 1'b1)
      return;

    beat = tx_data[k * 256 +: 256];
    if (tx_start[k]) begin
      if (tx_beat[k] < 8 && current_flit[k] >= 0)
        flit_framing[k][current_flit[k]] = 1'b1;
      tx_flit_checked[k] = !core_in_reset;
      if (!core_in_reset)
        tx_sent[k]++;
      tx_beat[k] = 0;
      dropping[k] = follower_stop[k] || tx_flits[k] == drop_at[k];
      current_flit[k] = -1;
      if (!dropping[k]) begin
        if (flit_count[k] == MAX_FLITS) begin
          fail("flit table full");
          dropping[k] = 1'b1;
        end else begin
          id = flit_count[k];
          flit_count[k]++;
          current_flit[k] = id;
          flit_start[k][id] = -1;
          flit_last[k][id] = -1;
          flit_number[k][id] = int'(beat[31:8]);
          flit_header[k][id] = beat[63:0];
          flit_framing[k][id] = tx_flits[k] == gap_at[k] || tx_flits[k] == truncate_at[k];
          flit_accepted[k][id] = -1;
          plan_flit(k, id);
        end
      end
      tx_flits[k]++;
    end else if (tx_beat[k] >= 8) begin
      fail($sformatf("link %0d: tx beat outside a flit", k));
      return;
    end

    b = tx_beat[k];
    tx_beat[k]++;
    tx_flit[k][256 * b +: 256] = beat;
    if (b == 7 && tx_flit_checked[k])
      check_tx_flit(k);
    if (dropping[k])
      return;

    id = current_flit[k];
    slot.valid = 1'b1;
    slot.start = b == 0;
    slot.stray = 1'b0;
    slot.corrected = beat;
    slot.raw = beat;
    slot.flags = '0;
    slot.flit = id;
    slot.ready = sample + delay[k];
    for (int leave = 0; leave < 3; leave++) begin
      if (error_on[k][leave] && error_position[k][leave] / 32 == b) begin
        slot.raw[8 * (error_position[k][leave] % 32) +: 8] ^= error_value[k][leave];
        slot.flags[error_position[k][leave] % 32] = 1'b1;
      end
    end
    if (b == 0)
      flit_raw_header[k][id] = slot.raw[63:0];

    if (!(flit_framing[k][id] && tx_flits[k] - 1 == truncate_at[k] && b >= 5))
      push_slot(k, slot);
    if (tx_flits[k] - 1 == gap_at[k] && b == 3) begin
      slot.valid = 1'b0;
      push_slot(k, slot);
    end
    if (tx_flits[k] - 1 == stray_after[k] && b == 7) begin
      slot.start = 1'b0;
      slot.stray = 1'b1;
      slot.raw = {8{next_random()}};
      push_slot(k, slot);
      expected_stray[k]++;
    end
    // the next flit leaves right after beat 4 of a truncated one, so its start comes early
    if (tx_flits[k] - 1 == truncate_at[k] && b == 7)
      delay[k] -= 3;
  endtask

  task automatic drive_rx(input int k, input int now);
    slot_t slot;
    slot = '0;
    if (fifo_count[k] > 0 && fifo[k][fifo_head[k]].ready <= now) begin
      slot = fifo[k][fifo_head[k]];
      fifo_head[k] = (fifo_head[k] + 1) % FIFO_SLOTS;
      fifo_count[k]--;
    end
    rx_valid[k] = slot.valid;
    rx_start[k] = slot.valid && slot.start;
    rx_data[k * 256 +: 256] = slot.valid ? slot.raw : 256'(0);
    rx_log[k][now % LOG_SLOTS] = slot;
    rx_log_cycle[k][now % LOG_SLOTS] = now;
    if (slot.valid && !slot.stray) begin
      if (slot.start) begin
        flit_start[k][slot.flit] = now;
        flit_rule[k][slot.flit] = accept_rule[k];
      end
      flit_last[k][slot.flit] = now;
    end
  endtask

  // cor_ check: every beat 14 cycles after its rx_ beat, corrected, or raw for a framing error
  task automatic check_cor(input int k, input int sample);
    slot_t entry;
    int received;
    int id;
    bit valid;
    logic [255:0] data;
    logic [31:0] flags;
    logic [255:0] expected_data;
    logic [31:0] expected_flags;

    valid = cor_valid[k] === 1'b1;
    data = cor_data[k * 256 +: 256];
    flags = cor_flags[k * 32 +: 32];
    if (sample >= 8 && $isunknown(cor_valid[k]))
      fail($sformatf("link %0d: cor_valid unknown", k));

    if (valid && cor_start[k])
      measure_latency(k, sample, data);
    if (window_start >= 0 && sample >= window_start && sample < window_end && valid)
      window_beats[k]++;

    if (sample >= reset_assert + 4 && sample <= reset_release) begin
      if (valid)
        fail($sformatf("link %0d: cor_valid during core reset", k));
      return;
    end

    received = sample - LATENCY;
    if (received < 0 || rx_log_cycle[k][received % LOG_SLOTS] != received) begin
      if (valid)
        fail($sformatf("link %0d: cor beat with no rx_ cycle 14 cycles earlier", k));
      return;
    end
    entry = rx_log[k][received % LOG_SLOTS];
    if (!entry.valid || entry.stray) begin
      if (valid)
        fail($sformatf("link %0d: cor beat 14 cycles after %s", k, entry.valid ? "a stray beat" : "no beat"));
      return;
    end

    id = entry.flit;
    if (flit_start[k][id] <= reset_release && sample > reset_release) begin
      if (valid)
        fail($sformatf("link %0d: cor beat of a flit that started before the core reset", k));
      return;
    end

    if (entry.start) begin
      if (valid && cor_start[k] !== 1'b1)
        fail($sformatf("link %0d: beat 0 without cor_start", k));
      if (valid && flit_rule[k][id] == NEVER)
        fail($sformatf("link %0d: flit %0d accepted while checking is off", k, flit_number[k][id]));
      if (!valid && flit_rule[k][id] == MUST)
        fail($sformatf("link %0d: flit %0d not accepted", k, flit_number[k][id]));
      flit_accepted[k][id] = int'(valid);
      if (valid)
        observe_flit(k, id, sample);
      else if (flit_start[k][id] > reset_release)
        expected_ignored[k]++;
    end else begin
      if (valid && cor_start[k] !== 1'b0)
        fail($sformatf("link %0d: cor_start on a later beat", k));
      if (valid && flit_accepted[k][id] != 1)
        fail($sformatf("link %0d: beat of flit %0d without its beat 0", k, flit_number[k][id]));
      if (!valid && flit_accepted[k][id] == 1 && !(sample >= reset_assert && flit_start[k][id] <= reset_assert + 4))
        fail($sformatf("link %0d: beat of flit %0d missing on cor_", k, flit_number[k][id]));
    end

    if (!valid)
      return;
    expected_data = flit_framing[k][id] ? entry.raw : entry.corrected;
    expected_flags = flit_framing[k][id] ? 32'h0 : entry.flags;
    if (data !== expected_data)
      fail($sformatf("link %0d: cor_data of flit %0d differs", k, flit_number[k][id]));
    if (flags !== expected_flags)
      fail($sformatf("link %0d: cor_flags %h, expected %h (flit %0d)", k, flags, expected_flags, flit_number[k][id]));
    beats_checked++;
  endtask

  // Latency: the flit whose header (raw or corrected) starts the cor_ flit
  task automatic measure_latency(input int k, input int sample, input logic [255:0] data);
    int latency;
    for (int id = next_match[k]; id < flit_count[k]; id++) begin
      if (flit_start[k][id] < 0 || sample - flit_start[k][id] > 40)
        continue;
      if (flit_start[k][id] >= sample)
        break;
      if (data[63:0] === flit_header[k][id] || data[63:0] === flit_raw_header[k][id]) begin
        latency = sample - flit_start[k][id];
        if (latency_first < 0)
          latency_first = latency;
        else if (latency != latency_first)
          fail($sformatf("link %0d: flit %0d latency %0d, earlier flits %0d", k, flit_number[k][id], latency, latency_first));
        latency_count++;
        next_match[k] = id + 1;
        return;
      end
    end
    fail($sformatf("link %0d: cor_start matches no flit sent in the last 40 cycles", k));
  endtask

  // Outputs are sampled and rx_ is driven in the middle of each cycle, away from the clock edge
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      check_cor(k, cycle);
      follow_tx(k, cycle);
    end
    for (int k = 0; k < LINKS; k++)
      drive_rx(k, cycle);
  end

  // Ring master, driving and sampling on the falling edge of ring_clk
  int ring_words_seen = 0;
  int ring_words_taken = 0;

  always @(negedge ring_clk) begin
    if (ring_checks_on && ring_out_valid === 1'b1)
      ring_words_seen++;
    if (ring_checks_on && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
  end

  task automatic ring_access(input logic [1:0] op, input int hop, input logic [10:0] address,
                             input logic [31:0] write_data, output logic [31:0] read_data, output bit returned);
    logic [15:0] words [3];
    int waited;

    returned = 1'b0;
    read_data = '0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {op, 3'(hop), address};
    @(negedge ring_clk);
    ring_in_data = write_data[31:16];
    @(negedge ring_clk);
    ring_in_data = write_data[15:0];
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited == RING_TIMEOUT)
      return;
    for (int w = 0; w < 3; w++) begin
      if (w > 0)
        @(negedge ring_clk);
      if (ring_out_valid !== 1'b1)
        fail($sformatf("ring frame from hop %0d address %h ends after %0d words", hop, address, w));
      words[w] = ring_out_data;
      ring_words_taken++;
    end
    returned = 1'b1;
    ring_accesses++;
    read_data = {words[1], words[2]};
    if (words[0] !== {OP_DONE, 3'b000, address})
      fail($sformatf("ring frame returned with word 0 %h for hop %0d address %h", words[0], hop, address));
    if (op == OP_WRITE && read_data !== write_data)
      fail($sformatf("ring write of hop %0d address %h returned %h", hop, address, read_data));
  endtask

  task automatic ring_read(input int hop, input logic [10:0] address, output logic [31:0] data);
    bit returned;
    ring_access(OP_READ, hop, address, 32'h0, data, returned);
    if (!returned)
      fail($sformatf("ring read of hop %0d address %h lost", hop, address));
  endtask

  task automatic ring_write(input int hop, input logic [10:0] address, input logic [31:0] data);
    logic [31:0] echo;
    bit returned;
    ring_access(OP_WRITE, hop, address, data, echo, returned);
    if (!returned)
      fail($sformatf("ring write of hop %0d address %h lost", hop, address));
  endtask

  task automatic expect_register(input int hop, input logic [10:0] address, input logic [31:0] expected,
                                 input string name);
    logic [31:0] data;
    ring_read(hop, address, data);
    if (data !== expected)
      fail($sformatf("%s of hop %0d reads %0d (%h), expected %0d", name, hop, data, data, expected));
  endtask

  task automatic wait_status(input int hop, input int bit_index, input logic value, input int tries);
    logic [31:0] data;
    for (int t = 0; t < tries; t++) begin
      ring_read(hop, STATUS, data);
      if (data[bit_index] === value)
        return;
    end
    fail($sformatf("STATUS[%0d] of hop %0d never became %0d", bit_index, hop, value));
  endtask

  // Sequence helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic start_accepting();
    for (int hop = 0; hop <= TOP_HOP; hop++)
      wait_status(hop, 1, 1'b0, 20);
    @(negedge clk);
    for (int k = 0; k < LINKS; k++)
      accept_rule[k] = MUST;
  endtask

  task automatic stop_followers();
    @(negedge clk);
    for (int k = 0; k < LINKS; k++)
      follower_stop[k] = 1'b1;
    wait_cycles(300);
  endtask

  task automatic check_partition_counters(input int k, output logic [31:0] port_drops);
    logic [31:0] sent;
    int sent_before;
    sent_before = tx_sent[k];
    ring_read(k, TX_FLITS, sent);
    if (int'(sent) < sent_before || int'(sent) > tx_sent[k])
      fail($sformatf("tx_flits of link %0d reads %0d, sent %0d to %0d during the read", k, sent, sent_before, tx_sent[k]));
    expect_register(k, FLITS_CHECKED, expected_checked[k], "flits_checked");
    expect_register(k, FLITS_UNLOCKED, expected_unlocked[k], "flits_unlocked");
    expect_register(k, FLITS_IGNORED, expected_ignored[k], "flits_ignored");
    expect_register(k, FRAMING_ERRORS, expected_framing[k], "framing_errors");
    expect_register(k, CRC_ERRORS, 0, "crc_errors");
    expect_register(k, UNCORRECTABLE_FLITS, 0, "uncorrectable_flits");
    expect_register(k, LOCK_LOSSES, expected_lock_losses[k], "lock_losses");
    expect_register(k, STRAY_BEATS, expected_stray[k], "stray_beats");
    ring_read(k, LOG_PORT_DROPS, port_drops);
    $display("link %0d: %0d checked, %0d unlocked, %0d ignored, %0d framing, %0d lock losses, %0d stray, %0d log drops",
             k, expected_checked[k], expected_unlocked[k], expected_ignored[k], expected_framing[k],
             expected_lock_losses[k], expected_stray[k], port_drops);
  endtask

  // Records in equal records out, less those that the partitions counted as lost at a full log queue
  task automatic check_top_counters(input int drops [LINKS], input int drop_bin);
    int errored_total;
    int updates_total;
    errored_total = 0;
    updates_total = 0;
    for (int k = 0; k < LINKS; k++) begin
      expect_register(TOP_HOP, RECORDS_RECEIVED + 11'(k), expected_accepted[k] - drops[k], "records_received");
      expect_register(TOP_HOP, ERRORED_FLITS + 11'(k), expected_errored[k] - drops[k], "errored_flits");
      errored_total += expected_errored[k] - drops[k];
      updates_total += expected_updates[k] - drops[k];
      if (drops[k] != 0 && drop_bin < 0)
        fail($sformatf("link %0d dropped %0d flit records", k, drops[k]));
    end
    expect_register(TOP_HOP, HISTORY_WRITES, errored_total, "history_writes");
    expect_register(TOP_HOP, HISTOGRAM_UPDATES, updates_total, "histogram_updates");
    expect_register(TOP_HOP, RECEIVER_DROPS, 0, "receiver_drops");
  endtask

  task automatic read_bin(input int k, input int bin, output logic [63:0] count, input bit high);
    logic [31:0] data;
    ring_write(TOP_HOP, HISTO_ADDR, {23'h0, 2'(k), 7'(bin)});
    ring_read(TOP_HOP, HISTO_DATA_LO, data);
    count[31:0] = data;
    count[63:32] = '0;
    if (high) begin
      ring_read(TOP_HOP, HISTO_DATA_HI, data);
      count[63:32] = data;
    end
  endtask

  task automatic check_histograms(input int drops [LINKS], input int drop_bin);
    logic [63:0] count;
    int expected;
    int total;
    for (int k = 0; k < LINKS; k++) begin
      total = 0;
      for (int bin = 0; bin < 128; bin++) begin
        expected = expected_bin[k][bin] - (bin == drop_bin ? drops[k] : 0);
        total += expected;
        if (expected == 0 && bin != 0 && bin != 127)
          continue;
        read_bin(k, bin, count, bin == 0);
        histogram_bins_checked++;
        if (count !== 64'(expected))
          fail($sformatf("histogram of link %0d bin %0d holds %0d, expected %0d", k, bin, count, expected));
      end
      if (total != expected_checked[k] - drops[k])
        fail($sformatf("link %0d: histogram total %0d differs from %0d checked flits", k, total, expected_checked[k]));
    end
  endtask

  // One event-history entry against the flit that made it
  task automatic check_entry(input logic [63:0] entry, input bit allow_empty);
    int k;
    int id;
    int stamp_delta;
    if (entry == 64'h0 && allow_empty)
      return;
    k = int'(entry[31:30]);
    id = history_flit[k][entry[29:16]];
    history_entries_checked++;
    if (id < 0) begin
      fail($sformatf("history entry %h names no received flit", entry));
      return;
    end
    if (entry[5] !== flit_framing[k][id])
      fail($sformatf("history entry %h: framing bit, expected %0d", entry, flit_framing[k][id]));
    if (flit_framing[k][id]) begin
      if (entry[15:7] !== 9'd0)
        fail($sformatf("history entry %h: framing flit with errored bytes", entry));
      return;
    end
    if (entry[4] !== flit_locked[k][id])
      fail($sformatf("history entry %h: locked bit, expected %0d", entry, flit_locked[k][id]));
    if (flit_errored[k][id] == MANY ? entry[15:7] < 100 : entry[15:7] != 9'(flit_errored[k][id]))
      fail($sformatf("history entry %h: %0d errored bytes, expected %0d", entry, entry[15:7], flit_errored[k][id]));
    if (entry[6] !== 1'b1 || entry[3:1] !== 3'b000 || entry[0] !== 1'b1)
      fail($sformatf("history entry %h: crc_ok, uncorrectable or payload bits wrong", entry));
    if (flit_stamp_known[k][id]) begin
      stamp_delta = int'(entry[63:32]) - flit_cor_cycle[k][id];
      if (!stamp_offset_set) begin
        stamp_offset = stamp_delta;
        stamp_offset_set = 1'b1;
      end else if (stamp_delta != stamp_offset)
        fail($sformatf("history entry %h: stamp is %0d cycles after cor_ beat 0, other flits %0d",
                       entry, stamp_delta, stamp_offset));
    end
  endtask

  task automatic read_entry(input int address, output logic [63:0] entry);
    logic [31:0] data;
    ring_write(TOP_HOP, HIST_ADDR, 32'(address & 255));
    ring_read(TOP_HOP, HIST_DATA_LO, data);
    entry[31:0] = data;
    ring_read(TOP_HOP, HIST_DATA_HI, data);
    entry[63:32] = data;
  endtask

  task automatic check_history_tail(input int entries);
    logic [31:0] pointer;
    logic [31:0] writes;
    logic [63:0] entry;
    ring_read(TOP_HOP, HISTORY_WRITES, writes);
    ring_read(TOP_HOP, HIST_WPTR, pointer);
    if (pointer[7:0] !== writes[7:0] || pointer[8] !== (writes >= 256))
      fail($sformatf("HIST_WPTR %h after %0d history writes", pointer, writes));
    for (int e = 1; e <= entries && e <= int'(writes); e++) begin
      read_entry(int'(pointer[7:0]) - e, entry);
      check_entry(entry, 1'b0);
    end
  endtask

  task automatic final_checks(input int drop_bin);
    int drops [LINKS];
    logic [31:0] port_drops;
    stop_followers();
    for (int k = 0; k < LINKS; k++) begin
      check_partition_counters(k, port_drops);
      drops[k] = int'(port_drops);
    end
    check_top_counters(drops, drop_bin);
    check_histograms(drops, drop_bin);
    check_history_tail(6);
  endtask

  // Core reset alone, with the first ring access in the ring cycle after it ends
  task automatic core_reset_in_traffic(input int cycles);
    logic [31:0] data;
    @(negedge clk);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_assert = cycle;
    reset_release = 32'h7FFF_FFFF;
    for (int k = 0; k < LINKS; k++)
      accept_rule[k] = EITHER;
    wait_cycles(20);
    ring_read(2, ID, data);
    if (data !== 32'h0)
      fail($sformatf("ID read during core reset returned %h", data));
    ring_write(3, CTRL, 32'h0);
    if (cycle > reset_assert + cycles - 20)
      fail("core reset ended before the accesses made during it");
    while (cycle < reset_assert + cycles)
      @(negedge clk);
    rst_n = 1'b1;
    reset_release = cycle;
    core_in_reset = 1'b0;
    clear_expectations();
    for (int k = 0; k < LINKS; k++) begin
      tx_sent[k] = 0;
      tx_number[k] = 0;
      tx_seed[k] = flit_lib_pkg::seed_from_register(32'h1);
    end
    ring_read(TOP_HOP, ID, data);
    if (data !== TOP_ID && data !== 32'h0)
      fail($sformatf("top ID read right after core reset returned %h", data));
    expect_register(0, ID, PARTITION_ID, "ID");
  endtask

  // Runs
  task automatic begin_run();
    wait_cycles(100);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_in_reset = 1'b0;
    reset_release = cycle;
    repeat (6) @(negedge ring_clk);
    ring_checks_on = 1'b1;
    for (int k = 0; k < LINKS; k++)
      expect_register(k, ID, PARTITION_ID, "ID");
    expect_register(TOP_HOP, ID, TOP_ID, "ID");
    start_accepting();
  endtask

  task automatic run_workload();
    int lowest;
    begin_run();
    wait_cycles(200);
    window_start = cycle;
    window_end = cycle + 2000;
    wait_cycles(2010);
    lowest = window_beats[0];
    for (int k = 1; k < LINKS; k++)
      if (window_beats[k] < lowest)
        lowest = window_beats[k];
    $display("FIGURE line_rate_pct %0.2f", 100.0 * lowest / (window_end - window_start));
    if (lowest != window_end - window_start)
      fail($sformatf("lowest link carried %0d corrected beats in %0d cycles", lowest, window_end - window_start));
    final_checks(-1);
    $display("FIGURE latency_cycles %0d", latency_first);
  endtask

  task automatic run_skew();
    int skew [LINKS] = '{8, 9, 11, 14};
    for (int k = 0; k < LINKS; k++) begin
      delay[k] = skew[k];
      error_count[k] = -1;
    end
    drop_at[1] = 70;
    gap_at[2] = 66;
    truncate_at[2] = 80;
    stray_after[3] = 72;
    truncate_at[3] = 85;
    begin_run();
    wait_cycles(400);
    final_checks(-1);
    if (expected_lock_losses[1] != 1 || expected_framing[2] != 2 || expected_framing[3] != 1 || expected_stray[3] != 1)
      fail("skew run: an injected fault did not happen");
  endtask

  task automatic run_histogram();
    for (int k = 0; k < LINKS; k++) begin
      delay[k] = k < 2 ? 3 : 6;
      error_count[k] = -1;
    end
    begin_run();
    wait_cycles(300);

    // Back-to-back records of one link, held while accept_enable is low, update one bin twice in a row
    @(negedge clk);
    stamps_known = 1'b0;
    for (int k = 0; k < LINKS; k++)
      error_count[k] = 2;
    wait_cycles(100);
    ring_write(TOP_HOP, CTRL, 32'h0);
    wait_cycles(40);
    ring_write(TOP_HOP, CTRL, 32'h1);
    wait_cycles(200);
    @(negedge clk);
    stamps_known = 1'b1;
    for (int k = 0; k < LINKS; k++)
      error_count[k] = -1;
    wait_cycles(300);
    final_checks(2);
  endtask

  task automatic run_history();
    logic [31:0] pointer;
    logic [31:0] stamp_first;
    logic [31:0] stamp_second;
    logic [63:0] entry;
    int cycle_first;
    int cycle_second;
    begin_run();
    wait_cycles(300);
    for (int r = 0; r < 6; r++) begin
      ring_read(TOP_HOP, HIST_WPTR, pointer);
      read_entry(int'(pointer[7:0]) - 1, entry);
      check_entry(entry, 1'b0);
    end
    // Both reads sample STAMP at about the same point of their access, give or take a ring cycle
    ring_read(TOP_HOP, STAMP, stamp_first);
    cycle_first = cycle;
    wait_cycles(333);
    ring_read(TOP_HOP, STAMP, stamp_second);
    cycle_second = cycle;
    if (int'(stamp_second - stamp_first) < cycle_second - cycle_first - 25
        || int'(stamp_second - stamp_first) > cycle_second - cycle_first + 25)
      fail($sformatf("STAMP advanced %0d in %0d cycles", stamp_second - stamp_first, cycle_second - cycle_first));
    final_checks(-1);
  endtask

  task automatic run_core_reset();
    for (int k = 0; k < LINKS; k++)
      error_count[k] = -1;
    begin_run();
    wait_cycles(200);
    ring_write(1, LOG_ADDR, 32'h5A);
    ring_write(TOP_HOP, HISTO_ADDR, 32'h123);
    wait_cycles(next_random() % 8);
    core_reset_in_traffic(700);
    expect_register(1, LOG_ADDR, 32'h0, "LOG_ADDR after core reset");
    expect_register(TOP_HOP, HISTO_ADDR, 32'h0, "HISTO_ADDR after core reset");
    expect_register(3, CTRL, 32'h7, "CTRL written during core reset");
    start_accepting();
    wait_cycles(400);
    final_checks(-1);
  endtask

  task automatic run_ring_reset();
    logic [31:0] data;
    bit returned;
    int words_before;
    for (int k = 0; k < LINKS; k++)
      error_count[k] = -1;
    begin_run();
    wait_cycles(200);
    ring_write(1, LOG_ADDR, 32'h5A);
    ring_write(TOP_HOP, HIST_ADDR, 32'h21);

    // A frame in flight is lost, and ring_out stays quiet while the ring is in reset
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {OP_READ, 3'(TOP_HOP), ID};
    repeat (2) begin
      @(negedge ring_clk);
      ring_in_data = '0;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    words_before = ring_words_seen;
    repeat (4) @(negedge ring_clk);
    if (ring_words_seen != words_before || ring_out_valid !== 1'b0)
      fail("ring_out_valid high during ring reset");
    ring_rst_n = 1'b1;

    // The first access may meet the ring still in its synchronised reset, and then it must be lost whole.
    // Its data word reads as a write of LOG_ADDR to hop 1, so a frame that lost only its first word shows.
    ring_access(OP_WRITE, 1, LOG_ADDR, {OP_WRITE, 3'd1, LOG_ADDR, 16'h00AA}, data, returned);
    wait_cycles(500);
    if (ring_words_seen != ring_words_taken)
      fail($sformatf("%0d ring words left ring_out outside a frame", ring_words_seen - ring_words_taken));
    ring_read(1, LOG_ADDR, data);
    if (returned ? data !== 32'hAA : data !== 32'h5A)
      fail($sformatf("LOG_ADDR reads %h after the first write after ring reset (%s)", data,
                     returned ? "returned" : "lost"));
    if (!returned)
      $display("first access after ring reset was lost");
    expect_register(TOP_HOP, HIST_ADDR, 32'h21, "HIST_ADDR after ring reset");
    expect_register(0, ID, PARTITION_ID, "ID after ring reset");
    wait_cycles(200);
    final_checks(-1);
  endtask

  task automatic run_bist();
    logic [31:0] data;
    logic [63:0] count;
    logic [63:0] entry;
    for (int k = 0; k < LINKS; k++)
      error_count[k] = -1;
    begin_run();
    wait_cycles(200);

    // Requests while checking is on are ignored
    ring_write(TOP_HOP, CMD, 32'h2);
    ring_write(2, CMD, 32'h2);
    ring_read(TOP_HOP, STATUS, data);
    if (data[3:2] !== 2'b00)
      fail($sformatf("top BIST ran while accept_enable was set (STATUS %h)", data));
    ring_read(2, STATUS, data);
    if (data[3:2] !== 2'b00)
      fail($sformatf("partition BIST ran while check_enable was set (STATUS %h)", data));

    // Top BIST ends with every word zero
    ring_write(TOP_HOP, CTRL, 32'h0);
    ring_write(TOP_HOP, CMD, 32'h2);
    wait_status(TOP_HOP, 3, 1'b1, 200);
    ring_read(TOP_HOP, STATUS, data);
    if (data[4] !== 1'b0 || data[2] !== 1'b0)
      fail($sformatf("top BIST failed or still busy (STATUS %h)", data));
    for (int k = 0; k < LINKS; k++) begin
      read_bin(k, 3, count, 1'b1);
      if (count !== 64'h0)
        fail($sformatf("histogram of link %0d holds %0d after BIST", k, count));
    end
    for (int a = 0; a < 256; a += 85) begin
      read_entry(a, entry);
      if (entry !== 64'h0)
        fail($sformatf("history entry %0d holds %h after BIST", a, entry));
    end
    ring_write(TOP_HOP, CTRL, 32'h1);

    // Partition BIST on link 2, after which checking restarts unlocked
    @(negedge clk);
    accept_rule[2] = EITHER;
    ring_write(2, CTRL, 32'h6);
    @(negedge clk);
    accept_rule[2] = NEVER;
    wait_cycles(100);
    @(negedge clk);
    generator_locked[2] = 1'b0;
    pending_count[2] = 0;
    ring_write(2, CMD, 32'h2);
    wait_status(2, 3, 1'b1, 200);
    ring_read(2, STATUS, data);
    if (data[4] !== 1'b0 || data[2] !== 1'b0 || data[0] !== 1'b0)
      fail($sformatf("partition BIST failed, busy or locked after it (STATUS %h)", data));
    @(negedge clk);
    accept_rule[2] = EITHER;
    ring_write(2, CTRL, 32'h7);
    @(negedge clk);
    accept_rule[2] = MUST;
    wait_cycles(300);
    stop_followers();
    for (int k = 0; k < LINKS; k++)
      check_partition_counters(k, data);
    if (expected_unlocked[2] != 4)
      fail($sformatf("link 2 saw %0d unlocked flits around its BIST, expected 4", expected_unlocked[2]));
  endtask

  // Main sequence
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= seed * 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 1;

    case (test_name)
      "workload": run_workload();
      "skew": run_skew();
      "histogram": run_histogram();
      "history": run_history();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "bist": run_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (latency_count < 40)
      fail($sformatf("only %0d flits matched on cor_", latency_count));
    else if (latency_first != LATENCY)
      fail($sformatf("latency %0d cycles, specified %0d", latency_first, LATENCY));
    if (beats_checked < 1000)
      fail($sformatf("only %0d cor_ beats checked", beats_checked));
    if (tx_flits_checked < 100)
      fail($sformatf("only %0d transmitted flits checked", tx_flits_checked));
    $display("checked %0d tx_ flits, %0d cor_ beats, %0d flits, %0d ring accesses, %0d history entries, %0d histogram bins",
             tx_flits_checked, beats_checked, latency_count, ring_accesses, history_entries_checked,
             histogram_bins_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #400000;
    $display("ERROR watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
