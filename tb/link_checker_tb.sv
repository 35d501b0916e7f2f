// Self-checking bench of the link partition
`timescale 1ns/1ps

module link_checker_tb;

  import holme_pkg::RX_LATENCY;
  import holme_pkg::RECORDS_PER_BEAT;
  import holme_pkg::RING_OP_DONE;
  import holme_pkg::RING_OP_READ;
  import holme_pkg::RING_OP_WRITE;
  import flit_lib_pkg::*;

  typedef class Record;

  // Receive timing
  localparam int LATENCY = RX_LATENCY;
  localparam int RESET_SLACK = 3;
  localparam int CLEAR_CYCLES = 256;
  localparam int CLEAR_SLACK = 16;
  localparam int LOCK_BEFORE = 8;
  localparam int LOCK_AFTER = 16;

  // Run lengths
  localparam int SWEEP_CYCLES = 60;
  localparam int BURST_FLITS = 5;
  localparam int PAIR_FLITS = 37;
  localparam int PAUSE_FLITS = 90;
  localparam int LONG_HOLD_FLITS = 4300;

  // Bench limits
  localparam int RING_TIMEOUT = 300;
  localparam int WATCHDOG_CYCLES = 250000;
  localparam int MAX_ERRORS = 25;

  // Partition registers
  localparam bit [10:0] R_ID = 11'h000;
  localparam bit [10:0] R_CTRL = 11'h001;
  localparam bit [10:0] R_SEED = 11'h002;
  localparam bit [10:0] R_CMD = 11'h003;
  localparam bit [10:0] R_STATUS = 11'h004;
  localparam bit [10:0] R_LOG_ADDR = 11'h005;
  localparam bit [10:0] R_LOG_WPTR = 11'h006;
  localparam bit [10:0] R_LOG_DATA = 11'h008;
  localparam int C_CHECKED = 'h010;
  localparam int C_UNLOCKED = 'h011;
  localparam int C_IGNORED = 'h012;
  localparam int C_FRAMING = 'h013;
  localparam int C_CRC = 'h014;
  localparam int C_UNCORRECTABLE = 'h015;
  localparam int C_LOCK_LOSSES = 'h016;
  localparam int C_OVERFLOW = 'h017;
  localparam int C_DROPPED = 'h018;
  localparam int C_PORT_DROPS = 'h019;
  localparam int C_STRAY = 'h01A;
  localparam int C_TX_FLITS = 'h01B;
  localparam bit [31:0] PARTITION_ID = 32'h4C43_0100;
  localparam bit [31:0] CTRL_RESET = 32'h0000_0007;
  localparam bit [31:0] CTRL_CHECK = 32'h0000_0001;
  localparam bit [31:0] CTRL_TX = 32'h0000_0002;
  localparam bit [31:0] CTRL_FREEZE = 32'h0001_0000;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic [255:0] rx_data = '0;
  logic rx_valid = 1'b0;
  logic rx_start = 1'b0;
  logic [255:0] tx_data;
  logic tx_valid;
  logic tx_start;
  logic tx_ready = 1'b0;
  logic [255:0] cor_data;
  logic [31:0] cor_flags;
  logic cor_valid;
  logic cor_start;
  logic [63:0] log_data;
  logic log_valid;
  logic log_ready = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;

  link_checker dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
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
    .log_data(log_data),
    .log_valid(log_valid),
    .log_ready(log_ready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  // Run selection
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real ring_phase_ns = 3.3;

  // Clocks, ring clock at its own phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    real phases [6];
    phases = '{1.3, 2.2, 3.3, 4.1, 6.7, 8.9};
    void'($value$plusargs("seed=%d", seed));
    ring_phase_ns = phases[seed % 6];
    #(ring_phase_ns);
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // Errors
  int cyc = 0;
  int errors = 0;
  bit finished = 1'b0;

  // $finish does not end the calling process in this simulator, so later lines check the flag
  function automatic void finish_fail(string reason);
    if (!finished) begin
      $display("BENCH FAIL %s: %s", test_name, reason);
    end
    finished = 1'b1;
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR cycle %0d: %s", cyc, message);
    if (errors >= MAX_ERRORS) begin
      finish_fail($sformatf("stopped after %0d errors", errors));
    end
  endfunction

  // Received flits as the model sees them
  class Flit;
    int start_cycle = 0;
    bit accepted = 1'b0;
    bit tentative = 1'b0;
    bit resolved = 1'b0;
    int nbeats = 0;
    bit framing = 1'b0;
    flit_t raw = '0;
    flit_t corrected = '0;
    flit_t expected = '0;
    bit locked = 1'b0;
    bit crc_ok = 1'b0;
    bit mismatch = 1'b0;
    bit [2:0] corrected_flags = '0;
    bit [2:0] uncorrectable_flags = '0;
    bit [31:0] flags [8];
    bit [23:0] header_number = '0;
    bit [30:0] header_seed = '0;
    bit [1:0] byte_class [256];
    int class_count [4];
    int beat_records [8];
    Record record;

    // Correction, CRC and classes of a complete flit
    function void analyze();
      flit_result_t result;
      result = check_flit(raw, locked ? expected : raw);
      corrected = result.corrected;
      crc_ok = result.crc_ok;
      mismatch = locked && result.mismatch;
      corrected_flags = result.corrected_flags;
      uncorrectable_flags = result.uncorrectable_flags;
      header_number = corrected[31:8];
      header_seed = corrected[62:32];
      byte_class = result.byte_class;
      class_count = result.class_count;
      for (int i = 0; i < FLIT_BYTES; i++) begin
        flags[i / 32][i % 32] = raw[8*i +: 8] != corrected[8*i +: 8];
      end
    endfunction

    function void no_flags();
      for (int b = 0; b < FLIT_BEATS; b++) begin
        flags[b] = '0;
      end
      corrected = raw;
    endfunction

    // Records of the first errored bytes of each beat, and the overflow
    function int byte_records(int records_per_beat, ref bit [63:0] records [$]);
      int taken;
      int overflow;
      overflow = 0;
      taken = 0;
      for (int i = 0; i < FLIT_BYTES; i++) begin
        if (i % BEAT_BYTES == 0) begin
          taken = 0;
          beat_records[i / BEAT_BYTES] = 0;
        end
        if (byte_class[i] != CLEAN) begin
          if (taken < records_per_beat) begin
            taken++;
            beat_records[i / BEAT_BYTES]++;
            records.push_back(byte_record(header_number, i, byte_class[i], raw[8*i +: 8], corrected[8*i +: 8],
                                          expected[8*i +: 8]));
          end else begin
            overflow++;
          end
        end
      end
      return overflow;
    endfunction

    function beat_t output_beat(int b);
      return framing ? raw[256*b +: 256] : corrected[256*b +: 256];
    endfunction

    static function string differing_bytes(beat_t a, beat_t b);
      string s;
      s = "";
      for (int p = 0; p < 32; p++) begin
        if (a[8*p +: 8] != b[8*p +: 8]) begin
          s = {s, $sformatf(" %0d(%h/%h)", p, a[8*p +: 8], b[8*p +: 8])};
        end
      end
      return s;
    endfunction
  endclass

  class Record;
    bit [63:0] value = '0;
    bit [63:0] mask = '1;
    bit complete = 1'b0;
    bit optional = 1'b0;
    Flit flit;
  endclass

  class CorEvent;
    Flit flit;
    int beat = 0;
    bit optional = 1'b0;
  endclass

  typedef struct packed {
    bit valid;
    bit start;
    beat_t data;
  } slot_t;

  class RxItem;
    slot_t slots [$];
    int not_before = 0;
    bit exact = 1'b0;
    bit open_end = 1'b0;
  endclass

  // Model state
  bit [31:0] ctrl = CTRL_RESET;
  bit [31:0] seed_register = 32'h1;
  bit model_locked = 1'b0;
  bit [23:0] gen_number = '0;
  bit [30:0] gen_seed = 31'h1;
  Flit current;
  Flit lock_pending [$];
  CorEvent cor_expect [int];
  Record records_expected [$];
  bit [63:0] records_received [$];
  bit allow_port_drops = 1'b0;
  int port_drops = 0;
  bit [63:0] log_expected [$];
  bit log_maybe [$];
  bit log_droppable [$];
  int queue_backlog = 0;
  int queue_cycle = 0;
  bit freeze_uncertain = 1'b0;
  int maybe_pending = 0;
  int maybe_skipped = 0;
  int log_next_word = 0;
  int freeze_drops = 0;
  int full_drops_seen = 0;
  int full_drops_possible = 0;
  longint count_low [int];
  longint count_high [int];
  int latency_min = 1000;
  int latency_max = -1;
  int flits_compared = 0;
  bit tentative_accepted = 1'b0;
  int first_accepted_after_reset = -1;

  // Reset state
  bit core_reset_low = 1'b1;
  int reset_fall = 0;
  int reset_rise = -1000;
  int clear_from = 0;
  int clear_to = 0;
  bit rst_n_target = 1'b0;
  int rise_at = -1;

  // Transmit reference
  bit hold_tx = 1'b0;
  bit tx_force_ready = 1'b0;
  bit stall_mode = 1'b0;
  bit stall_state = 1'b1;
  int stall_run = 0;
  bit [23:0] tx_number = '0;
  bit [30:0] tx_seed = 31'h1;
  bit [30:0] tx_next_seed = 31'h1;
  flit_t tx_flit = '0;
  int tx_beat = 0;
  bit tx_restart_armed = 1'b1;
  bit [30:0] tx_restart_seed = 31'h1;
  bit tx_must_idle = 1'b0;
  bit prev_tx_valid = 1'b0;
  bit prev_tx_ready = 1'b0;
  bit prev_tx_start = 1'b0;
  beat_t prev_tx_data = '0;
  int tx_idle_run = 0;
  int tx_transfers = 0;

  // Log port
  bit log_force_ready = 1'b0;
  bit log_hold = 1'b0;
  bit backpressure_mode = 1'b0;
  bit log_state = 1'b1;
  int log_run = 0;
  bit prev_log_valid = 1'b0;
  bit prev_log_ready = 1'b0;
  bit [63:0] prev_log_data = '0;
  int log_low_longest = 0;
  int log_low_current = 0;

  // Follower
  RxItem follower_queue [$];
  slot_t playing [$];
  bit follower_hold = 1'b0;
  bit in_burst = 1'b0;
  bit open_end = 1'b0;
  int burst_min = 4;
  bit capture_request = 1'b0;
  bit capture_on = 1'b0;
  int capture_index = 0;
  int capture_beats = 0;
  flit_t capture_flit = '0;
  int last_rx_valid = 0;
  int phase = 0;
  int burst_first = 0;
  int pairs_first = 0;

  // Generated stream
  bit [23:0] source_number = '0;
  bit [30:0] source_seed = 31'h1;

  // Line rate window
  bit measure_on = 1'b0;
  int measure_cycles = 0;
  int measure_valid = 0;

  // Ring side
  bit [15:0] ring_words [$];
  int ring_frame_run = 0;
  bit ring_expect = 1'b0;
  int ring_cycle = 0;
  bit ring_reset_low = 1'b1;
  int ring_reset_fall = 0;
  int ring_accesses = 0;

  // Flit cache
  flit_t cache_flit [bit [55:0]];
  bit [30:0] cache_next [bit [55:0]];

  function automatic flit_t get_flit(bit payload, bit [23:0] n, bit [30:0] s, output bit [30:0] next_seed);
    bit [55:0] key;
    bit [30:0] after;
    key = {payload, n, s};
    if (!cache_flit.exists(key)) begin
      if (cache_flit.num() > 512) begin
        cache_flit.delete();
        cache_next.delete();
      end
      cache_flit[key] = build_flit(payload, n, s, after);
      cache_next[key] = after;
    end
    next_seed = cache_next[key];
    return cache_flit[key];
  endfunction

  function automatic beat_t random_beat();
    beat_t b;
    for (int w = 0; w < 8; w++) begin
      b[32*w +: 32] = $urandom;
    end
    return b;
  endfunction

  // Counters of the model, as a range where the specification leaves a choice
  function automatic void count(int address, int amount = 1);
    count_low[address] += amount;
    count_high[address] += amount;
  endfunction

  function automatic void count_maybe(int address, int amount = 1);
    count_high[address] += amount;
  endfunction

  function automatic void clear_model_counters();
    for (int a = 'h010; a <= 'h01B; a++) begin
      count_low[a] = 0;
      count_high[a] = 0;
    end
    for (int a = 'h020; a <= 'h02B; a++) begin
      count_low[a] = 0;
      count_high[a] = 0;
    end
    for (int a = 'h030; a <= 'h038; a++) begin
      count_low[a] = 0;
      count_high[a] = 0;
    end
    port_drops = 0;
    maybe_pending = 0;
    maybe_skipped = 0;
    freeze_drops = 0;
    full_drops_seen = 0;
    full_drops_possible = 0;
  endfunction

  // Lock decisions
  function automatic void apply_lock_event(Flit f);
    if (!model_locked) begin
      model_locked = 1'b1;
      gen_number = f.header_number + 24'd2;
      gen_seed = prbs31_advance(f.header_seed, 2 * FLIT_STEPS);
    end else if (f.locked && f.mismatch) begin
      model_locked = 1'b0;
      f.record.value[1] = 1'b1;
      count(C_LOCK_LOSSES);
    end
    f.record.complete = 1'b1;
  endfunction

  function automatic void apply_lock_events(int t);
    while (lock_pending.size() > 0 && lock_pending[0].start_cycle + LOCK_AFTER <= t) begin
      apply_lock_event(lock_pending.pop_front());
    end
  endfunction

  // A start between a lock decision's earliest and latest cycle sees either state, so the stimulus avoids it
  function automatic void check_lock_window(int t);
    bit locked_then;
    bit changes;
    locked_then = model_locked;
    foreach (lock_pending[i]) begin
      changes = !locked_then || (lock_pending[i].locked && lock_pending[i].mismatch);
      if (changes && t > lock_pending[i].start_cycle + LOCK_BEFORE) begin
        fail($sformatf("bench stimulus: flit start %0d cycles after a lock decision flit", t - lock_pending[i].start_cycle));
      end
      if (!locked_then) begin
        locked_then = 1'b1;
      end else if (lock_pending[i].locked && lock_pending[i].mismatch) begin
        locked_then = 1'b0;
      end
    end
  endfunction

  // Flit start
  function automatic Flit open_flit(int t);
    Flit f;
    bit [30:0] next_seed;
    f = new();
    f.start_cycle = t;
    if (!ctrl[0] || t < clear_from) begin
      f.resolved = 1'b1;
      count(C_IGNORED);
      return f;
    end
    if (t <= clear_to) begin
      f.tentative = 1'b1;
      if (model_locked) begin
        fail("bench stimulus: locked at the end of the clear");
      end
    end else begin
      f.accepted = 1'b1;
      f.resolved = 1'b1;
    end
    check_lock_window(t);
    f.locked = model_locked;
    if (model_locked) begin
      f.expected = get_flit(flit_is_payload(gen_number, ctrl[2], ctrl[15:8]), gen_number, gen_seed, next_seed);
      gen_number++;
      gen_seed = next_seed;
    end
    return f;
  endfunction

  function automatic void add_beat(Flit f, beat_t data, int t);
    CorEvent e;
    f.raw[256*f.nbeats +: 256] = data;
    if (f.accepted || f.tentative) begin
      e = new();
      e.flit = f;
      e.beat = f.nbeats;
      cor_expect[t + LATENCY] = e;
    end
    f.nbeats++;
  endfunction

  function automatic void account_framing(Flit f);
    count(C_FRAMING);
    if (!f.locked) begin
      count(C_UNLOCKED);
    end
    count_maybe(C_UNCORRECTABLE);
  endfunction

  // Records above the queue's drain of two a cycle, carried from beat to beat. A record can find the queue full only
  // while earlier beats have left such a backlog, so the records of a lone errored beat are never lost.
  function automatic bit queue_busy(int t, int arrivals);
    bit busy;
    queue_backlog -= 2 * (t - queue_cycle - 1);
    if (queue_backlog < 0) begin
      queue_backlog = 0;
    end
    busy = queue_backlog > 0;
    queue_backlog += arrivals - 2;
    if (queue_backlog < 0) begin
      queue_backlog = 0;
    end
    queue_cycle = t;
    return busy;
  endfunction

  function automatic void select_records(Flit f);
    bit [63:0] records [$];
    bit frozen;
    bit busy;
    int next;
    count(C_OVERFLOW, f.byte_records(RECORDS_PER_BEAT, records));
    frozen = ctrl[16] && !freeze_uncertain;
    next = 0;
    for (int b = 0; b < FLIT_BEATS; b++) begin
      busy = queue_busy(f.start_cycle + b, frozen ? 0 : f.beat_records[b]);
      for (int k = 0; k < f.beat_records[b]; k++) begin
        if (frozen) begin
          freeze_drops++;
        end else begin
          log_expected.push_back(records[next]);
          log_maybe.push_back(freeze_uncertain);
          log_droppable.push_back(busy);
          if (freeze_uncertain) begin
            maybe_pending++;
          end
          if (busy) begin
            full_drops_possible++;
          end
        end
        next++;
      end
    end
  endfunction

  // Flit end: classes, counters, records and its lock decision
  function automatic void close_flit(Flit f);
    Record r;
    flit_record_t fr;
    int c;
    if (!(f.accepted || f.tentative)) begin
      return;
    end
    r = new();
    r.flit = f;
    f.record = r;
    fr = '0;
    if (f.framing) begin
      fr.number = f.raw[23:8];
      fr.framing = 1'b1;
      fr.locked = f.locked;
      fr.payload = f.raw[7:0] == 8'h01;
      r.value = fr;
      r.mask = '1;
      r.mask[11:9] = 3'b000;
      r.mask[5] = 1'b0;
      r.complete = 1'b1;
      f.no_flags();
      if (!f.tentative) begin
        account_framing(f);
      end
    end else begin
      if (f.tentative) begin
        fail("bench stimulus: a flit at the end of the clear must be a framing error");
      end
      f.analyze();
      if (!f.crc_ok) begin
        count(C_CRC);
      end
      if (f.uncorrectable_flags != 0) begin
        count(C_UNCORRECTABLE);
      end
      if (f.locked) begin
        count(C_CHECKED);
        for (int i = 0; i < FLIT_BYTES; i++) begin
          c = f.byte_class[i];
          if (c != 0) begin
            count('h020 + 4 * (c - 1) + lane_of(i));
            count('h030 + 3 * (c - 1) + interleave_of(i));
          end
        end
        select_records(f);
        fr.errored = 9'(FLIT_BYTES - f.class_count[0]);
        fr.corrected = 9'(f.class_count[1]);
        fr.miscorrected = 9'(f.class_count[2]);
        fr.uncorrected = 9'(f.class_count[3]);
      end else begin
        count(C_UNLOCKED);
      end
      fr.number = f.header_number[15:0];
      fr.uncorrectable_flags = f.uncorrectable_flags;
      fr.corrected_flags = f.corrected_flags;
      fr.crc_ok = f.crc_ok;
      fr.locked = f.locked;
      fr.payload = f.corrected[7:0] == 8'h01;
      r.value = fr;
      r.mask = '1;
      r.complete = !f.crc_ok;
      if (f.crc_ok) begin
        lock_pending.push_back(f);
      end
    end
    records_expected.push_back(r);
  endfunction

  function automatic void stray_beat(int t);
    if (t < reset_rise + RESET_SLACK) begin
      count_maybe(C_STRAY);
    end else begin
      count(C_STRAY);
    end
  endfunction

  // One cycle of the receive pins
  function automatic void model_rx(int t, slot_t s);
    if (s.valid) begin
      last_rx_valid = t;
    end
    if (core_reset_low) begin
      return;
    end
    if (t < reset_rise + 2) begin
      if (s.valid && s.start && t != reset_rise) begin
        fail("bench stimulus: flit start inside the reset release");
      end
      return;
    end
    if (s.valid && s.start) begin
      if (t < reset_rise + RESET_SLACK) begin
        fail("bench stimulus: flit start inside the reset release");
      end
      if (current != null) begin
        current.framing = 1'b1;
        close_flit(current);
      end
      current = open_flit(t);
      add_beat(current, s.data, t);
    end else if (s.valid) begin
      if (current != null) begin
        add_beat(current, s.data, t);
      end else begin
        stray_beat(t);
      end
    end else if (current != null) begin
      current.framing = 1'b1;
    end
    if (current != null && current.nbeats == FLIT_BEATS) begin
      close_flit(current);
      current = null;
    end
  endfunction

  // Core reset edges
  function automatic void core_reset_fall(int t);
    int keys [$];
    core_reset_low = 1'b1;
    reset_fall = t;
    foreach (cor_expect[c]) begin
      keys.push_back(c);
    end
    foreach (keys[k]) begin
      if (keys[k] >= t + RESET_SLACK) begin
        cor_expect.delete(keys[k]);
      end else if (keys[k] >= t) begin
        cor_expect[keys[k]].optional = 1'b1;
      end
    end
    foreach (records_expected[i]) begin
      records_expected[i].optional = 1'b1;
      if (!records_expected[i].complete) begin
        records_expected[i].complete = 1'b1;
        records_expected[i].mask[1] = 1'b0;
      end
    end
    current = null;
    lock_pending.delete();
    model_locked = 1'b0;
    ctrl = CTRL_RESET;
    seed_register = 32'h1;
    clear_model_counters();
    log_expected.delete();
    log_maybe.delete();
    log_droppable.delete();
    queue_backlog = 0;
    log_next_word = 0;
    capture_on = 1'b0;
    capture_request = 1'b0;
    tx_must_idle = 1'b0;
  endfunction

  function automatic void core_reset_rise(int t);
    core_reset_low = 1'b0;
    reset_rise = t;
    clear_from = t + CLEAR_CYCLES;
    clear_to = t + CLEAR_CYCLES + CLEAR_SLACK;
    tx_restart_armed = 1'b1;
    tx_restart_seed = 31'h1;
    tx_beat = 0;
    tentative_accepted = 1'b0;
    first_accepted_after_reset = -1;
  endfunction

  // cor_ pins against the model
  function automatic void check_cor(int t, bit valid, bit start, beat_t data, bit [31:0] flags);
    CorEvent e;
    Flit f;
    beat_t expected_data;
    if (t < RESET_SLACK) begin
      return;
    end
    if (!cor_expect.exists(t)) begin
      if (valid) begin
        fail($sformatf("cor_valid without a received beat %0d cycles earlier", LATENCY));
      end
      return;
    end
    e = cor_expect[t];
    cor_expect.delete(t);
    f = e.flit;
    if (f.tentative && !f.resolved && e.beat == 0) begin
      f.resolved = 1'b1;
      f.accepted = valid && start;
      if (f.accepted) begin
        if (!tentative_accepted) begin
          first_accepted_after_reset = f.start_cycle;
          $display("NOTE first flit taken %0d cycles after rst_n rose", f.start_cycle - reset_rise);
        end
        tentative_accepted = 1'b1;
        account_framing(f);
      end else begin
        if (tentative_accepted) begin
          fail("flit ignored after an earlier flit was taken at the end of the clear");
        end
        count(C_IGNORED);
      end
    end
    if (f.tentative && !f.accepted) begin
      if (valid) begin
        fail("cor_valid for an ignored flit");
      end
      return;
    end
    if (!valid) begin
      if (!e.optional) begin
        fail($sformatf("missing cor beat %0d of the flit started at cycle %0d", e.beat, f.start_cycle));
      end
      return;
    end
    expected_data = f.output_beat(e.beat);
    if (start != (e.beat == 0)) begin
      fail($sformatf("cor_start %0d on beat %0d", start, e.beat));
    end
    if (data != expected_data) begin
      fail($sformatf("cor_data of beat %0d (flit at %0d, framing %0d, locked %0d): differs in bytes %s", e.beat,
                     f.start_cycle, f.framing, f.locked, Flit::differing_bytes(data, expected_data)));
    end
    if (flags != (f.framing ? 32'h0 : f.flags[e.beat])) begin
      fail($sformatf("cor_flags of beat %0d: %h, expected %h", e.beat, flags, f.framing ? 32'h0 : f.flags[e.beat]));
    end
    if (start && e.beat == 0) begin
      if (t - f.start_cycle < latency_min) begin
        latency_min = t - f.start_cycle;
      end
      if (t - f.start_cycle > latency_max) begin
        latency_max = t - f.start_cycle;
      end
      flits_compared++;
    end
  endfunction

  // tx_ pins against the transmit reference
  function automatic void check_tx(int t, bit valid, bit start, beat_t data, bit ready);
    bit quiet;
    if (t < RESET_SLACK) begin
      return;
    end
    quiet = core_reset_low ? (t >= reset_fall + RESET_SLACK) : (t < reset_rise + 2);
    if (quiet && valid) begin
      fail("tx_valid while the core is in reset");
    end
    if (!core_reset_low && t > reset_rise + RESET_SLACK && prev_tx_valid && !prev_tx_ready) begin
      if (!valid || start != prev_tx_start || data != prev_tx_data) begin
        fail("tx_ beat changed while tx_ready was low");
      end
    end
    if (tx_must_idle && valid) begin
      fail("tx_valid while tx_enable = 0");
    end
    tx_idle_run = valid ? 0 : tx_idle_run + 1;
    if (valid && ready && !quiet) begin
      tx_transfers++;
      if (tx_restart_armed) begin
        tx_restart_armed = 1'b0;
        tx_number = '0;
        tx_seed = tx_restart_seed;
        tx_beat = 0;
      end
      if (tx_beat == 0) begin
        tx_flit = get_flit(flit_is_payload(tx_number, ctrl[2], ctrl[15:8]), tx_number, tx_seed, tx_next_seed);
        if (!core_reset_low) begin
          count(C_TX_FLITS);
        end
      end
      if (start != (tx_beat == 0)) begin
        fail($sformatf("tx_start %0d on beat %0d of flit %0d", start, tx_beat, tx_number));
      end
      if (data != get_beat(tx_flit, tx_beat)) begin
        fail($sformatf("tx_data of flit %0d beat %0d differs in bytes %s", tx_number, tx_beat,
                       Flit::differing_bytes(data, get_beat(tx_flit, tx_beat))));
      end
      capture_beat(data, start);
      tx_beat++;
      if (tx_beat == FLIT_BEATS) begin
        tx_beat = 0;
        tx_number++;
        tx_seed = tx_next_seed;
      end
    end
    prev_tx_valid = valid;
    prev_tx_ready = ready;
    prev_tx_start = start;
    prev_tx_data = data;
  endfunction

  // log_ pins against the expected flit records
  function automatic void check_log(int t, bit valid, bit [63:0] data, bit ready);
    bit quiet;
    if (t < RESET_SLACK) begin
      return;
    end
    quiet = core_reset_low ? (t >= reset_fall + RESET_SLACK) : (t < reset_rise + 2);
    if (quiet && valid) begin
      fail("log_valid while the core is in reset");
    end
    if (!core_reset_low && t > reset_rise + RESET_SLACK && prev_log_valid && !prev_log_ready) begin
      if (!valid || data != prev_log_data) begin
        fail("log_ record changed while log_ready was low");
      end
    end
    if (valid && ready && !quiet) begin
      records_received.push_back(data);
    end
    prev_log_valid = valid;
    prev_log_ready = ready;
    prev_log_data = data;
    match_records();
    if (core_reset_low && t == reset_fall + RESET_SLACK) begin
      records_expected.delete();
      if (records_received.size() != 0) begin
        fail($sformatf("flit record %h at a core reset matches no flit", records_received[0]));
        records_received.delete();
      end
    end
  endfunction

  function automatic bit record_matches(bit [63:0] got, Record r);
    return (got & r.mask) == (r.value & r.mask);
  endfunction

  function automatic void match_records();
    bit [63:0] got;
    Record r;
    int found;
    forever begin
      while (records_expected.size() > 0 && records_expected[0].flit != null && records_expected[0].flit.tentative
             && records_expected[0].flit.resolved && !records_expected[0].flit.accepted) begin
        void'(records_expected.pop_front());
      end
      if (records_received.size() == 0) begin
        return;
      end
      got = records_received[0];
      if (records_expected.size() == 0) begin
        fail($sformatf("flit record %h without a flit", got));
        void'(records_received.pop_front());
        continue;
      end
      r = records_expected[0];
      if (r.flit != null && r.flit.tentative && !r.flit.resolved) begin
        return;
      end
      if (!r.complete) begin
        return;
      end
      if (record_matches(got, r)) begin
        void'(records_expected.pop_front());
        void'(records_received.pop_front());
        continue;
      end
      found = -1;
      if (allow_port_drops || r.optional) begin
        for (int k = 1; k < records_expected.size() && found < 0; k++) begin
          if (!records_expected[k].complete) begin
            break;
          end
          if (record_matches(got, records_expected[k])) begin
            found = k;
          end
        end
      end
      if (found > 0) begin
        for (int k = 0; k < found; k++) begin
          if (!records_expected[0].optional) begin
            port_drops++;
          end
          void'(records_expected.pop_front());
        end
        continue;
      end
      fail($sformatf("flit record %h, expected %h (mask %h) for the flit started at cycle %0d", got, r.value, r.mask,
                     r.flit == null ? -1 : r.flit.start_cycle));
      void'(records_expected.pop_front());
      void'(records_received.pop_front());
    end
  endfunction

  // Follower, which captures whole transmitted flits and sends them on by plan
  function automatic void capture_beat(beat_t data, bit start);
    if (start && capture_request) begin
      capture_on = 1'b1;
    end
    if (!capture_on) begin
      return;
    end
    if (start) begin
      capture_beats = 0;
    end
    capture_flit[256*capture_beats +: 256] = data;
    capture_beats++;
    if (capture_beats == FLIT_BEATS) begin
      capture_beats = 0;
      plan_flit(capture_index, capture_flit);
      capture_index++;
    end
  endfunction

  function automatic slot_t follower_next(int t);
    slot_t s;
    RxItem item;
    // A truncated flit ends only at the next start, so the follower never holds right after one
    if (playing.size() == 0 && (!follower_hold || open_end) && follower_queue.size() > 0) begin
      item = follower_queue[0];
      if (item.not_before <= t && (in_burst || follower_queue.size() >= burst_min || open_end)) begin
        if (item.exact && item.not_before != t) begin
          fail($sformatf("bench stimulus: item for cycle %0d sent late", item.not_before));
        end
        void'(follower_queue.pop_front());
        playing = item.slots;
        open_end = item.open_end;
      end
    end
    if (playing.size() > 0) begin
      s = playing.pop_front();
      in_burst = 1'b1;
    end else begin
      s.valid = 1'b0;
      s.start = 1'b0;
      s.data = random_beat();
      in_burst = 1'b0;
    end
    return s;
  endfunction

  function automatic void add_beats(RxItem item, flit_t f, int nbeats = 8, int gap_after = -1, int gap_length = 0);
    slot_t s;
    for (int b = 0; b < nbeats; b++) begin
      s.valid = 1'b1;
      s.start = b == 0;
      s.data = get_beat(f, b);
      item.slots.push_back(s);
      if (b == gap_after) begin
        for (int g = 0; g < gap_length; g++) begin
          s.valid = 1'b0;
          s.start = 1'b0;
          s.data = random_beat();
          item.slots.push_back(s);
        end
      end
    end
  endfunction

  function automatic void add_idle(RxItem item, int n);
    slot_t s;
    for (int k = 0; k < n; k++) begin
      s.valid = 1'b0;
      s.start = 1'b0;
      s.data = random_beat();
      item.slots.push_back(s);
    end
  endfunction

  function automatic bit item_crc_ok(RxItem item);
    flit_t f;
    flit_result_t result;
    int beats;
    f = '0;
    beats = 0;
    foreach (item.slots[k]) begin
      if (item.slots[k].valid && beats < FLIT_BEATS) begin
        f[256*beats +: 256] = item.slots[k].data;
        beats++;
      end
    end
    result = check_flit(f, f);
    return result.crc_ok;
  endfunction

  function automatic void add_stray(RxItem item, int n);
    slot_t s;
    for (int k = 0; k < n; k++) begin
      s.valid = 1'b1;
      s.start = 1'b0;
      s.data = random_beat();
      item.slots.push_back(s);
    end
  endfunction

  // Error patterns
  class Errors;

    static function flit_t flip(flit_t f, int i, bit [7:0] value);
      return set_byte(f, i, get_byte(f, i) ^ value);
    endfunction

    static function flit_t one_error(flit_t f, int k, int first_byte = 0, int last_byte = 255);
      int i;
      do begin
        i = 3 * $urandom_range(interleave_length(k) - 1) + k;
      end while (i < first_byte || i > last_byte);
      return flip(f, i, 8'($urandom_range(255, 1)));
    endfunction

    static function flit_t one_per_interleave(flit_t f);
      flit_t g;
      g = f;
      for (int k = 0; k < 3; k++) begin
        g = one_error(g, k);
      end
      return g;
    endfunction

    static function flit_t two_errors(flit_t f, int k, int want);
      int j1;
      int j2;
      bit [7:0] e1;
      bit [7:0] e2;
      two_error_pattern(k, want, j1, j2, e1, e2);
      return flip(flip(f, 3 * j1 + k, e1), 3 * j2 + k, e2);
    endfunction

    static function flit_t burst_in_beat(flit_t f, int b, int n);
      flit_t g;
      int p;
      int used [32];
      g = f;
      for (int k = 0; k < 32; k++) begin
        used[k] = 0;
      end
      for (int k = 0; k < n; k++) begin
        do begin
          p = $urandom_range(31);
        end while (used[p] != 0);
        used[p] = 1;
        g = flip(g, 32 * b + p, 8'($urandom_range(255, 1)));
      end
      return g;
    endfunction

    static function flit_t burst_every_beat(flit_t f, int low, int high);
      flit_t g;
      g = f;
      for (int b = 0; b < FLIT_BEATS; b++) begin
        g = burst_in_beat(g, b, $urandom_range(high, low));
      end
      return g;
    endfunction

  endclass

  // Error and framing plan of each run, by captured flit index
  function automatic void plan_flit(int k, flit_t f);
    RxItem item;
    flit_t g;
    bit drop;
    item = new();
    item.not_before = cyc + 1;
    g = f;
    drop = 1'b0;
    if (test_name == "workload" || test_name == "backpressure") begin
      g = Errors::one_per_interleave(f);
      add_beats(item, g);
    end else if (test_name == "classes") begin
      case (k % 8)
        0: g = Errors::one_per_interleave(f);
        1: g = Errors::two_errors(f, $urandom_range(2), 1);
        2: g = Errors::two_errors(f, $urandom_range(2), 2);
        3, 4: begin
          for (int il = 0; il < 3; il++) begin
            g = Errors::one_error(g, il, 224, 255);
          end
        end
        5: g = Errors::one_error(f, $urandom_range(2), 0, 7);
        6: g = Errors::two_errors(Errors::one_error(f, 1), 0, 1);
        default: g = f;
      endcase
      if (k < 2) begin
        g = f;
      end
      add_beats(item, g);
    end else if (test_name == "framing") begin
      g = Errors::one_error(f, $urandom_range(2));
      if (k == 0) begin
        add_stray(item, 2);
      end
      if (k >= 4 && k % 6 == 1) begin
        add_beats(item, g, 8, $urandom_range(6), $urandom_range(3, 1));
      end else if (k >= 4 && k % 6 == 3) begin
        add_beats(item, g, $urandom_range(7, 1));
        item.open_end = 1'b1;
      end else if (k >= 4 && k % 6 == 4) begin
        add_beats(item, g);
        add_stray(item, $urandom_range(2, 1));
      end else if (k >= 4 && k % 6 == 5) begin
        add_beats(item, Errors::one_per_interleave(f), 8, $urandom_range(6), 1);
      end else begin
        add_beats(item, g);
      end
    end else if (test_name == "lock") begin
      if (phase == 0) begin
        if (k == 0 || k == 25) begin
          g = Errors::two_errors(f, 1, 2);
        end else if (k != 1 && k != 2) begin
          g = Errors::one_error(f, $urandom_range(2));
        end
        drop = k == 12 || k == 24;
      end else if (phase == 2) begin
        drop = k == 10;
      end else if (phase == 3) begin
        g = Errors::one_error(f, $urandom_range(2));
        drop = k == 9;
      end
      add_beats(item, g);
    end else if (test_name == "stalls") begin
      if (k % 7 == 3) begin
        g = Errors::two_errors(f, $urandom_range(2), 2);
      end else if (k % 2 == 0) begin
        g = Errors::one_per_interleave(f);
      end
      if (k < 2) begin
        g = f;
      end
      add_beats(item, g);
    end else if (test_name == "records") begin
      case (k % 4)
        0: g = Errors::burst_in_beat(f, $urandom_range(7), $urandom_range(7, 4));
        1: g = Errors::one_error(f, $urandom_range(2), 224, 255);
        3: g = Errors::one_error(Errors::one_error(f, 0, 0, 127), 2, 128, 255);
        default: g = f;
      endcase
      if (k < 2 || (phase == 1 && k % 16 != 0)) begin
        g = f;
      end
      if (phase == 2) begin
        g = (k >= burst_first && k < burst_first + BURST_FLITS) ? Errors::burst_every_beat(f, 5, 10) : f;
      end
      if (phase == 3) begin
        g = f;
        if (k >= pairs_first && k < pairs_first + PAIR_FLITS) begin
          g = Errors::one_error(f, $urandom_range(2));
          if ((k - pairs_first) % 3 == 1) begin
            add_idle(item, $urandom_range(20, 1));
          end
        end
      end
      add_beats(item, g);
    end else if (test_name == "check_pause") begin
      add_beats(item, g);
    end else if (test_name == "reset_core") begin
      if (k >= 2) begin
        g = Errors::one_per_interleave(f);
      end
      add_beats(item, g);
    end else begin
      if (k >= 2 && k % 2 == 0) begin
        g = Errors::one_error(f, $urandom_range(2));
      end
      add_beats(item, g);
    end
    if (!drop) begin
      follower_queue.push_back(item);
    end
  endfunction

  // Drive patterns
  function automatic bit next_tx_ready();
    if (hold_tx) begin
      return 1'b0;
    end
    if (tx_force_ready || !stall_mode) begin
      return 1'b1;
    end
    if (stall_run == 0) begin
      stall_state = $urandom_range(99) < 60;
      stall_run = stall_state ? $urandom_range(12, 1) : $urandom_range(6, 1);
    end
    stall_run--;
    return stall_state;
  endfunction

  function automatic bit next_log_ready();
    if (log_force_ready) begin
      return 1'b1;
    end
    if (log_hold) begin
      return 1'b0;
    end
    if (!backpressure_mode) begin
      return 1'b1;
    end
    if (log_run == 0) begin
      log_state = !log_state;
      log_run = log_state ? $urandom_range(40, 4) : $urandom_range(300, 40);
    end
    log_run--;
    return log_state;
  endfunction

  // One core cycle at the falling edge
  event tick_done;

  function automatic void tick();
    bit s_tx_valid;
    bit s_tx_start;
    beat_t s_tx_data;
    bit s_cor_valid;
    bit s_cor_start;
    beat_t s_cor_data;
    bit [31:0] s_cor_flags;
    bit s_log_valid;
    bit [63:0] s_log_data;
    bit ready_tx;
    bit ready_log;
    slot_t s;
    s_tx_valid = tx_valid;
    s_tx_start = tx_start;
    s_tx_data = tx_data;
    s_cor_valid = cor_valid;
    s_cor_start = cor_start;
    s_cor_data = cor_data;
    s_cor_flags = cor_flags;
    s_log_valid = log_valid;
    s_log_data = log_data;

    if (rise_at == cyc) begin
      rst_n_target = 1'b1;
      rise_at = -1;
    end
    if (rst_n != rst_n_target) begin
      rst_n = rst_n_target;
      if (rst_n_target) begin
        core_reset_rise(cyc);
      end else begin
        core_reset_fall(cyc);
      end
    end

    s = follower_next(cyc);
    rx_valid = s.valid;
    rx_start = s.start;
    rx_data = s.data;
    ready_tx = next_tx_ready();
    ready_log = next_log_ready();
    tx_ready = ready_tx;
    log_ready = ready_log;
    if (!ready_log) begin
      log_low_current++;
      if (log_low_current > log_low_longest) begin
        log_low_longest = log_low_current;
      end
    end else begin
      log_low_current = 0;
    end

    apply_lock_events(cyc);
    check_cor(cyc, s_cor_valid, s_cor_start, s_cor_data, s_cor_flags);
    check_tx(cyc, s_tx_valid, s_tx_start, s_tx_data, ready_tx);
    check_log(cyc, s_log_valid, s_log_data, ready_log);
    model_rx(cyc, s);

    if (measure_on) begin
      measure_cycles++;
      if (s_cor_valid) begin
        measure_valid++;
      end
    end
    if (cyc > WATCHDOG_CYCLES) begin
      finish_fail("watchdog");
    end
    cyc++;
  endfunction

  always @(negedge clk) begin
    tick();
    -> tick_done;
  end

  // Every word at ring_out belongs to an outstanding frame
  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_reset_low) begin
      if (ring_cycle >= ring_reset_fall + 4 && ring_out_valid) begin
        fail("ring_out_valid in ring reset");
      end
      ring_frame_run = 0;
    end else if (ring_out_valid) begin
      ring_frame_run++;
      if (!ring_expect) begin
        fail($sformatf("ring word %h without a frame outstanding", ring_out_data));
      end else begin
        ring_words.push_back(ring_out_data);
      end
    end else begin
      if (ring_frame_run != 0 && ring_frame_run != 3) begin
        fail($sformatf("ring frame of %0d words, ring cycle %0d", ring_frame_run, ring_cycle));
      end
      ring_frame_run = 0;
    end
  end

  // Bench tasks
  task automatic wait_cycles(int n);
    repeat (n) @(tick_done);
  endtask

  task automatic ring_send(bit [15:0] w0, bit [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = w0;
    @(negedge ring_clk);
    ring_in_data = data[31:16];
    @(negedge ring_clk);
    ring_in_data = data[15:0];
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'($urandom);
  endtask

  // Ring master, one process for every frame so that the run tasks stay small
  bit ring_request = 1'b0;
  bit [15:0] ring_request_w0 = '0;
  bit [31:0] ring_request_data = '0;
  bit [15:0] ring_reply [3];
  bit ring_reply_got = 1'b0;

  initial begin
    int waited;
    forever begin
      wait (ring_request);
      if (ring_words.size() != 0) begin
        fail("ring words left from an earlier frame");
        ring_words.delete();
      end
      ring_expect = 1'b1;
      ring_accesses++;
      ring_send(ring_request_w0, ring_request_data);
      waited = 0;
      while (ring_words.size() < 3 && waited < RING_TIMEOUT) begin
        @(negedge ring_clk);
        waited++;
      end
      ring_reply_got = ring_words.size() >= 3;
      for (int k = 0; k < 3; k++) begin
        ring_reply[k] = ring_reply_got ? ring_words.pop_front() : 16'h0;
      end
      @(negedge ring_clk);
      @(negedge ring_clk);
      ring_expect = 1'b0;
      if (ring_words.size() != 0) begin
        fail("extra ring words after a frame");
        ring_words.delete();
      end
      ring_request = 1'b0;
    end
  end

  task automatic ring_access(bit [15:0] w0, bit [31:0] data, output bit [15:0] response [3], output bit got);
    ring_request_w0 = w0;
    ring_request_data = data;
    ring_request = 1'b1;
    wait (!ring_request);
    response = ring_reply;
    got = ring_reply_got;
  endtask

  task automatic ring_read(bit [10:0] address, output bit [31:0] data);
    bit [15:0] response [3];
    bit got;
    ring_access({RING_OP_READ, 3'd0, address}, 32'h0, response, got);
    data = {response[1], response[2]};
    if (!got) begin
      fail($sformatf("ring read of %h: no reply", address));
    end else if (response[0] != {RING_OP_DONE, 3'd0, address}) begin
      fail($sformatf("ring read of %h: reply word 0 is %h", address, response[0]));
    end
  endtask

  task automatic ring_write(bit [10:0] address, bit [31:0] data);
    bit [15:0] response [3];
    bit got;
    ring_access({RING_OP_WRITE, 3'd0, address}, data, response, got);
    if (!got) begin
      fail($sformatf("ring write of %h: no reply", address));
    end else if (response[0] != {RING_OP_DONE, 3'd0, address} || {response[1], response[2]} != data) begin
      fail($sformatf("ring write of %h: reply %h %h %h", address, response[0], response[1], response[2]));
    end
  endtask

  task automatic expect_register(bit [10:0] address, bit [31:0] value, bit [31:0] mask = '1);
    bit [31:0] data;
    ring_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
    end
  endtask

  // The expected generator is held unlocked while check_enable is 0, so a paused check relocks when it resumes
  task automatic write_ctrl(bit [31:0] value);
    ctrl = value & 32'h0001_FF07;
    if (!ctrl[0]) begin
      model_locked = 1'b0;
    end
    ring_write(R_CTRL, value);
  endtask

  // log_freeze changed while traffic runs, so records made near the write may land on either side of it
  task automatic write_freeze_in_traffic(bit freeze);
    freeze_uncertain = 1'b1;
    wait_cycles(48);
    write_ctrl(freeze ? (ctrl | CTRL_FREEZE) : (ctrl & ~CTRL_FREEZE));
    wait_cycles(64);
    freeze_uncertain = 1'b0;
  endtask

  // Reset, then wait for the clear
  task automatic start_run();
    rst_n_target = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_reset_low = 1'b0;
    repeat (3) @(negedge ring_clk);
    @(tick_done);
    rst_n_target = 1'b1;
    wait_cycles(CLEAR_CYCLES + CLEAR_SLACK + 24);
  endtask

  task automatic start_capture();
    capture_index = 0;
    capture_request = 1'b1;
  endtask

  task automatic wait_captured(int n);
    int waited;
    waited = 0;
    while (capture_index < n) begin
      @(tick_done);
      waited++;
      if (waited > 20000) begin
        finish_fail("no transmitted flits");
      end
    end
  endtask

  // Stop traffic and let every flit leave the receive side
  task automatic pause_traffic();
    int waited;
    hold_tx = 1'b1;
    follower_hold = 1'b1;
    log_force_ready = 1'b1;
    while (playing.size() != 0) begin
      @(tick_done);
    end
    while (cyc < last_rx_valid + LATENCY + 48) begin
      @(tick_done);
    end
    waited = 0;
    while ((records_expected.size() != 0 || records_received.size() != 0) && waited < 400) begin
      @(tick_done);
      waited++;
    end
    if (records_expected.size() != 0 && allow_port_drops) begin
      while (records_expected.size() != 0 && records_expected[0].complete) begin
        port_drops++;
        void'(records_expected.pop_front());
      end
    end
    if (records_expected.size() != 0) begin
      fail($sformatf("%0d flit records never came, first for the flit started at cycle %0d", records_expected.size(),
                     records_expected[0].flit == null ? -1 : records_expected[0].flit.start_cycle));
      records_expected.delete();
    end
    if (current != null) begin
      fail("bench stimulus: a flit left open at a pause");
    end
    if (cor_expect.num() != 0) begin
      fail("cor beats still expected after a pause");
    end
    apply_lock_events(cyc + LOCK_AFTER);
  endtask

  task automatic resume_traffic();
    hold_tx = 1'b0;
    follower_hold = 1'b0;
    log_force_ready = 1'b0;
  endtask

  task automatic wait_tx_idle();
    int waited;
    waited = 0;
    tx_force_ready = 1'b1;
    while (tx_idle_run < 64 && waited < 3000) begin
      @(tick_done);
      waited++;
    end
    if (tx_idle_run < 64) begin
      fail("transmit side did not stop after tx_enable fell");
    end
    if (tx_beat != 0) begin
      fail($sformatf("transmit side stopped after beat %0d of a flit", tx_beat));
    end
    tx_must_idle = 1'b1;
    tx_force_ready = 1'b0;
  endtask

  // New transmit sequence: stop, optionally set SEED, start with new CTRL
  task automatic restart_tx(bit [31:0] new_ctrl, bit write_seed, bit [31:0] new_seed);
    capture_request = 1'b0;
    capture_on = 1'b0;
    pause_traffic();
    hold_tx = 1'b0;
    write_ctrl(ctrl & ~CTRL_TX);
    wait_tx_idle();
    if (write_seed) begin
      ring_write(R_SEED, new_seed);
      seed_register = new_seed & 32'h7FFF_FFFF;
    end
    tx_must_idle = 1'b0;
    tx_restart_seed = seed_from_register(seed_register);
    tx_restart_armed = 1'b1;
    start_capture();
    write_ctrl(new_ctrl);
    resume_traffic();
  endtask

  task automatic check_status();
    bit [31:0] status;
    ring_read(R_STATUS, status);
    if (status[0] != model_locked || status[1] || status[2]) begin
      fail($sformatf("STATUS %h: locked %0d expected, not clearing, BIST idle", status, model_locked));
    end
  endtask

  // Every counter against the model, with traffic paused
  task automatic check_counters();
    bit [31:0] value;
    longint low;
    longint high;
    int addresses [$];
    for (int a = 'h010; a <= 'h01B; a++) begin
      addresses.push_back(a);
    end
    for (int a = 'h020; a <= 'h02B; a++) begin
      addresses.push_back(a);
    end
    for (int a = 'h030; a <= 'h038; a++) begin
      addresses.push_back(a);
    end
    count_low[C_PORT_DROPS] = port_drops;
    count_high[C_PORT_DROPS] = port_drops;
    count_low[C_DROPPED] = freeze_drops + full_drops_seen + maybe_skipped;
    count_high[C_DROPPED] = freeze_drops + full_drops_seen + maybe_skipped + full_drops_possible + maybe_pending;
    $display("NOTE counters: checked %0d unlocked %0d ignored %0d framing %0d crc %0d uncorrectable %0d lock_losses %0d",
             count_low[C_CHECKED], count_low[C_UNLOCKED], count_low[C_IGNORED], count_low[C_FRAMING], count_low[C_CRC],
             count_low[C_UNCORRECTABLE], count_low[C_LOCK_LOSSES]);
    $display("NOTE counters: overflow %0d dropped %0d port_drops %0d stray %0d-%0d tx %0d bytes %0d/%0d/%0d",
             count_low[C_OVERFLOW], count_low[C_DROPPED], count_low[C_PORT_DROPS], count_low[C_STRAY],
             count_high[C_STRAY], count_low[C_TX_FLITS], count_low['h020] + count_low['h021] + count_low['h022]
             + count_low['h023], count_low['h024] + count_low['h025] + count_low['h026] + count_low['h027],
             count_low['h028] + count_low['h029] + count_low['h02A] + count_low['h02B]);
    foreach (addresses[k]) begin
      ring_read(11'(addresses[k]), value);
      low = count_low[addresses[k]];
      high = count_high[addresses[k]];
      if (value < low || value > high) begin
        if (low == high) begin
          fail($sformatf("counter %h reads %0d, expected %0d", addresses[k], value, low));
        end else begin
          fail($sformatf("counter %h reads %0d, expected %0d to %0d", addresses[k], value, low, high));
        end
      end
    end
    check_status();
  endtask

  // Error log words from log_next_word up to LOG_WPTR, with the log frozen and traffic paused
  task automatic check_error_log(int max_words = 256);
    bit [31:0] wptr;
    bit [31:0] d [4];
    bit [63:0] half [2];
    int index;
    int words;
      ring_read(R_LOG_WPTR, wptr);
    if (wptr[8] || wptr[7:0] < log_next_word) begin
      fail($sformatf("LOG_WPTR %h before word %0d", wptr, log_next_word));
      return;
    end
    index = 0;
    words = wptr[7:0] - log_next_word;
    if (words > max_words) begin
      words = max_words;
    end
    for (int w = log_next_word; w < log_next_word + words; w++) begin
      ring_write(R_LOG_ADDR, 32'(w));
      for (int k = 0; k < 4; k++) begin
        ring_read(R_LOG_DATA + 11'(k), d[k]);
      end
      half[0] = {d[1], d[0]};
      half[1] = {d[3], d[2]};
      if (!half[0][25]) begin
        fail($sformatf("error log word %0d: first record not present", w));
      end
      for (int h = 0; h < 2; h++) begin
        if (!half[h][25]) begin
          continue;
        end
        while (index < log_expected.size() && half[h] != log_expected[index]
               && (log_maybe[index] || log_droppable[index])) begin
          if (log_maybe[index]) begin
            maybe_skipped++;
          end else begin
            full_drops_seen++;
          end
          index++;
        end
        if (index >= log_expected.size()) begin
          fail($sformatf("error log word %0d record %0d %h: more records than expected", w, h, half[h]));
        end else if (half[h] != log_expected[index]) begin
          fail($sformatf("error log word %0d record %0d: %h, expected %h", w, h, half[h], log_expected[index]));
        end
        index++;
      end
    end
    if (words == wptr[7:0] - log_next_word) begin
      for (int k = index; k < log_expected.size(); k++) begin
        if (log_maybe[k]) begin
          maybe_skipped++;
        end else if (log_droppable[k]) begin
          full_drops_seen++;
        end else begin
          fail($sformatf("error log holds %0d of %0d records", index, log_expected.size()));
          break;
        end
      end
    end
    $display("NOTE error log: %0d words, %0d records checked", words, index);
    log_expected.delete();
    log_maybe.delete();
    log_droppable.delete();
    full_drops_possible = 0;
    maybe_pending = 0;
    log_next_word = wptr[7:0];
  endtask

  // Error log words from log_next_word on, two records each in order and a lone last one in the lower half, with the
  // log frozen and traffic paused
  task automatic check_log_pairs();
    bit [31:0] wptr;
    bit [31:0] d [4];
    bit [63:0] half [2];
    int words;
    int index;
    foreach (log_expected[k]) begin
      if (log_maybe[k] || log_droppable[k]) begin
        fail("bench stimulus: a record that may miss the log among the paired records");
      end
    end
    words = (log_expected.size() + 1) / 2;
    ring_read(R_LOG_WPTR, wptr);
    if (wptr[7:0] != 8'(log_next_word + words)) begin
      fail($sformatf("LOG_WPTR %h after %0d records from word %0d, next write address %0d expected", wptr,
                     log_expected.size(), log_next_word, 8'(log_next_word + words)));
    end
    for (int w = 0; w < words; w++) begin
      ring_write(R_LOG_ADDR, 32'(8'(log_next_word + w)));
      for (int k = 0; k < 4; k++) begin
        ring_read(R_LOG_DATA + 11'(k), d[k]);
      end
      half[0] = {d[1], d[0]};
      half[1] = {d[3], d[2]};
      for (int h = 0; h < 2; h++) begin
        index = 2 * w + h;
        if (index < log_expected.size() && half[h] != log_expected[index]) begin
          fail($sformatf("error log word %0d record %0d: %h, record %0d (%h) expected", 8'(log_next_word + w), h,
                         half[h], index, log_expected[index]));
        end else if (index >= log_expected.size() && half[h][25]) begin
          fail($sformatf("error log word %0d record %0d: %h present after the last record", 8'(log_next_word + w), h,
                         half[h]));
        end
      end
    end
    $display("NOTE error log: %0d records in %0d words from word %0d", log_expected.size(), words, log_next_word);
    log_expected.delete();
    log_maybe.delete();
    log_droppable.delete();
    log_next_word = wptr[7:0];
  endtask

  // End of a run
  task automatic finish_run();
    if (cor_expect.num() != 0 || records_expected.size() != 0 || records_received.size() != 0) begin
      fail("predictions left at the end of the run");
    end
    if (flits_compared == 0) begin
      fail("no flit reached the cor_ pins");
    end else if (latency_min != latency_max) begin
      fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
    end else begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    $display("NOTE %0d cycles, %0d flits compared, %0d ring accesses, %0d tx beats", cyc, flits_compared,
             ring_accesses, tx_transfers);
    if (errors != 0) begin
      finish_fail($sformatf("%0d errors", errors));
    end else if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Runs
  task automatic run_workload();
    bit [31:0] value;
    realtime peak_from;
    start_run();
    restart_tx(CTRL_RESET, 1'b1, $urandom);
    wait_captured(6);
    wait_cycles(200);
    measure_on = 1'b1;
    peak_from = $realtime;
    wait_cycles(2000);
    measure_on = 1'b0;

    // Line-rate window, the peak workload for power
    $display("FIGURE peak_from_ns %0.3f", peak_from);
    $display("FIGURE peak_to_ns %0.3f", $realtime);
    wait_captured(capture_index + 4);
    pause_traffic();
    check_counters();
    ring_read(R_LOG_WPTR, value);
    if (!value[8]) begin
      fail($sformatf("LOG_WPTR %h: wrapped bit expected after %0d records", value, count_low['h020]));
    end
    ring_read(R_STATUS, value);
    if (!value[9]) begin
      fail($sformatf("STATUS %h: log_wrapped expected", value));
    end
    $display("FIGURE line_rate_pct %0.1f", 100.0 * measure_valid / measure_cycles);
  endtask

  task automatic run_classes();
    start_run();
    start_capture();
    wait_captured(34);
    pause_traffic();
    write_ctrl(ctrl | CTRL_FREEZE);
    check_counters();
    check_error_log(16);
  endtask

  task automatic run_framing();
    start_run();
    start_capture();
    wait_captured(44);
    pause_traffic();
    check_counters();
  endtask

  task automatic run_lock();
    start_run();
    phase = 0;
    start_capture();
    wait_captured(34);
    // A command acts once, so traffic runs before the next ring access
    pause_traffic();
    check_status();
    ring_write(R_CMD, 32'h4);
    model_locked = 1'b0;
    phase = 1;
    resume_traffic();
    wait_captured(capture_index + 8);
    pause_traffic();
    check_status();
    phase = 2;
    restart_tx(CTRL_CHECK | CTRL_TX, 1'b1, 32'h2468_ACE1);
    wait_captured(22);
    pause_traffic();
    check_status();
    phase = 3;
    restart_tx(CTRL_RESET | 32'h0300, 1'b0, 32'h0);
    wait_captured(20);
    pause_traffic();
    check_counters();
  endtask

  // Checking off for a stretch of clean traffic at line rate, then on again. The prediction made before the pause is
  // stale by then, so checking must resume unlocked and relock without an errored byte or a lock loss.
  task automatic run_check_pause();
    bit [31:0] value;
    longint ignored_before;
    longint unlocked_before;
    start_run();
    start_capture();
    wait_captured(12);
    pause_traffic();
    check_counters();
    if (!model_locked) begin
      fail("bench stimulus: not locked before checking is turned off");
    end

    // Transmit and payload stay on while checking is off
    write_ctrl(CTRL_RESET & ~CTRL_CHECK);
    ignored_before = count_low[C_IGNORED];
    resume_traffic();
    wait_captured(capture_index + PAUSE_FLITS);
    pause_traffic();
    check_counters();
    if (count_low[C_IGNORED] < ignored_before + PAUSE_FLITS) begin
      fail($sformatf("bench stimulus: %0d flits ignored, %0d planned", count_low[C_IGNORED] - ignored_before,
                     PAUSE_FLITS));
    end

    // Checking on again
    write_ctrl(CTRL_RESET);
    unlocked_before = count_low[C_UNLOCKED];
    resume_traffic();
    wait_captured(capture_index + 16);
    pause_traffic();
    check_counters();
    if (count_low[C_UNLOCKED] == unlocked_before) begin
      fail("bench stimulus: no flit compared unlocked after checking resumed");
    end
    ring_read(11'(C_LOCK_LOSSES), value);
    if (value != 0) begin
      fail($sformatf("lock_losses %0d after checking resumed, 0 expected", value));
    end
    for (int a = 'h020; a <= 'h02B; a++) begin
      ring_read(11'(a), value);
      if (value != 0) begin
        fail($sformatf("byte counter %h reads %0d after checking resumed on clean traffic", a, value));
      end
    end
    ring_read(R_STATUS, value);
    if (!value[0]) begin
      fail($sformatf("STATUS %h: not locked again after checking resumed", value));
    end
  endtask

  task automatic run_reset_core();
    RxItem item;
    flit_t f;
    bit [30:0] next_seed;
    bit [31:0] value;
    bit [31:0] data;
    int rise;
    int at;
    int words_before;
    int word;
    start_run();
    start_capture();
    wait_captured(20);
    ring_read(R_LOG_WPTR, value);
    words_before = value[7:0];
    wait_cycles($urandom_range(7));
    rst_n_target = 1'b0;
    wait_cycles(RESET_SLACK + 2);

    // Register accesses while the core is in reset
    expect_register(R_CTRL, 32'h0);
    expect_register(R_ID, 32'h0);
    ring_write(R_SEED, 32'h5555_5555);

    // Release with a flit start in the same cycle, then flits through the clear
    follower_queue.delete();
    burst_min = 1;
    rise = cyc + 20;
    rise_at = rise;
    source_number = 24'($urandom);
    source_seed = seed_from_register($urandom);
    at = rise;
    for (int k = 0; k < 32; k++) begin
      item = new();
      item.not_before = at;
      item.exact = 1'b1;
      f = build_flit(1'b1, source_number, source_seed, next_seed);
      source_number++;
      source_seed = next_seed;
      add_beats(item, f);
      follower_queue.push_back(item);
      at += 8;
    end
    for (int k = 0; k < CLEAR_SLACK + 6; k++) begin
      item = new();
      item.not_before = at;
      item.exact = 1'b1;
      f = build_flit(1'b1, source_number, source_seed, next_seed);
      source_number++;
      source_seed = next_seed;
      add_beats(item, f, 1);
      follower_queue.push_back(item);
      at += 1;
    end
    for (int k = 0; k < 24; k++) begin
      item = new();
      item.not_before = at;
      item.exact = 1'b1;
      f = build_flit(1'b1, source_number, source_seed, next_seed);
      source_number++;
      source_seed = next_seed;
      if (k >= 4 && k % 3 == 1) begin
        f = Errors::one_per_interleave(f);
      end else if (k == 9) begin
        f = Errors::two_errors(f, 0, 2);
      end
      add_beats(item, f);
      follower_queue.push_back(item);
      at += 8;
    end
    while (cyc < rise) begin
      @(tick_done);
    end
    ring_read(R_STATUS, value);
    if (!value[1] || value[0]) begin
      fail($sformatf("STATUS %h right after rst_n rose: clearing expected", value));
    end
    while (follower_queue.size() != 0) begin
      @(tick_done);
    end
    pause_traffic();
    if (first_accepted_after_reset < 0) begin
      fail("no flit taken at the end of the clear");
    end
    check_counters();
    expect_register(R_CTRL, CTRL_RESET);
    expect_register(R_SEED, 32'h1);

    // Error log read back: the records of the flits taken since the reset from word 0 on, and zeros in the words
    // that held records before it
    write_ctrl(ctrl | CTRL_FREEZE);
    check_error_log();
    ring_read(R_LOG_WPTR, value);
    if (value[7:0] + 4 > words_before) begin
      fail($sformatf("bench stimulus: %0d log words before the reset, %0d after", words_before, value[7:0]));
    end
    for (int k = 0; k < 8; k++) begin
      word = value[7:0] + k * (words_before - 1 - value[7:0]) / 7;
      ring_write(R_LOG_ADDR, 32'(word));
      for (int w = 0; w < 4; w++) begin
        ring_read(R_LOG_DATA + 11'(w), data);
        if (data != 0) begin
          fail($sformatf("error log word %0d bits %0d up: %h after a core reset", word, 32 * w, data));
        end
      end
    end
    $display("NOTE error log after the reset: %0d words before it, %0d after, words %0d to %0d read zero",
             words_before, value[7:0], value[7:0], words_before - 1);
    reset_release_sweep();
  endtask

  // Core resets with a ring access that reaches the core at a later cycle each time, from well after the reset
  // ends to well before. An access that arrives in reset completes without effect, so a read returns 0 and a write
  // of SEED leaves 1. Along the sweep every access is served until one arrives in reset, and none after that.
  task automatic reset_release_sweep();
    bit [31:0] data;
    bit [31:0] written;
    bit served;
    int boundary;
    boundary = -1;
    pause_traffic();
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      written = 32'h2000_0000 | 32'(offset);
      rst_n_target = 1'b0;
      wait_cycles(RESET_SLACK + 2);
      fork
        begin
          if (offset % 2 == 1) begin
            ring_write(R_SEED, written);
          end else begin
            ring_read(R_ID, data);
          end
        end
        begin
          wait (ring_in_valid);
          wait_cycles(offset);
          rst_n_target = 1'b1;
        end
      join
      while (core_reset_low || cyc < reset_rise + RESET_SLACK) begin
        @(tick_done);
      end

      if (offset % 2 == 1) begin
        ring_read(R_SEED, data);
        served = data == written;
        if (!served && data != 32'h1) begin
          fail($sformatf("SEED %h after a write around the end of a core reset, %h or 1 expected", data, written));
        end
      end else begin
        served = data == PARTITION_ID;
        if (!served && data != 0) begin
          fail($sformatf("read of ID around the end of a core reset returned %h", data));
        end
      end
      if (!served && boundary < 0) begin
        boundary = offset;
      end else if (served && boundary >= 0) begin
        fail($sformatf("access served with the release %0d cycles after its frame, one at %0d cycles was not", offset,
                       boundary));
      end
    end
    if (boundary <= 0) begin
      fail($sformatf("bench stimulus: the sweep of %0d cycles did not cross the end of the reset", SWEEP_CYCLES));
    end
    $display("NOTE accesses served up to a release %0d cycles after the frame's first word", boundary - 1);
  endtask

  // Ring reset with a frame in flight, then a frame in the first ring cycle after it ends. That frame must be
  // served whole or dropped whole. Its last word is data_low, which a node that keeps only that word would take
  // as a frame of its own.
  task automatic ring_reset_and_frame(bit [15:0] data_low, inout bit [31:0] log_address);
    bit [15:0] response [3];
    bit got;
    ring_send({RING_OP_READ, 3'd0, R_CTRL}, 32'h0);
    ring_rst_n = 1'b0;
    ring_reset_fall = ring_cycle;
    ring_reset_low = 1'b1;
    repeat (10) @(negedge ring_clk);

    ring_rst_n = 1'b1;
    ring_reset_low = 1'b0;
    ring_expect = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = {RING_OP_WRITE, 3'd0, R_LOG_ADDR};
    @(negedge ring_clk);
    ring_in_data = 16'h0000;
    @(negedge ring_clk);
    ring_in_data = data_low;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (int k = 0; k < 100 && ring_words.size() < 3; k++) begin
      @(negedge ring_clk);
    end
    repeat (3) @(negedge ring_clk);
    ring_expect = 1'b0;
    got = ring_words.size() == 3;
    if (ring_words.size() != 0 && !got) begin
      fail($sformatf("%0d ring words for the frame sent as the ring reset ended, first %h", ring_words.size(),
                     ring_words[0]));
    end
    if (got) begin
      for (int k = 0; k < 3; k++) begin
        response[k] = ring_words.pop_front();
      end
      if (response[0] != {RING_OP_DONE, 3'd0, R_LOG_ADDR} || {response[1], response[2]} != {16'h0, data_low}) begin
        fail($sformatf("frame sent as the ring reset ended: reply %h %h %h", response[0], response[1], response[2]));
      end
      log_address = {24'h0, data_low[7:0]};
      $display("NOTE frame sent in the first ring cycle after a ring reset was served");
    end else if (ring_words.size() == 0) begin
      $display("NOTE frame sent in the first ring cycle after a ring reset was dropped whole");
    end
    ring_words.delete();
    expect_register(R_LOG_ADDR, log_address);
  endtask

  task automatic run_reset_ring();
    bit [31:0] seed_value;
    bit [31:0] log_address;
    start_run();
    start_capture();
    seed_value = $urandom & 32'h7FFF_FFFF;
    log_address = 32'h5A;
    ring_write(R_SEED, seed_value);
    ring_write(R_LOG_ADDR, log_address);
    wait_captured(10);
    ring_reset_and_frame({RING_OP_WRITE, 3'd0, R_LOG_ADDR}, log_address);
    wait_captured(capture_index + 4);
    ring_reset_and_frame(16'h0000, log_address);

    // Core registers keep their values and traffic goes on undisturbed
    expect_register(R_SEED, seed_value);
    expect_register(R_CTRL, CTRL_RESET);
    wait_captured(capture_index + 10);
    pause_traffic();
    check_counters();
  endtask

  task automatic run_bist();
    bit [31:0] status;
    bit [31:0] data;
    int polls;
    start_run();
    start_capture();
    wait_captured(12);
    pause_traffic();
    write_ctrl(ctrl | CTRL_FREEZE);
    check_error_log();
    write_ctrl(ctrl & ~CTRL_FREEZE);
    resume_traffic();

    // Ignored while checking is on
    ring_write(R_CMD, 32'h2);
    ring_read(R_STATUS, status);
    if (status[2] || status[3]) begin
      fail($sformatf("STATUS %h: BIST started while check_enable = 1", status));
    end
    wait_captured(capture_index + 4);
    pause_traffic();
    write_ctrl(ctrl & ~CTRL_CHECK);
    resume_traffic();
    wait_captured(capture_index + 2);

    // Runs with checking off, traffic ignored meanwhile
    ring_write(R_CMD, 32'h2);
    model_locked = 1'b0;
    log_expected.delete();
    log_maybe.delete();
    log_droppable.delete();
    ring_read(R_STATUS, status);
    if (!status[2]) begin
      fail($sformatf("STATUS %h: BIST not busy right after CMD.start_bist", status));
    end
    polls = 1;
    while (!status[3] && polls < 200) begin
      ring_read(R_STATUS, status);
      polls++;
    end
    if (!status[3] || status[2] || status[4] || status[7:5] != 0) begin
      fail($sformatf("STATUS %h after BIST: done and passed expected", status));
    end
    $display("NOTE BIST done after %0d status reads", polls);

    // Memories zero afterwards
    pause_traffic();
    write_ctrl(ctrl | CTRL_FREEZE);
    for (int k = 0; k < 5; k++) begin
      ring_write(R_LOG_ADDR, (k == 4) ? 32'd255 : 32'(k * 3));
      for (int w = 0; w < 4; w++) begin
        ring_read(R_LOG_DATA + 11'(w), data);
        if (data != 0) begin
          fail($sformatf("error log word %0d bits %0d up: %h after BIST", (k == 4) ? 255 : k * 3, 32 * w, data));
        end
      end
    end
    ring_read(R_LOG_WPTR, data);
    $display("NOTE LOG_WPTR after BIST %h", data);
    log_next_word = data[7:0];
    write_ctrl((ctrl & ~CTRL_FREEZE) | CTRL_CHECK);
    check_status();

    // Checking restarts unlocked
    resume_traffic();
    wait_captured(capture_index + 10);
    pause_traffic();
    write_ctrl(ctrl | CTRL_FREEZE);
    check_error_log();
    check_counters();
  endtask

  task automatic run_stalls();
    start_run();
    stall_mode = 1'b1;
    start_capture();
    wait_captured(80);
    pause_traffic();
    check_counters();
  endtask

  task automatic run_backpressure();
    start_run();
    allow_port_drops = 1'b1;
    start_capture();
    wait_captured(8);
    backpressure_mode = 1'b1;
    wait_captured(150);
    backpressure_mode = 1'b0;
    pause_traffic();
    check_counters();
    $display("NOTE %0d flit records dropped at the log port, longest log_ready low %0d cycles", port_drops,
             log_low_longest);

    // Held low past 4,096 drops, so that the upper part of log_port_drops counts as well
    resume_traffic();
    log_hold = 1'b1;
    wait_cycles(LONG_HOLD_FLITS * FLIT_BEATS);
    log_hold = 1'b0;
    pause_traffic();
    check_counters();
    if (port_drops <= 4096) begin
      fail($sformatf("bench stimulus: %0d flit records dropped, more than 4,096 needed", port_drops));
    end
    $display("NOTE %0d flit records dropped at the log port, longest log_ready low %0d cycles", port_drops,
             log_low_longest);
  endtask

  task automatic run_records();
    int drops_before;
    longint crc_before;
    int queued_crc_errors;
    start_run();
    start_capture();
    wait_captured(10);
    pause_traffic();
    expect_register(R_LOG_DATA, 32'h0);
    write_ctrl(ctrl | CTRL_FREEZE);
    check_error_log();
    write_ctrl(ctrl & ~CTRL_FREEZE);
    resume_traffic();
    wait_captured(capture_index + 3);

    // Log read in mid-traffic while frozen, records made meanwhile are dropped
    phase = 1;
    write_freeze_in_traffic(1'b1);
    check_error_log();
    write_freeze_in_traffic(1'b0);
    wait_captured(capture_index + 5);
    pause_traffic();
    write_ctrl(ctrl | CTRL_FREEZE);
    check_error_log();
    check_counters();

    // Flits back to back with every beat errored beyond RECORDS_PER_BEAT. At 3 or 4 records a beat this fills the
    // queue, and every record that misses the log must be counted in records_dropped.
    write_ctrl(ctrl & ~CTRL_FREEZE);
    phase = 2;
    burst_first = capture_index;
    drops_before = full_drops_seen;
    crc_before = count_low[C_CRC];

    // Flits planned before the burst can still wait at the follower, and a few of them fail the CRC
    queued_crc_errors = 0;
    foreach (follower_queue[k]) begin
      if (!item_crc_ok(follower_queue[k])) begin
        queued_crc_errors++;
      end
    end
    resume_traffic();
    wait_captured(burst_first + BURST_FLITS + 8);
    pause_traffic();
    if (count_low[C_CRC] != crc_before + queued_crc_errors + BURST_FLITS) begin
      fail($sformatf("bench stimulus: %0d CRC errors in the burst of %0d flits",
                     count_low[C_CRC] - crc_before - queued_crc_errors, BURST_FLITS));
    end
    write_ctrl(ctrl | CTRL_FREEZE);
    check_error_log();
    check_counters();
    $display("NOTE long burst: %0d records lost to a full queue, at %0d records a beat", full_drops_seen - drops_before,
             RECORDS_PER_BEAT);
    if (RECORDS_PER_BEAT > 2 && full_drops_seen == drops_before) begin
      fail($sformatf("no record lost in a burst of %0d flits at %0d records a beat, so the queue never filled",
                     BURST_FLITS, RECORDS_PER_BEAT));
    end

    // Flits with one corrected byte each, some after a gap, so one record a flit. Consecutive records share a word
    // whatever beats they come from, and the last one waits until the freeze writes it alone.
    write_ctrl(ctrl & ~CTRL_FREEZE);
    phase = 3;
    pairs_first = capture_index;
    resume_traffic();
    wait_captured(pairs_first + PAIR_FLITS + 2);

    // The gaps leave the follower behind the transmitter, so it catches up before the pause
    hold_tx = 1'b1;
    while (follower_queue.size() != 0 || playing.size() != 0) begin
      @(tick_done);
    end
    pause_traffic();
    if (log_expected.size() != PAIR_FLITS) begin
      fail($sformatf("bench stimulus: %0d records from %0d flits with one error each", log_expected.size(), PAIR_FLITS));
    end
    write_ctrl(ctrl | CTRL_FREEZE);
    check_log_pairs();
    check_counters();
  endtask

  task automatic run_registers();
    bit [15:0] response [3];
    bit got;
    start_run();

    // Register map after reset
    expect_register(R_ID, PARTITION_ID);
    expect_register(R_CTRL, CTRL_RESET);
    expect_register(R_SEED, 32'h1);
    expect_register(R_CMD, 32'h0);
    expect_register(R_LOG_ADDR, 32'h0);
    expect_register(R_LOG_WPTR, 32'h0);
    expect_register(R_STATUS, 32'h0, 32'h3FF);
    ring_write(R_ID, 32'hFFFF_FFFF);
    expect_register(R_ID, PARTITION_ID);
    ring_write(R_SEED, 32'hFFFF_FFFF);
    expect_register(R_SEED, 32'h7FFF_FFFF);
    ring_write(R_LOG_ADDR, 32'h0000_01FF);
    expect_register(R_LOG_ADDR, 32'h0000_00FF);
    ring_write(R_LOG_WPTR, 32'h0000_0055);
    expect_register(R_LOG_WPTR, 32'h0);
    ring_write(R_CTRL, 32'hFFFE_00F8 | CTRL_RESET);
    expect_register(R_CTRL, CTRL_RESET);
    for (int k = 0; k < 6; k++) begin
      bit [10:0] a;
      a = (k == 0) ? 11'h007 : (k == 1) ? 11'h00C : (k == 2) ? 11'h01C : (k == 3) ? 11'h02C : (k == 4) ? 11'h039 : 11'h7FF;
      ring_write(a, 32'hA5A5_5A5A);
      expect_register(a, 32'h0);
    end

    // Frames for other nodes pass with hop - 1, done and reserved frames pass unchanged
    ring_access({RING_OP_WRITE, 3'd1, R_CTRL}, 32'h0, response, got);
    if (!got || response[0] != {RING_OP_WRITE, 3'd0, R_CTRL} || {response[1], response[2]} != 32'h0) begin
      fail($sformatf("write frame for hop 1: %0d %h %h %h", got, response[0], response[1], response[2]));
    end
    ring_access({RING_OP_READ, 3'd5, R_ID}, 32'h1234_5678, response, got);
    if (!got || response[0] != {RING_OP_READ, 3'd4, R_ID} || {response[1], response[2]} != 32'h1234_5678) begin
      fail($sformatf("read frame for hop 5: %0d %h %h %h", got, response[0], response[1], response[2]));
    end
    ring_access({RING_OP_DONE, 3'd0, R_CTRL}, 32'h0BAD_F00D, response, got);
    if (!got || response[0] != {RING_OP_DONE, 3'd0, R_CTRL} || {response[1], response[2]} != 32'h0BAD_F00D) begin
      fail($sformatf("done frame: %0d %h %h %h", got, response[0], response[1], response[2]));
    end
    ring_access({2'b11, 3'd0, R_CTRL}, 32'h0, response, got);
    if (!got || response[0] != {2'b11, 3'd0, R_CTRL} || {response[1], response[2]} != 32'h0) begin
      fail($sformatf("reserved frame: %0d %h %h %h", got, response[0], response[1], response[2]));
    end
    expect_register(R_CTRL, CTRL_RESET);
    ring_write(11'(C_CHECKED), 32'h1234_5678);

    // Counters, then a clear
    start_capture();
    wait_captured(16);
    pause_traffic();
    check_counters();
    ring_write(R_CMD, 32'h1);
    clear_model_counters();
    resume_traffic();
    wait_captured(capture_index + 6);
    pause_traffic();
    check_counters();

    // Transmit off and on again, SEED of zero loads one
    resume_traffic();
    wait_captured(capture_index + 4);
    ring_write(R_SEED, 32'h0);
    seed_register = 32'h0;
    restart_tx(CTRL_RESET, 1'b0, 32'h0);
    wait_captured(16);
    pause_traffic();
    check_counters();
    expect_register(R_LOG_DATA, 32'h0);
  endtask

  // Main
  initial begin
    int library_errors;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clear_model_counters();
    library_errors = self_test();
    if (library_errors != 0) begin
      errors += library_errors;
      finish_fail("flit library self-test");
    end
    $display("NOTE run %s, seed %0d, records per beat %0d, ring phase %0.1f ns", test_name, seed, RECORDS_PER_BEAT,
             ring_phase_ns);
    fork
      begin
        #(period_ns * WATCHDOG_CYCLES * 1.2);
        finish_fail("watchdog");
      end
    join_none
    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "classes") begin
      run_classes();
    end else if (test_name == "framing") begin
      run_framing();
    end else if (test_name == "lock") begin
      run_lock();
    end else if (test_name == "check_pause") begin
      run_check_pause();
    end else if (test_name == "reset_core") begin
      run_reset_core();
    end else if (test_name == "reset_ring") begin
      run_reset_ring();
    end else if (test_name == "bist") begin
      run_bist();
    end else if (test_name == "stalls") begin
      run_stalls();
    end else if (test_name == "backpressure") begin
      run_backpressure();
    end else if (test_name == "records") begin
      run_records();
    end else if (test_name == "registers") begin
      run_registers();
    end else begin
      finish_fail($sformatf("unknown run %s", test_name));
    end
    finish_run();
  end

endmodule
