// Self-checking testbench of holme_lbc
`timescale 1ns/1ps

module holme_lbc_tb;

  localparam int LINKS = 4;
  localparam int LATENCY = 14;
  localparam int TOP_HOP = 4;
  localparam int LOG_SLOTS = 64;
  localparam int FIFO_SLOTS = 64;
  localparam int MAX_FLITS = 8192;
  localparam int FLIT_RING = 128;
  localparam int MAX_ERRORS = 6;
  localparam int RECORD_SLOTS = 8192;
  localparam int RING_TIMEOUT = 300;
  localparam int RECORDS = holme_pkg::RECORDS_PER_BEAT;

  // A pin reset reaches the port registers on the third clk edge: two synchroniser stages, then the registers
  localparam int RESET_DELAY = 3;

  localparam logic [31:0] PARTITION_ID = 32'h4C43_0100;
  localparam logic [31:0] TOP_ID = 32'h4C42_0100;

  // Registers of both levels
  localparam logic [10:0] ID = 11'h000;
  localparam logic [10:0] CTRL = 11'h001;
  localparam logic [10:0] SEED = 11'h002;
  localparam logic [10:0] CMD = 11'h003;
  localparam logic [10:0] STATUS = 11'h004;
  localparam logic [10:0] LOG_ADDR = 11'h005;
  localparam logic [10:0] LOG_WPTR = 11'h006;
  localparam logic [10:0] LOG_DATA = 11'h008;
  localparam logic [10:0] FLITS_CHECKED = 11'h010;
  localparam logic [10:0] FLITS_UNLOCKED = 11'h011;
  localparam logic [10:0] FLITS_IGNORED = 11'h012;
  localparam logic [10:0] FRAMING_ERRORS = 11'h013;
  localparam logic [10:0] CRC_ERRORS = 11'h014;
  localparam logic [10:0] UNCORRECTABLE_FLITS = 11'h015;
  localparam logic [10:0] LOCK_LOSSES = 11'h016;
  localparam logic [10:0] RECORDS_OVERFLOW = 11'h017;
  localparam logic [10:0] RECORDS_DROPPED = 11'h018;
  localparam logic [10:0] LOG_PORT_DROPS = 11'h019;
  localparam logic [10:0] STRAY_BEATS = 11'h01A;
  localparam logic [10:0] TX_FLITS = 11'h01B;
  localparam logic [10:0] BYTES_BY_LANE = 11'h020;
  localparam logic [10:0] BYTES_BY_INTERLEAVE = 11'h030;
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

  // Acceptance rules
  localparam int EITHER = 0;
  localparam int MUST = 1;
  localparam int NEVER = 2;

  // Error patterns of the follower
  localparam int SINGLE = 0;
  localparam int MISCORRECT = 1;
  localparam int UNCORRECTABLE = 2;
  localparam int LOG_PATTERN = 3;
  localparam int MIXED = 4;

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

  // Cycle count and reset window. rst_n is low from time 0, so the power-up reset counts as asserted in cycle 0.
  int cycle = 0;
  int reset_assert = 0;
  int reset_release = 32'h3FFF_FFFF;
  bit core_in_reset = 1'b1;
  int reset_samples = 0;
  bit ring_checks_on = 1'b0;

  // Results
  string test_name = "workload";
  bit measure_on = 1'b0;
  int errors = 0;
  int beats_checked = 0;
  int ring_accesses = 0;
  int history_entries_checked = 0;
  int histogram_bins_checked = 0;
  int log_words_checked = 0;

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
  int error_mode [LINKS];
  int drop_at [LINKS];
  int gap_at [LINKS];
  int truncate_at [LINKS];
  int stray_after [LINKS];
  bit follower_stop [LINKS];
  bit stall [LINKS];
  bit tx_hold [LINKS];
  int accept_rule [LINKS];

  // Follower state
  typedef struct packed {
    logic valid;
    logic start;
    logic stray;
    logic [255:0] raw;
    int flit;
    int beat;
    int ready;
  } slot_t;

  slot_t fifo [LINKS][FIFO_SLOTS];
  int fifo_head [LINKS];
  int fifo_count [LINKS];
  int tx_flits [LINKS];
  int current_flit [LINKS];
  bit dropping [LINKS];

  // Transmit model: flit number and seed of the next flit, and the CTRL fields both generators use
  int tx_sent [LINKS];
  int tx_beat [LINKS];
  int tx_number [LINKS];
  bit [30:0] tx_seed [LINKS];
  flit_lib_pkg::flit_t tx_flit [LINKS];
  bit tx_flit_checked [LINKS];
  int tx_flit_cycle [LINKS];
  int tx_flits_checked = 0;
  bit tx_quiet [LINKS];
  bit hold_pending [LINKS];
  logic held_start [LINKS];
  logic [255:0] held_data [LINKS];
  bit ctrl_payload [LINKS];
  logic [7:0] ctrl_mask [LINKS];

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
  int flit_rule [LINKS][MAX_FLITS];
  int flit_accepted [LINKS][MAX_FLITS];
  bit flit_locked [LINKS][MAX_FLITS];
  bit flit_mismatch [LINKS][MAX_FLITS];
  bit flit_crc_ok [LINKS][MAX_FLITS];
  bit [2:0] flit_uncorrectable [LINKS][MAX_FLITS];
  bit flit_payload [LINKS][MAX_FLITS];
  int flit_header_number [LINKS][MAX_FLITS];
  bit [30:0] flit_header_seed [LINKS][MAX_FLITS];
  int flit_errored [LINKS][MAX_FLITS];
  int flit_cor_cycle [LINKS][MAX_FLITS];
  int flit_sequence [LINKS][MAX_FLITS];
  bit flit_stamp_known [LINKS][MAX_FLITS];
  int next_match [LINKS];

  // Raw, corrected and expected copies and the injected errors of recent flits, by flit id modulo FLIT_RING
  flit_lib_pkg::flit_t flit_raw [LINKS][FLIT_RING];
  flit_lib_pkg::flit_t flit_corrected [LINKS][FLIT_RING];
  flit_lib_pkg::flit_t flit_expected [LINKS][FLIT_RING];
  int error_total [LINKS][FLIT_RING];
  int error_byte [LINKS][FLIT_RING][MAX_ERRORS];
  logic [7:0] error_value [LINKS][FLIT_RING][MAX_ERRORS];

  // Expected generator of each receiver, flit by flit
  bit generator_locked [LINKS];
  int generator_number [LINKS];
  bit [30:0] generator_seed [LINKS];
  int pending [LINKS][8];
  int pending_count [LINKS];

  // End of checking: whether the last flit start was taken, and a flit whose lock sample may follow check_enable
  // falling
  bit accepting [LINKS];
  int unsure_flit [LINKS];

  // Partition counters since the last core reset or CMD.clear_counters
  int expected_checked [LINKS];
  int expected_unlocked [LINKS];
  int expected_ignored [LINKS];
  int expected_framing [LINKS];
  int expected_crc [LINKS];
  int expected_uncorrectable [LINKS];
  int expected_lock_losses [LINKS];
  int expected_overflow [LINKS];
  int expected_stray [LINKS];
  int unlocked_at_stop [LINKS];
  int expected_by_lane [LINKS][3][4];
  int expected_by_interleave [LINKS][3][3];
  int tx_clear_low [LINKS];
  int tx_clear_high [LINKS];
  bit bist_done [LINKS];

  // Byte records in queue order since the last core reset. The log holds those from log_base on in pairs, the
  // earlier record of a pair in the lower half of its word.
  logic [63:0] record_data [LINKS][RECORD_SLOTS];
  int record_cycle [LINKS][RECORD_SLOTS];
  int records_made [LINKS];
  int log_base [LINKS];
  int freeze_begin [LINKS];
  int freeze_end [LINKS];
  int records_logged [LINKS];
  int flit_first_record [LINKS][MAX_FLITS];
  int flit_records [LINKS][MAX_FLITS];

  // Top expectations since the last core reset
  int expected_accepted [LINKS];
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
  int link_latency [LINKS];
  int link_flits [LINKS];
  int stamp_offset;
  bit stamp_offset_set = 1'b0;

  task automatic clear_partition_expectations(input int k);
    expected_checked[k] = 0;
    expected_unlocked[k] = 0;
    expected_ignored[k] = 0;
    expected_framing[k] = 0;
    expected_crc[k] = 0;
    expected_uncorrectable[k] = 0;
    expected_lock_losses[k] = 0;
    expected_overflow[k] = 0;
    expected_stray[k] = 0;
    unlocked_at_stop[k] = 0;
    for (int c = 0; c < 3; c++) begin
      for (int l = 0; l < 4; l++)
        expected_by_lane[k][c][l] = 0;
      for (int i = 0; i < 3; i++)
        expected_by_interleave[k][c][i] = 0;
    end
  endtask

  task automatic clear_expectations();
    for (int k = 0; k < LINKS; k++) begin
      generator_locked[k] = 1'b0;
      pending_count[k] = 0;
      accepting[k] = 1'b0;
      unsure_flit[k] = -1;
      records_made[k] = 0;
      log_base[k] = 0;
      freeze_begin[k] = -1;
      records_logged[k] = -1;
      tx_sent[k] = 0;
      tx_clear_low[k] = 0;
      tx_clear_high[k] = 0;
      bist_done[k] = 1'b0;
      ctrl_payload[k] = 1'b1;
      ctrl_mask[k] = 8'h00;
      tx_number[k] = 0;
      tx_seed[k] = flit_lib_pkg::seed_from_register(32'h1);
      clear_partition_expectations(k);
      expected_accepted[k] = 0;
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
      error_mode[k] = SINGLE;
      drop_at[k] = -1;
      gap_at[k] = -1;
      truncate_at[k] = -1;
      stray_after[k] = -1;
      follower_stop[k] = 1'b0;
      stall[k] = 1'b0;
      tx_hold[k] = 1'b0;
      accept_rule[k] = EITHER;
      fifo_head[k] = 0;
      fifo_count[k] = 0;
      tx_flits[k] = 0;
      tx_beat[k] = 8;
      tx_flit_cycle[k] = -1;
      tx_quiet[k] = 1'b0;
      hold_pending[k] = 1'b0;
      current_flit[k] = -1;
      dropping[k] = 1'b1;
      flit_count[k] = 0;
      next_match[k] = 0;
      window_beats[k] = 0;
      link_latency[k] = -1;
      link_flits[k] = 0;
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
      return flit_locked[k][j] && flit_crc_ok[k][j] && flit_mismatch[k][j];
    return flit_crc_ok[k][j] && expected_accepted[k] - flit_sequence[k][j] - 1 <= 1;
  endfunction

  task automatic apply_done(input int k, input int j);
    int started_after;
    started_after = expected_accepted[k] - flit_sequence[k][j] - 1;
    if (generator_locked[k]) begin
      if (flit_locked[k][j] && flit_crc_ok[k][j] && flit_mismatch[k][j]) begin
        generator_locked[k] = 1'b0;
        expected_lock_losses[k]++;
      end
    end else if (flit_crc_ok[k][j] && started_after <= 1) begin
      generator_locked[k] = 1'b1;
      generator_number[k] = (flit_header_number[k][j] + 1 + started_after) & 32'h00FF_FFFF;
      generator_seed[k] = flit_lib_pkg::prbs31_advance(flit_header_seed[k][j],
                                                       flit_lib_pkg::FLIT_STEPS * (1 + started_after));
    end
  endtask

  task automatic pop_pending(input int k);
    for (int p = 1; p < pending_count[k]; p++)
      pending[k][p - 1] = pending[k][p];
    pending_count[k]--;
  endtask

  // Every result of a flit that has long left; the receive path of the link must be idle
  task automatic flush_pending(input int k);
    while (pending_count[k] > 0) begin
      apply_done(k, pending[k][0]);
      pop_pending(k);
    end
  endtask

  // Correction and CRC of an accepted flit, from its raw copy
  task automatic analyze_flit(input int k, input int id);
    flit_lib_pkg::flit_t corrected;
    bit [2:0] corrected_flags;
    bit [2:0] uncorrectable_flags;
    int slot;
    slot = id % FLIT_RING;
    flit_crc_ok[k][id] = 1'b0;
    flit_uncorrectable[k][id] = 3'b000;
    if (flit_framing[k][id]) begin
      flit_payload[k][id] = flit_raw_header[k][id][7:0] == 8'h01;
      return;
    end
    corrected = flit_lib_pkg::fec_correct(flit_raw[k][slot], corrected_flags, uncorrectable_flags);
    flit_corrected[k][slot] = corrected;
    flit_crc_ok[k][id] = flit_lib_pkg::flit_crc_ok(corrected);
    flit_uncorrectable[k][id] = uncorrectable_flags;
    flit_payload[k][id] = corrected[7:0] == 8'h01;
    flit_header_number[k][id] = int'(corrected[31:8]);
    flit_header_seed[k][id] = corrected[62:32];
  endtask

  task automatic add_record(input int k, input logic [63:0] data, input int at);
    if (records_made[k] - log_base[k] >= RECORD_SLOTS - 512) begin
      fail("byte record list full");
      return;
    end
    record_data[k][records_made[k] % RECORD_SLOTS] = data;
    record_cycle[k][records_made[k] % RECORD_SLOTS] = at;
    records_made[k]++;
  endtask

  // Three-way compare of a flit compared while locked: classes, counts and byte records. The first RECORDS errored
  // bytes of a beat become records. A weight of -1 takes the flit's byte counts back out.
  task automatic compare_flit(input int k, input int id, input int sample, input int weight);
    flit_lib_pkg::flit_t raw;
    flit_lib_pkg::flit_t corrected;
    flit_lib_pkg::flit_t expected;
    bit [1:0] byte_class;
    int errored;
    int in_beat;
    int i;
    bit mismatch;
    raw = flit_raw[k][id % FLIT_RING];
    corrected = flit_corrected[k][id % FLIT_RING];
    expected = flit_expected[k][id % FLIT_RING];
    errored = 0;
    mismatch = 1'b0;
    if (weight > 0)
      flit_first_record[k][id] = records_made[k];
    for (int b = 0; b < 8; b++) begin
      in_beat = 0;
      for (int p = 0; p < 32; p++) begin
        i = 32 * b + p;
        byte_class = flit_lib_pkg::classify(raw[8*i +: 8], corrected[8*i +: 8], expected[8*i +: 8]);
        if (i < flit_lib_pkg::FEC_FIRST && corrected[8*i +: 8] != expected[8*i +: 8])
          mismatch = 1'b1;
        if (byte_class == flit_lib_pkg::CLEAN)
          continue;
        errored++;
        expected_by_lane[k][byte_class - 1][i % 4] += weight;
        expected_by_interleave[k][byte_class - 1][i % 3] += weight;
        if (weight > 0 && in_beat < RECORDS)
          add_record(k, flit_lib_pkg::byte_record(corrected[31:8], i, byte_class, raw[8*i +: 8], corrected[8*i +: 8],
                                                  expected[8*i +: 8]), sample + b);
        in_beat++;
      end
      if (in_beat > RECORDS)
        expected_overflow[k] += weight * (in_beat - RECORDS);
    end
    if (weight > 0) begin
      flit_records[k][id] = records_made[k] - flit_first_record[k][id];
      flit_errored[k][id] = errored;
      flit_mismatch[k][id] = mismatch;
    end
  endtask

  function automatic bit flit_is_errored(input int k, input int id);
    return flit_framing[k][id] || flit_errored[k][id] != 0 || !flit_crc_ok[k][id] || flit_uncorrectable[k][id] != 3'b000;
  endfunction

  task automatic observe_flit(input int k, input int id, input int sample);
    int distance;
    bit locked;
    flit_lib_pkg::flit_t expected;
    bit [30:0] next_seed;

    while (pending_count[k] > 0) begin
      distance = flit_start[k][id] - flit_last[k][pending[k][0]];
      if (distance <= 2)
        break;
      if (distance < 9 && done_changes_lock(k, pending[k][0]))
        fail($sformatf("link %0d: bench cannot order the lock events of flits %0d and %0d", k, pending[k][0], id));
      apply_done(k, pending[k][0]);
      pop_pending(k);
    end

    locked = generator_locked[k];
    flit_locked[k][id] = locked;
    flit_mismatch[k][id] = 1'b0;
    flit_errored[k][id] = 0;
    if (locked) begin
      if (flit_framing[k][id])
        next_seed = flit_lib_pkg::prbs31_advance(generator_seed[k], flit_lib_pkg::FLIT_STEPS);
      else begin
        expected = flit_lib_pkg::build_flit(
            flit_lib_pkg::flit_is_payload(24'(generator_number[k]), ctrl_payload[k], ctrl_mask[k]),
            24'(generator_number[k]), generator_seed[k], next_seed);
        flit_expected[k][id % FLIT_RING] = expected;
        compare_flit(k, id, sample, 1);
      end
      generator_number[k] = (generator_number[k] + 1) & 32'h00FF_FFFF;
      generator_seed[k] = next_seed;
    end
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
    if (!flit_framing[k][id]) begin
      if (!flit_crc_ok[k][id])
        expected_crc[k]++;
      if (flit_uncorrectable[k][id] != 3'b000)
        expected_uncorrectable[k]++;
    end

    if (flit_is_errored(k, id))
      expected_errored[k]++;
    if (locked && !flit_framing[k][id]) begin
      expected_updates[k]++;
      expected_bin[k][flit_errored[k][id] > 127 ? 127 : flit_errored[k][id]]++;
    end
    history_flit[k][(flit_framing[k][id] ? flit_number[k][id] : flit_header_number[k][id]) & 16383] = id;

    if (!flit_framing[k][id]) begin
      if (pending_count[k] == 8)
        fail("pending flit list overflow");
      else begin
        pending[k][pending_count[k]] = id;
        pending_count[k]++;
      end
    end
  endtask

  // A flit counted as compared while locked was compared unlocked: its counts, records and histogram update come out
  // again. Its records are the newest ones, or lie before the last log clear.
  task automatic unlock_flit(input int k, input int id);
    bit errored;
    int records_end;
    if (!flit_locked[k][id])
      return;
    if (flit_count[k] > id + FLIT_RING)
      fail($sformatf("link %0d: the copies of flit %0d are gone before its lock is known", k, id));
    errored = flit_is_errored(k, id);
    if (!flit_framing[k][id]) begin
      compare_flit(k, id, 0, -1);
      records_end = flit_first_record[k][id] + flit_records[k][id];
      if (records_end == records_made[k] && flit_first_record[k][id] >= log_base[k])
        records_made[k] = flit_first_record[k][id];
      else if (records_end > log_base[k])
        fail($sformatf("link %0d: records of flit %0d are followed by later ones", k, id));
      expected_checked[k]--;
      expected_updates[k]--;
      expected_bin[k][flit_errored[k][id] > 127 ? 127 : flit_errored[k][id]]--;
    end
    flit_locked[k][id] = 1'b0;
    flit_errored[k][id] = 0;
    flit_mismatch[k][id] = 1'b0;
    expected_unlocked[k]++;
    unlocked_at_stop[k]++;
    if (errored && !flit_is_errored(k, id))
      expected_errored[k]--;
  endtask

  // Checking stops in a cycle after the start of the last flit taken and no later than the start of the first one
  // ignored, and the generator unlocks in that cycle. A flit takes its lock sample 9 cycles after its start, so the
  // flits taken in the 9 cycles before the ignored start were compared unlocked. A flit whose sample falls between the
  // last start taken and the ignored one may have been, and flits_checked decides it later. The generator then stays
  // unlocked, so lock results still to come change nothing.
  task automatic end_of_checking(input int k, input int ignored);
    int last_taken;
    int start;
    last_taken = -1;
    for (int id = ignored - 1; id >= 0; id--) begin
      if (flit_accepted[k][id] != 1)
        continue;
      start = flit_start[k][id];
      if (start <= reset_release)
        break;
      if (last_taken < 0)
        last_taken = start;
      if (start + 9 >= flit_start[k][ignored])
        unlock_flit(k, id);
      else if (start + 9 > last_taken) begin
        if (unsure_flit[k] >= 0)
          fail($sformatf("link %0d: bench cannot tell the lock of flits %0d and %0d at the end of checking", k,
                         unsure_flit[k], id));
        unsure_flit[k] = id;
      end else
        break;
    end
    for (int p = 0; p < pending_count[k]; p++)
      if (done_changes_lock(k, pending[k][p]))
        fail($sformatf("link %0d: bench cannot order the lock event of flit %0d and the end of checking", k,
                       pending[k][p]));
    pending_count[k] = 0;
    generator_locked[k] = 1'b0;
    accepting[k] = 1'b0;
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

  function automatic logic [7:0] random_value();
    return 8'(1 + next_random() % 255);
  endfunction

  task automatic add_error(input int k, input int slot, input int position, input logic [7:0] value);
    error_byte[k][slot][error_total[k][slot]] = position;
    error_value[k][slot][error_total[k][slot]] = value;
    error_total[k][slot]++;
  endtask

  // One error in each chosen interleave (count < 0: each with probability 1/2)
  task automatic plan_singles(input int k, input int slot, input int count);
    int length;
    int position;
    bit on;
    logic [7:0] value;
    for (int leave = 0; leave < 3; leave++) begin
      length = flit_lib_pkg::interleave_length(leave);
      if (count < 0)
        on = next_random() % 2 == 1;
      else
        on = leave < count;
      // interleave 2 always hits beat 7, so consecutive flits keep errors in their last beat
      if (leave == 2)
        position = 224 + 3 * (next_random() % 11);
      else
        position = 3 * (next_random() % length) + leave;
      value = random_value();
      if (on)
        add_error(k, slot, position, value);
    end
  endtask

  // Two errors in one interleave that the decoder miscorrects (want 1, in lane 3 when asked) or finds
  // uncorrectable (want 2). Every byte involved lies beyond the header, so the corrected header stays right.
  task automatic plan_pair(input int k, input int slot, input int leave, input int want, input bit lane3);
    int length;
    int j1;
    int j2;
    int position;
    int verdict;
    logic [7:0] e1;
    logic [7:0] e2;
    logic [7:0] s0;
    logic [7:0] s1;
    length = flit_lib_pkg::interleave_length(leave);
    for (int attempt = 0; attempt < 10000; attempt++) begin
      j1 = 3 + int'(next_random() % (length - 3));
      j2 = 3 + int'(next_random() % (length - 3));
      e1 = random_value();
      e2 = random_value();
      if (j1 == j2)
        continue;
      s0 = e1 ^ e2;
      s1 = flit_lib_pkg::gf_mul(e1, flit_lib_pkg::gf_alpha_power(j1))
           ^ flit_lib_pkg::gf_mul(e2, flit_lib_pkg::gf_alpha_power(j2));
      verdict = flit_lib_pkg::fec_locate(leave, s0, s1, position);
      if (verdict != want)
        continue;
      if (want == 1 && (position == j1 || position == j2 || position < 3 || (lane3 && (3 * position + leave) % 4 != 3)))
        continue;
      add_error(k, slot, 3 * j1 + leave, e1);
      add_error(k, slot, 3 * j2 + leave, e2);
      return;
    end
    fail($sformatf("no two-error pattern found for interleave %0d", leave));
  endtask

  // One error per interleave in two beats. One beat often holds bytes 0 and 1, or two bytes anywhere, and
  // the other often byte 1 alone, so records come from every place of the selector's prefix count.
  task automatic plan_log_pattern(input int k, input int slot);
    int pair_beat;
    int single_beat;
    int first;
    int second;
    int third;
    int leave;
    int choices [32];
    int count;
    pair_beat = int'(next_random() % 8);
    first = next_random() % 2 == 1 ? 0 : int'(next_random() % 31);
    second = next_random() % 3 == 0 ? first + 1 : first + 1 + int'(next_random() % (31 - first));
    if ((2 * pair_beat + first) % 3 == (2 * pair_beat + second) % 3)
      second = second < 31 ? second + 1 : second - 1;
    leave = 3 - (2 * pair_beat + first) % 3 - (2 * pair_beat + second) % 3;

    // byte 1 of a beat lies in interleave (2b + 1) mod 3
    count = 0;
    for (int b = 0; b < 8; b++)
      if (b != pair_beat && (2 * b + 1) % 3 == leave) begin
        choices[count] = b;
        count++;
      end
    if (next_random() % 2 == 1) begin
      single_beat = choices[next_random() % count];
      third = 1;
    end else begin
      do
        single_beat = int'(next_random() % 8);
      while (single_beat == pair_beat);
      count = 0;
      for (int p = 0; p < 32; p++)
        if ((2 * single_beat + p) % 3 == leave) begin
          choices[count] = p;
          count++;
        end
      third = choices[next_random() % count];
    end
    add_error(k, slot, 32 * single_beat + third, random_value());
    if (next_random() % 3 != 0) begin
      add_error(k, slot, 32 * pair_beat + first, random_value());
      add_error(k, slot, 32 * pair_beat + second, random_value());
    end
  endtask

  task automatic plan_flit(input int k, input int id);
    int slot;
    int choice;
    int bad;
    slot = id % FLIT_RING;
    error_total[k][slot] = 0;
    case (error_mode[k])
      MISCORRECT:
        for (int leave = 0; leave < 3; leave++)
          plan_pair(k, slot, leave, 1, 1'b1);
      UNCORRECTABLE: begin
        bad = int'(next_random() % 3);
        for (int leave = 0; leave < 3; leave++)
          if (leave == bad)
            plan_pair(k, slot, leave, 2, 1'b0);
          else if (next_random() % 2 == 1)
            add_error(k, slot, 3 * (8 + int'(next_random() % 70)) + leave, random_value());
      end
      LOG_PATTERN:
        plan_log_pattern(k, slot);
      MIXED: begin
        choice = int'(next_random() % 4);
        if (choice == 1)
          plan_singles(k, slot, -1);
        else if (choice >= 2)
          plan_pair(k, slot, int'(next_random() % 3), choice - 1, 1'b0);
      end
      default:
        plan_singles(k, slot, error_count[k]);
    endcase
    if (flit_framing[k][id])
      error_total[k][slot] = 0;
  endtask

  // Every transmitted flit against the generator rule: numbers from 0, seeds chained from SEED, type from CTRL
  task automatic check_tx_flit(input int k);
    flit_lib_pkg::flit_t expected;
    bit [30:0] next_seed;
    bit payload;
    payload = flit_lib_pkg::flit_is_payload(24'(tx_number[k]), ctrl_payload[k], ctrl_mask[k]);
    expected = flit_lib_pkg::build_flit(payload, 24'(tx_number[k]), tx_seed[k], next_seed);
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
    int ring_slot;

    if (tx_quiet[k] && tx_valid[k] !== 1'b0)
      fail($sformatf("link %0d: tx_valid high while tx_enable is 0", k));

    // A stalled beat holds until it is taken
    if (hold_pending[k] && !core_in_reset
        && (tx_valid[k] !== 1'b1 || tx_start[k] !== held_start[k] || tx_data[k * 256 +: 256] !== held_data[k]))
      fail($sformatf("link %0d: tx_ beat changed while tx_ready was low", k));
    hold_pending[k] = tx_valid[k] === 1'b1 && tx_ready[k] === 1'b0;
    held_start[k] = tx_start[k];
    held_data[k] = tx_data[k * 256 +: 256];

    if (tx_valid[k] !== 1'b1 || tx_ready[k] !== 1'b1)
      return;

    beat = tx_data[k * 256 +: 256];
    if (tx_start[k]) begin
      if (tx_beat[k] < 8 && tx_flit_checked[k] && tx_flit_cycle[k] > reset_release)
        fail($sformatf("link %0d: transmitted flit %0d ends after %0d beats", k, tx_number[k], tx_beat[k]));
      if (tx_beat[k] < 8 && current_flit[k] >= 0)
        flit_framing[k][current_flit[k]] = 1'b1;
      tx_flit_checked[k] = !core_in_reset;
      tx_flit_cycle[k] = sample;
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
    ring_slot = id % FLIT_RING;
    slot.valid = 1'b1;
    slot.start = b == 0;
    slot.stray = 1'b0;
    slot.raw = beat;
    slot.flit = id;
    slot.beat = b;
    slot.ready = sample + delay[k];
    for (int e = 0; e < error_total[k][ring_slot]; e++)
      if (error_byte[k][ring_slot][e] / 32 == b)
        slot.raw[8 * (error_byte[k][ring_slot][e] % 32) +: 8] ^= error_value[k][ring_slot][e];
    flit_raw[k][ring_slot][256 * b +: 256] = slot.raw;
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
    if ($isunknown(cor_valid[k]))
      fail($sformatf("link %0d: cor_valid unknown", k));

    if (valid && cor_start[k])
      measure_latency(k, sample, data);
    if (window_start >= 0 && sample >= window_start && sample < window_end && valid)
      window_beats[k]++;

    if (logic_in_reset(sample))
      return;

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
      if (valid) begin
        analyze_flit(k, id);
        observe_flit(k, id, sample);
        accepting[k] = 1'b1;
      end else if (flit_start[k][id] > reset_release) begin
        expected_ignored[k]++;
        if (accepting[k])
          end_of_checking(k, id);
      end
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
    if (flit_framing[k][id]) begin
      expected_data = entry.raw;
      expected_flags = 32'h0;
    end else begin
      expected_data = flit_corrected[k][id % FLIT_RING][256 * entry.beat +: 256];
      for (int p = 0; p < 32; p++)
        expected_flags[p] = expected_data[8*p +: 8] != entry.raw[8*p +: 8];
    end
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
        if (link_flits[k] == 0)
          link_latency[k] = latency;
        link_flits[k]++;
        next_match[k] = id + 1;
        return;
      end
    end
    fail($sformatf("link %0d: cor_start matches no flit sent in the last 40 cycles", k));
  endtask

  // The logic is in reset from the third clk edge after rst_n falls to the second edge after it rises
  function automatic bit logic_in_reset(input int sample);
    return sample >= reset_assert + RESET_DELAY && sample < reset_release + RESET_DELAY;
  endfunction

  // No transfer is presented while the logic behind a port is in reset
  task automatic check_reset_quiet(input int k, input int sample);
    if (!logic_in_reset(sample))
      return;
    if (tx_valid[k] !== 1'b0)
      fail($sformatf("link %0d: tx_valid %b while the core logic is in reset", k, tx_valid[k]));
    if (cor_valid[k] !== 1'b0)
      fail($sformatf("link %0d: cor_valid %b while the core logic is in reset", k, cor_valid[k]));
    reset_samples++;
  endtask

  // Outputs are sampled and rx_ and tx_ready are driven in the middle of each cycle, away from the clock edge.
  // Before the power-up reset has reached the port registers, the outputs show the flops' power-up state, so
  // they are neither judged nor followed.
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      if (cycle < RESET_DELAY)
        continue;
      check_reset_quiet(k, cycle);
      check_cor(k, cycle);
      if (stall[k])
        tx_ready[k] = next_random() % 3 != 0;
      else
        tx_ready[k] = !tx_hold[k];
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

  // A paused link receives nothing, and the results of its last flits have reached the lock
  task automatic pause_follower(input int k);
    @(negedge clk);
    follower_stop[k] = 1'b1;
    wait_cycles(60);
    flush_pending(k);
  endtask

  task automatic resume_follower(input int k);
    @(negedge clk);
    follower_stop[k] = 1'b0;
  endtask

  // New CTRL fields and SEED with the transmitter off, then a restart from flit 0 with that seed.
  // The link's follower must be paused.
  task automatic restart_transmit(input int k, input logic [31:0] control, input logic [31:0] seed);
    ring_write(k, CTRL, control & ~32'h2);
    wait_cycles(30);
    tx_quiet[k] = 1'b1;
    ring_write(k, SEED, seed);
    ring_write(k, LOG_ADDR, {16'h0, ~seed[15:8], 8'h5C});
    expect_register(k, CTRL, control & ~32'h2, "CTRL");
    expect_register(k, SEED, {1'b0, seed[30:0]}, "SEED");
    expect_register(k, LOG_ADDR, 32'h5C, "LOG_ADDR");
    @(negedge clk);
    tx_quiet[k] = 1'b0;
    ctrl_payload[k] = control[2];
    ctrl_mask[k] = control[15:8];
    tx_number[k] = 0;
    tx_seed[k] = flit_lib_pkg::seed_from_register(seed);
    ring_write(k, CTRL, control | 32'h2);
    expect_register(k, CTRL, control | 32'h2, "CTRL");
  endtask

  // CMD.clear_counters with the link's follower paused; tx_flits keeps counting
  task automatic clear_counters(input int k);
    tx_clear_low[k] = tx_sent[k];
    ring_write(k, CMD, 32'h1);
    tx_clear_high[k] = tx_sent[k];
    clear_partition_expectations(k);
  endtask

  // flits_checked decides the flit left open when checking stopped
  task automatic settle_end_of_checking(input int k);
    logic [31:0] checked;
    int most;
    if (unsure_flit[k] < 0)
      return;
    most = expected_checked[k];
    ring_read(k, FLITS_CHECKED, checked);
    if (checked === 32'(most - 1))
      unlock_flit(k, unsure_flit[k]);
    unsure_flit[k] = -1;
    if (checked !== 32'(expected_checked[k]))
      fail($sformatf("flits_checked of hop %0d reads %0d (%h) after checking stopped, expected %0d or %0d", k, checked,
                     checked, most - 1, most));
  endtask

  task automatic check_class_counters(input int k);
    for (int c = 1; c <= 3; c++) begin
      for (int l = 0; l < 4; l++)
        expect_register(k, BYTES_BY_LANE + 11'(4 * (c - 1) + l), expected_by_lane[k][c - 1][l],
                        $sformatf("bytes of class %0d in lane %0d", c, l));
      for (int i = 0; i < 3; i++)
        expect_register(k, BYTES_BY_INTERLEAVE + 11'(3 * (c - 1) + i), expected_by_interleave[k][c - 1][i],
                        $sformatf("bytes of class %0d in interleave %0d", c, i));
    end
  endtask

  // Words written since the last log clear: a word for every two records, and one for a lone last record once the
  // log is frozen
  function automatic int logged_words(input int k);
    if (freeze_begin[k] < 0)
      return (records_made[k] - log_base[k]) / 2;
    return records_logged[k] < 0 ? -1 : (records_logged[k] + 1) / 2;
  endfunction

  // Detail 1 adds records_overflow and records_dropped, detail 2 every byte counter as well
  task automatic check_partition_counters(input int k, output logic [31:0] port_drops, input int detail);
    logic [31:0] sent;
    logic [31:0] status;
    logic [31:0] pointer;
    int sent_before;
    int written;
    int dropped;
    settle_end_of_checking(k);
    sent_before = tx_sent[k];
    ring_read(k, TX_FLITS, sent);
    if (int'(sent) < sent_before - tx_clear_high[k] || int'(sent) > tx_sent[k] - tx_clear_low[k])
      fail($sformatf("tx_flits of link %0d reads %0d, sent %0d to %0d since the clear", k, sent,
                     sent_before - tx_clear_high[k], tx_sent[k] - tx_clear_low[k]));
    expect_register(k, FLITS_CHECKED, expected_checked[k], "flits_checked");
    expect_register(k, FLITS_UNLOCKED, expected_unlocked[k], "flits_unlocked");
    expect_register(k, FLITS_IGNORED, expected_ignored[k], "flits_ignored");
    expect_register(k, FRAMING_ERRORS, expected_framing[k], "framing_errors");
    expect_register(k, CRC_ERRORS, expected_crc[k], "crc_errors");
    expect_register(k, UNCORRECTABLE_FLITS, expected_uncorrectable[k], "uncorrectable_flits");
    expect_register(k, LOCK_LOSSES, expected_lock_losses[k], "lock_losses");
    expect_register(k, STRAY_BEATS, expected_stray[k], "stray_beats");
    written = logged_words(k);
    // every record after a freeze is dropped, and the counters are not cleared later
    dropped = freeze_begin[k] >= 0 ? records_made[k] - log_base[k] - records_logged[k] : 0;
    if (detail >= 1) begin
      expect_register(k, RECORDS_OVERFLOW, expected_overflow[k], "records_overflow");
      expect_register(k, RECORDS_DROPPED, dropped, "records_dropped");
    end
    if (detail >= 2)
      check_class_counters(k);
    ring_read(k, LOG_PORT_DROPS, port_drops);

    // Status and the log pointer; the receive path is idle, so the lock has settled
    flush_pending(k);
    ring_read(k, STATUS, status);
    if (status !== {22'd0, written >= 256, 1'b0, 3'd0, 1'b0, bist_done[k], 2'b00, generator_locked[k]})
      fail($sformatf("STATUS of link %0d reads %h: locked %0d, BIST done %0d and %0d log words expected",
                     k, status, generator_locked[k], bist_done[k], written));
    ring_read(k, LOG_WPTR, pointer);
    if (pointer !== {23'd0, written >= 256, 8'(written)})
      fail($sformatf("LOG_WPTR of link %0d reads %h after %0d log words", k, pointer, written));
    $display("link %0d: %0d checked, %0d unlocked, %0d ignored, %0d framing, %0d CRC, %0d lock losses, %0d stray, %0d log words, %0d log drops",
             k, expected_checked[k], expected_unlocked[k], expected_ignored[k], expected_framing[k], expected_crc[k],
             expected_lock_losses[k], expected_stray[k], written, port_drops);
  endtask

  // Records in equal records out, less those that the partitions counted as lost at a full log queue
  task automatic check_top_counters(input int drops [LINKS], input int drop_bin);
    int errored_total;
    int updates_total;
    logic [31:0] status;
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
    ring_read(TOP_HOP, STATUS, status);
    if (status !== {22'd0, errored_total >= 256, 9'd0})
      fail($sformatf("top STATUS reads %h after %0d history writes", status, errored_total));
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
      if (total != expected_updates[k] - drops[k])
        fail($sformatf("link %0d: histogram total %0d differs from %0d locked flits", k, total, expected_updates[k]));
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
    if (entry[15:7] !== 9'(flit_errored[k][id]))
      fail($sformatf("history entry %h: %0d errored bytes, expected %0d", entry, entry[15:7], flit_errored[k][id]));
    if (entry[6] !== flit_crc_ok[k][id] || entry[3:1] !== flit_uncorrectable[k][id] || entry[0] !== flit_payload[k][id])
      fail($sformatf("history entry %h: crc_ok, uncorrectable or payload bits, expected %0d, %b, %0d", entry,
                     flit_crc_ok[k][id], flit_uncorrectable[k][id], flit_payload[k][id]));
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

  // A core reset clears every history word and restarts HIST_WPTR at 0 (Holme-LBC specification, Resets; Holme-LBC
  // interface, Top registers). With the receivers paused, words from 0 hold the errored flits taken since the reset
  // in order for each link, and every word after them reads zero. The transmitters are held during the 768 ring
  // accesses, which keeps the run short.
  task automatic check_history_cleared();
    logic [31:0] pointer;
    logic [31:0] status;
    logic [63:0] entry;
    int written;
    int k;
    int id;
    int entries [LINKS];
    int last_sequence [LINKS];

    @(negedge clk);
    for (int link = 0; link < LINKS; link++)
      follower_stop[link] = 1'b1;
    wait_cycles(60);
    for (int link = 0; link < LINKS; link++)
      tx_hold[link] = 1'b1;
    written = 0;
    for (int link = 0; link < LINKS; link++) begin
      flush_pending(link);
      written += expected_errored[link];
      entries[link] = 0;
      last_sequence[link] = -1;
    end
    if (written == 0 || written > 192)
      fail($sformatf("bench stimulus: %0d errored flits between the core reset and the history read-back", written));

    ring_read(TOP_HOP, HIST_WPTR, pointer);
    if (pointer !== 32'(written))
      fail($sformatf("HIST_WPTR reads %h after a core reset and %0d errored flits", pointer, written));
    ring_read(TOP_HOP, STATUS, status);
    if (status[9] !== 1'b0)
      fail($sformatf("top STATUS reads %h after a core reset and %0d errored flits", status, written));

    for (int address = 0; address < 256; address++) begin
      read_entry(address, entry);
      if (address >= written) begin
        if (entry !== 64'h0)
          fail($sformatf("history word %0d holds %h after a core reset, with %0d entries written since", address,
                         entry, written));
        continue;
      end
      check_entry(entry, 1'b0);
      k = int'(entry[31:30]);
      id = history_flit[k][entry[29:16]];
      if (id < 0)
        continue;
      if (!flit_is_errored(k, id) || flit_sequence[k][id] <= last_sequence[k])
        fail($sformatf("history word %0d holds %h, a flit that is not errored, repeated or out of order", address,
                       entry));
      last_sequence[k] = flit_sequence[k][id];
      entries[k]++;
    end
    for (int link = 0; link < LINKS; link++)
      if (entries[link] != expected_errored[link])
        fail($sformatf("history holds %0d entries of link %0d after a core reset, expected %0d", entries[link], link,
                       expected_errored[link]));
    $display("history after the core reset: words 0 to %0d checked as entries, %0d to 255 as zero", written - 1, written);

    for (int link = 0; link < LINKS; link++)
      tx_hold[link] = 1'b0;
    wait_cycles(20);
    for (int link = 0; link < LINKS; link++)
      follower_stop[link] = 1'b0;
  endtask

  // Error log: freeze it in mid-traffic, then find how many records went in before the freeze took hold
  task automatic freeze_log(input int k);
    freeze_begin[k] = cycle;
    ring_write(k, CTRL, {15'd0, 1'b1, ctrl_mask[k], 5'd0, ctrl_payload[k], 2'b11});
    freeze_end[k] = cycle;
  endtask

  // Records that met the queue before freeze_begin are in, those after freeze_end are out. The pointer and wrapped
  // bit pick the word count in between. That leaves two record counts when the newest word can hold one record or
  // two, and its upper present bit decides. The newest words are then read back.
  task automatic check_log_tail(input int k, input int count);
    logic [31:0] pointer;
    logic [31:0] data;
    logic [127:0] word;
    logic [127:0] expected;
    int least;
    int most;
    int fewest;
    int records;
    int words;
    int first;
    bit pair;
    ring_read(k, LOG_WPTR, pointer);
    least = 0;
    most = 0;
    for (int r = log_base[k]; r < records_made[k]; r++) begin
      if (record_cycle[k][r % RECORD_SLOTS] < freeze_begin[k] - 6)
        least++;
      if (record_cycle[k][r % RECORD_SLOTS] <= freeze_end[k] + 6)
        most++;
    end
    fewest = -1;
    records = -1;
    for (int n = least; n <= most; n++)
      if ((n + 1) / 2 % 256 == int'(pointer[7:0]) && ((n + 1) / 2 >= 256) == pointer[8]) begin
        if (fewest < 0)
          fewest = n;
        records = n;
      end
    if (records < 0) begin
      fail($sformatf("LOG_WPTR of link %0d reads %h, expected %0d to %0d words before the freeze", k, pointer,
                     (least + 1) / 2, (most + 1) / 2));
      return;
    end
    words = (records + 1) / 2;
    for (int j = 1; j <= count && j <= words; j++) begin
      ring_write(k, LOG_ADDR, 32'((int'(pointer[7:0]) - j) & 255));
      word = '0;
      for (int part = 0; part < 3; part++) begin
        ring_read(k, LOG_DATA + 11'(part), data);
        word[32 * part +: 32] = data;
      end
      if (j == 1 && word[89] !== 1'b1)
        records = fewest;
      first = log_base[k] + 2 * (words - j);
      pair = first + 1 < log_base[k] + records;
      expected = {pair ? record_data[k][(first + 1) % RECORD_SLOTS] : 64'h0, record_data[k][first % RECORD_SLOTS]};
      if (pair) begin
        ring_read(k, LOG_DATA + 11'(3), data);
        word[127:96] = data;
      end
      log_words_checked++;
      if (word[63:0] !== expected[63:0] || word[89] !== expected[89] || (pair && word[127:64] !== expected[127:64]))
        fail($sformatf("error-log word %0d of link %0d reads %h, expected %h", (int'(pointer[7:0]) - j) & 255, k,
                       word[95:0], expected[95:0]));
    end
    records_logged[k] = records;
  endtask

  task automatic final_checks(input int drop_bin, input int detail);
    int drops [LINKS];
    logic [31:0] port_drops;
    stop_followers();
    for (int k = 0; k < LINKS; k++) begin
      check_partition_counters(k, port_drops, detail);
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
    reset_release = 32'h3FFF_FFFF;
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
    realtime peak_from;
    begin_run();
    wait_cycles(200);
    window_start = cycle;
    window_end = cycle + 2000;
    peak_from = $realtime;
    measure_on = 1'b1;
    wait_cycles(2000);
    measure_on = 1'b0;

    // Line-rate window, the peak workload for power
    $display("FIGURE peak_from_ns %0.3f", peak_from);
    $display("FIGURE peak_to_ns %0.3f", $realtime);
    wait_cycles(10);
    lowest = window_beats[0];
    for (int k = 1; k < LINKS; k++)
      if (window_beats[k] < lowest)
        lowest = window_beats[k];
    $display("FIGURE line_rate_pct %0.2f", 100.0 * lowest / (window_end - window_start));
    if (lowest != window_end - window_start)
      fail($sformatf("lowest link carried %0d corrected beats in %0d cycles", lowest, window_end - window_start));
    final_checks(-1, 0);
    for (int k = 0; k < LINKS; k++) begin
      $display("link %0d latency %0d cycles over %0d flits, line rate %0d of %0d cycles", k, link_latency[k],
               link_flits[k], window_beats[k], window_end - window_start);
      if (link_flits[k] < 40)
        fail($sformatf("only %0d flits of link %0d matched on cor_", link_flits[k], k));
    end
    $display("FIGURE latency_cycles %0d", latency_first);
  endtask

  task automatic run_skew();
    int skew [LINKS] = '{8, 9, 11, 14};
    for (int k = 0; k < LINKS; k++) begin
      delay[k] = skew[k];
      error_count[k] = -1;
    end
    stray_after[0] = 75;
    drop_at[1] = 70;
    gap_at[2] = 66;
    truncate_at[2] = 80;
    stray_after[3] = 72;
    truncate_at[3] = 85;
    begin_run();
    wait_cycles(400);
    final_checks(-1, 0);
    if (expected_stray[0] != 1 || expected_lock_losses[1] != 1 || expected_framing[2] != 2 || expected_framing[3] != 1
        || expected_stray[3] != 1)
      fail("skew run: an injected fault did not happen");
  endtask

  task automatic run_histogram();
    int drops [LINKS];
    logic [31:0] port_drops;
    for (int k = 0; k < LINKS; k++) begin
      delay[k] = k < 2 ? 3 : 6;
      error_count[k] = -1;
    end
    begin_run();
    wait_cycles(300);

    // Records held while accept_enable is low fill the partition queues, which then drop more than 255
    // records each, and leave back to back afterwards, so one bin is updated twice in a row
    @(negedge clk);
    stamps_known = 1'b0;
    for (int k = 0; k < LINKS; k++)
      error_count[k] = 2;
    wait_cycles(100);
    ring_write(TOP_HOP, CTRL, 32'h0);
    expect_register(TOP_HOP, CTRL, 32'h0, "CTRL");
    wait_cycles(2200);
    ring_write(TOP_HOP, CTRL, 32'h1);
    wait_cycles(200);
    @(negedge clk);
    stamps_known = 1'b1;
    for (int k = 0; k < LINKS; k++)
      error_count[k] = -1;
    wait_cycles(300);
    stop_followers();
    for (int k = 0; k < LINKS; k++) begin
      check_partition_counters(k, port_drops, 0);
      drops[k] = int'(port_drops);
      if (drops[k] < 256)
        fail($sformatf("link %0d dropped only %0d flit records while the top held log_ready low", k, drops[k]));
    end
    check_top_counters(drops, 2);
    check_histograms(drops, 2);
    check_history_tail(6);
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
    final_checks(-1, 0);
  endtask

  task automatic run_core_reset();
    logic [31:0] pointer;
    for (int k = 0; k < LINKS; k++)
      error_count[k] = -1;
    begin_run();
    wait_cycles(200);
    ring_write(1, LOG_ADDR, 32'h5A);
    ring_write(TOP_HOP, HISTO_ADDR, 32'h123);
    ring_read(TOP_HOP, HIST_WPTR, pointer);
    if (pointer[8] !== 1'b1)
      fail($sformatf("bench stimulus: the history has not wrapped before the core reset (HIST_WPTR %h)", pointer));
    wait_cycles(next_random() % 8);
    core_reset_in_traffic(700);

    // About 120 cycles of flits past the clear
    while (cycle < reset_release + 380)
      @(negedge clk);
    check_history_cleared();

    expect_register(1, LOG_ADDR, 32'h0, "LOG_ADDR after core reset");
    expect_register(TOP_HOP, HISTO_ADDR, 32'h0, "HISTO_ADDR after core reset");
    expect_register(3, CTRL, 32'h7, "CTRL written during core reset");
    start_accepting();
    wait_cycles(400);
    final_checks(-1, 0);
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

    // A short ring reset while u_link3 holds a frame for its access: the frame is lost with the reset
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {OP_READ, 3'd3, ID};
    repeat (2) begin
      @(negedge ring_clk);
      ring_in_data = '0;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (40) @(negedge ring_clk);
    if (ring_words_seen != ring_words_taken)
      fail($sformatf("%0d ring words left ring_out after the frame held at hop 3 met a ring reset",
                     ring_words_seen - ring_words_taken));
    expect_register(3, ID, PARTITION_ID, "ID after the second ring reset");
    wait_cycles(200);
    final_checks(-1, 0);
  endtask

  // One line for each macro of a level. The march runs all three macros at once and keeps the first one
  // that failed, so after a failure the other two are not known.
  task automatic report_bist(input int hop, input logic [31:0] status);
    string level;
    string names [3];
    string verdict;
    if (hop == TOP_HOP) begin
      level = "top";
      names = '{"event history", "histogram bank 0", "histogram bank 1"};
    end else begin
      level = $sformatf("u_link%0d", hop);
      names = '{"raw-beat bank 0", "raw-beat bank 1", "error log"};
    end
    for (int m = 0; m < 3; m++) begin
      if (status[3:2] !== 2'b10)
        verdict = "not finished";
      else if (status[4] === 1'b0)
        verdict = "pass";
      else if (int'(status[6:5]) == m)
        verdict = "fail";
      else
        verdict = "not known";
      $display("BIST %s %s: %s", level, names[m], verdict);
    end
  endtask

  // Partition BIST on every link at once. Link 1 turns checking back on while its BIST runs, and its flits
  // stay ignored until the BIST ends. Link 3 runs a second BIST, whose start clears bist_done.
  task automatic run_bist();
    logic [31:0] data;
    logic [63:0] count;
    logic [63:0] entry;
    int started;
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
    report_bist(TOP_HOP, data);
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

    // Checking off on every link, then every partition BIST
    for (int k = 0; k < LINKS; k++) begin
      @(negedge clk);
      accept_rule[k] = EITHER;
      ring_write(k, CTRL, 32'h6);
      @(negedge clk);
      accept_rule[k] = NEVER;
    end
    wait_cycles(100);
    for (int k = 0; k < LINKS; k++) begin
      flush_pending(k);
      generator_locked[k] = 1'b0;
      settle_end_of_checking(k);
    end
    started = 0;
    for (int k = 0; k < LINKS; k++) begin
      if (k == 1)
        started = cycle;
      ring_write(k, CMD, 32'h2);
      log_base[k] = records_made[k];
      bist_done[k] = 1'b1;
    end
    ring_write(1, CTRL, 32'h7);

    // The march takes 2560 cycles, so link 1 stays ignoring until well past this point
    while (cycle < started + 2300)
      ring_read(1, STATUS, data);
    @(negedge clk);
    accept_rule[1] = EITHER;
    for (int k = 0; k < LINKS; k++) begin
      wait_status(k, 3, 1'b1, 200);
      ring_read(k, STATUS, data);
      report_bist(k, data);
      // link 1 checks again as soon as its BIST ends, so it may have locked already
      if (data[4] !== 1'b0 || data[2] !== 1'b0 || (data[0] !== 1'b0 && k != 1) || data[7:5] !== 3'd0)
        fail($sformatf("partition BIST of link %0d failed, busy or locked after it (STATUS %h)", k, data));
    end
    @(negedge clk);
    accept_rule[1] = MUST;

    // A second BIST on link 3
    ring_write(3, CMD, 32'h2);
    ring_read(3, STATUS, data);
    if (data[3:2] !== 2'b01)
      fail($sformatf("second BIST of link 3 shows STATUS %h, expected busy and not done", data));
    wait_status(3, 3, 1'b1, 200);
    ring_read(3, STATUS, data);
    if (data[4] !== 1'b0 || data[2] !== 1'b0)
      fail($sformatf("second BIST of link 3 failed or still busy (STATUS %h)", data));

    for (int k = 0; k < LINKS; k++) begin
      if (k == 1)
        continue;
      @(negedge clk);
      accept_rule[k] = EITHER;
      ring_write(k, CTRL, 32'h7);
      @(negedge clk);
      accept_rule[k] = MUST;
    end
    wait_cycles(300);
    stop_followers();
    for (int k = 0; k < LINKS; k++) begin
      check_partition_counters(k, data, 0);
      // two to lock after the reset and two after BIST, and the one or two taken last before checking stopped
      if (unlocked_at_stop[k] < 1 || unlocked_at_stop[k] > 2 || expected_unlocked[k] != 4 + unlocked_at_stop[k])
        fail($sformatf("link %0d saw %0d unlocked flits around its BIST, %0d of them before it, expected 4 and 1 or 2",
                       k, expected_unlocked[k], unlocked_at_stop[k]));
    end
  endtask

  // Error patterns of every kind, then the error logs frozen and read back with every byte counter
  task automatic run_errors();
    int miscorrected;
    for (int k = 0; k < LINKS; k++)
      error_count[k] = -1;
    drop_at[3] = 90;
    begin_run();
    wait_cycles(200);
    @(negedge clk);
    error_mode[0] = LOG_PATTERN;
    error_mode[1] = UNCORRECTABLE;
    error_mode[2] = MISCORRECT;
    error_mode[3] = MIXED;
    wait_cycles(800);

    // The log reads 0 until it is frozen; then the words before the freeze read back
    for (int k = 0; k < LINKS; k++)
      expect_register(k, LOG_DATA + 11'(k), 32'h0, "LOG_DATA while not frozen");
    for (int k = 0; k < LINKS; k++)
      freeze_log(k);
    wait_cycles(100);
    stop_followers();
    for (int k = 0; k < LINKS; k++)
      check_log_tail(k, 4);
    final_checks(-1, 2);

    miscorrected = expected_by_lane[2][1][3];
    if (miscorrected < 256 || expected_crc[1] == 0 || expected_uncorrectable[1] == 0 || expected_lock_losses[3] != 1)
      fail($sformatf("errors run: %0d miscorrected bytes in lane 3 of link 2, %0d uncorrectable flits on link 1, %0d lock losses on link 3",
                     miscorrected, expected_uncorrectable[1], expected_lock_losses[3]));
  endtask

  // Register writes in traffic: CMD.drop_lock, a transmitter restart with new CTRL and SEED (idle flits by
  // idle_mask on link 1, idle flits only from a zero seed on link 2), tx_ready stalls and CMD.clear_counters
  task automatic run_control();
    logic [31:0] data;
    for (int k = 0; k < LINKS; k++)
      error_count[k] = -1;
    begin_run();
    wait_cycles(200);
    for (int k = 0; k < LINKS; k++)
      expect_register(k, CTRL, 32'h7, "CTRL");
    expect_register(0, SEED, 32'h1, "SEED");

    // Receive paths idle and every transmitter stalled at random
    for (int k = 0; k < LINKS; k++)
      pause_follower(k);
    for (int k = 0; k < LINKS; k++) begin
      @(negedge clk);
      stall[k] = 1'b1;
      ring_read(k, STATUS, data);
      if (data[0] !== 1'b1 || !generator_locked[k])
        fail($sformatf("link %0d not locked before the register writes (STATUS %h)", k, data));
    end

    ring_write(0, CMD, 32'h4);
    generator_locked[0] = 1'b0;
    ring_read(0, STATUS, data);
    if (data[0] !== 1'b0)
      fail($sformatf("link 0 still locked after CMD.drop_lock (STATUS %h)", data));
    expect_register(0, CMD, 32'h0, "CMD");

    restart_transmit(1, 32'h0000_0305, 32'h1234_5678);
    restart_transmit(2, 32'h0000_0001, 32'h0);
    wait_cycles(200);
    for (int k = 0; k < LINKS; k++) begin
      @(negedge clk);
      stall[k] = 1'b0;
      tx_ready[k] = 1'b1;
    end
    wait_cycles(20);
    for (int k = 0; k < LINKS; k++)
      resume_follower(k);
    wait_cycles(400);

    pause_follower(0);
    clear_counters(0);
    resume_follower(0);
    wait_cycles(300);
    final_checks(-1, 1);
    if (expected_lock_losses[1] != 1 || expected_lock_losses[2] != 1 || expected_lock_losses[3] != 1)
      fail("control run: a restarted or stalled transmitter did not cost its link the lock");

    // The top's CMD.clear_counters, with no traffic left
    ring_write(TOP_HOP, CMD, 32'h1);
    expect_register(TOP_HOP, CMD, 32'h0, "CMD");
    for (int k = 0; k < LINKS; k++)
      expect_register(TOP_HOP, RECORDS_RECEIVED + 11'(k), 32'h0, "records_received after CMD.clear_counters");
    expect_register(TOP_HOP, ERRORED_FLITS + 11'(3), 32'h0, "errored_flits after CMD.clear_counters");
    expect_register(TOP_HOP, HISTORY_WRITES, 32'h0, "history_writes after CMD.clear_counters");
    expect_register(TOP_HOP, HISTOGRAM_UPDATES, 32'h0, "histogram_updates after CMD.clear_counters");
  endtask

  // Main sequence
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= seed * 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 1;
    if (RECORDS > 2)
      fail($sformatf("the error-log model loses no record to a full queue, which needs RECORDS_PER_BEAT <= 2, not %0d",
                     RECORDS));

    case (test_name)
      "workload": run_workload();
      "skew": run_skew();
      "histogram": run_histogram();
      "history": run_history();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "bist": run_bist();
      "errors": run_errors();
      "control": run_control();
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
    if (reset_samples < 4 * 90)
      fail($sformatf("only %0d port samples checked in core reset", reset_samples));
    $display("checked %0d tx_ flits, %0d cor_ beats, %0d flits, %0d ring accesses, %0d history entries, %0d histogram bins, %0d log words, %0d port samples in reset",
             tx_flits_checked, beats_checked, latency_count, ring_accesses, history_entries_checked,
             histogram_bins_checked, log_words_checked, reset_samples);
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
