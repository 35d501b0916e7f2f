// Flit format, generator, CRC, FEC and byte classes for the benches
package flit_lib_pkg;

  typedef bit [2047:0] flit_t;
  typedef bit [255:0] beat_t;

  localparam int FLIT_BYTES = 256;
  localparam int FLIT_BEATS = 8;
  localparam int BEAT_BYTES = 32;
  localparam int CRC_FIRST = 242;
  localparam int FEC_FIRST = 250;
  localparam int FLIT_STEPS = 2048;
  localparam bit [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam bit [8:0] GF_POLY = 9'h11D;

  localparam bit [1:0] CLEAN = 2'd0;
  localparam bit [1:0] CORRECTED = 2'd1;
  localparam bit [1:0] MISCORRECTED = 2'd2;
  localparam bit [1:0] UNCORRECTED = 2'd3;

  // Byte and beat access
  function automatic bit [7:0] get_byte(flit_t f, int i);
    return f[8*i +: 8];
  endfunction

  function automatic flit_t set_byte(flit_t f, int i, bit [7:0] value);
    flit_t r;
    r = f;
    r[8*i +: 8] = value;
    return r;
  endfunction

  function automatic beat_t get_beat(flit_t f, int b);
    return f[256*b +: 256];
  endfunction

  function automatic int lane_of(int i);
    return i % 4;
  endfunction

  function automatic int interleave_of(int i);
    return i % 3;
  endfunction

  // PRBS31, x^31 + x^28 + 1
  function automatic bit prbs31_step(inout bit [30:0] state);
    bit out_bit;
    out_bit = state[30] ^ state[27];
    state = {state[29:0], out_bit};
    return out_bit;
  endfunction

  function automatic bit [30:0] prbs31_advance(bit [30:0] state, int steps);
    bit [30:0] s;
    bit unused;
    s = state;
    for (int k = 0; k < steps; k++) begin
      unused = prbs31_step(s);
    end
    return s;
  endfunction

  function automatic bit [30:0] seed_from_register(bit [31:0] value);
    bit [30:0] s;
    s = value[30:0];
    if (s == 0) begin
      s = 31'd1;
    end
    return s;
  endfunction

  // Flit type of flit number n
  function automatic bit flit_is_payload(bit [23:0] n, bit payload_enable, bit [7:0] idle_mask);
    if (!payload_enable) begin
      return 1'b0;
    end
    if (idle_mask != 8'h00 && (n[7:0] & idle_mask) == 8'h00) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Bodies live in a class so that a simulator that inlines functions keeps one copy of each
  class flit_math;

    // CRC-64/WE, MSB first, not reflected
    static function bit [63:0] crc64_update(bit [63:0] crc, bit [7:0] data);
      bit [63:0] c;
      c = crc ^ {data, 56'd0};
      for (int t = 0; t < 8; t++) begin
        if (c[63]) begin
          c = (c << 1) ^ CRC_POLY;
        end else begin
          c = c << 1;
        end
      end
      return c;
    endfunction

    static function bit [63:0] crc64_bytes(byte unsigned data[$]);
      bit [63:0] c;
      c = '1;
      foreach (data[i]) begin
        c = crc64_update(c, data[i]);
      end
      return ~c;
    endfunction

    static function bit [63:0] flit_crc(flit_t f);
      bit [63:0] c;
      c = '1;
      for (int i = 0; i < CRC_FIRST; i++) begin
        c = crc64_update(c, f[8*i +: 8]);
      end
      return ~c;
    endfunction

    static function bit [63:0] flit_crc_field(flit_t f);
      bit [63:0] c;
      for (int m = 0; m < 8; m++) begin
        c[63-8*m -: 8] = f[8*(CRC_FIRST+m) +: 8];
      end
      return c;
    endfunction

    static function bit flit_crc_ok(flit_t f);
      return flit_crc(f) == flit_crc_field(f);
    endfunction

    // GF(2^8), x^8 + x^4 + x^3 + x^2 + 1, alpha = 2
    static bit [7:0] gf_exp_table[512];
    static int gf_log_table[256];
    static bit gf_ready = 1'b0;

    static function void gf_init();
      bit [8:0] x;
      if (gf_ready) begin
        return;
      end
      x = 9'd1;
      for (int i = 0; i < 255; i++) begin
        gf_exp_table[i] = x[7:0];
        gf_log_table[x[7:0]] = i;
        x = x << 1;
        if (x[8]) begin
          x = x ^ GF_POLY;
        end
      end
      for (int i = 255; i < 512; i++) begin
        gf_exp_table[i] = gf_exp_table[i-255];
      end
      gf_log_table[0] = -1;
      gf_ready = 1'b1;
    endfunction

    static function bit [7:0] gf_alpha_power(int e);
      gf_init();
      return gf_exp_table[((e % 255) + 255) % 255];
    endfunction

    static function int gf_log(bit [7:0] a);
      gf_init();
      return gf_log_table[a];
    endfunction

    static function bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
      gf_init();
      if (a == 0 || b == 0) begin
        return 8'h00;
      end
      return gf_exp_table[gf_log_table[a] + gf_log_table[b]];
    endfunction

    static function bit [7:0] gf_div(bit [7:0] a, bit [7:0] b);
      gf_init();
      if (a == 0) begin
        return 8'h00;
      end
      return gf_exp_table[(gf_log_table[a] - gf_log_table[b] + 255) % 255];
    endfunction

    // Interleave k holds bytes 3j + k at codeword position j
    static function int interleave_length(int k);
      return (k == 0) ? 86 : 85;
    endfunction

    static function flit_t fec_encode(flit_t f);
      flit_t r;
      int len;
      int a;
      int b;
      bit [7:0] d0;
      bit [7:0] d1;
      bit [7:0] pa;
      bit [7:0] pb;
      bit [7:0] c;
      r = f;
      for (int k = 0; k < 3; k++) begin
        len = interleave_length(k);
        a = len - 2;
        b = len - 1;
        d0 = 0;
        d1 = 0;
        for (int j = 0; j < a; j++) begin
          c = r[8*(3*j+k) +: 8];
          d0 ^= c;
          d1 ^= gf_mul(c, gf_alpha_power(j));
        end
        pb = gf_div(d1 ^ gf_mul(d0, gf_alpha_power(a)), gf_alpha_power(a) ^ gf_alpha_power(b));
        pa = d0 ^ pb;
        r[8*(3*a+k) +: 8] = pa;
        r[8*(3*b+k) +: 8] = pb;
      end
      return r;
    endfunction

    static function void fec_syndromes(flit_t f, output bit [7:0] s0[3], output bit [7:0] s1[3]);
      bit [7:0] c;
      for (int k = 0; k < 3; k++) begin
        s0[k] = 0;
        s1[k] = 0;
        for (int j = 0; j < interleave_length(k); j++) begin
          c = f[8*(3*j+k) +: 8];
          s0[k] ^= c;
          s1[k] ^= gf_mul(c, gf_alpha_power(j));
        end
      end
    endfunction

    // Locator of one interleave: 0 no error, 1 correctable at position, 2 uncorrectable
    static function int fec_locate(int k, bit [7:0] s0, bit [7:0] s1, output int position);
      int j;
      position = -1;
      if (s0 == 0 && s1 == 0) begin
        return 0;
      end
      if (s0 == 0 || s1 == 0) begin
        return 2;
      end
      j = (gf_log(s1) - gf_log(s0) + 255) % 255;
      if (j >= interleave_length(k)) begin
        return 2;
      end
      position = j;
      return 1;
    endfunction

    // Correct at most one byte per interleave
    static function flit_t fec_correct(flit_t raw, output bit [2:0] corrected_flags,
                                          output bit [2:0] uncorrectable_flags);
      flit_t r;
      bit [7:0] s0[3];
      bit [7:0] s1[3];
      int position;
      int verdict;
      r = raw;
      corrected_flags = 0;
      uncorrectable_flags = 0;
      fec_syndromes(raw, s0, s1);
      for (int k = 0; k < 3; k++) begin
        verdict = fec_locate(k, s0[k], s1[k], position);
        if (verdict == 1) begin
          corrected_flags[k] = 1'b1;
          r[8*(3*position+k) +: 8] = r[8*(3*position+k) +: 8] ^ s0[k];
        end else if (verdict == 2) begin
          uncorrectable_flags[k] = 1'b1;
        end
      end
      return r;
    endfunction

    // Three-way compare of raw, corrected and expected
    static function bit [1:0] classify(bit [7:0] raw, bit [7:0] corrected, bit [7:0] expected);
      if (corrected == expected) begin
        return (raw == expected) ? CLEAN : CORRECTED;
      end
      if (corrected == raw) begin
        return UNCORRECTED;
      end
      return MISCORRECTED;
    endfunction

    // Complete flit, and the seed after its 2048 steps
    static function flit_t build_flit(bit payload, bit [23:0] n, bit [30:0] seed,
                                         output bit [30:0] next_seed);
      flit_t f;
      bit [30:0] s;
      bit [63:0] c;
      bit out_bit;
      s = seed;
      f = '0;
      for (int k = 0; k < FLIT_STEPS; k++) begin
        out_bit = prbs31_step(s);
        f[k] = payload & out_bit;
      end
      next_seed = s;
      f[63:0] = {1'b0, seed, n, payload ? 8'h01 : 8'h00};
      c = flit_crc(f);
      for (int m = 0; m < 8; m++) begin
        f[8*(CRC_FIRST+m) +: 8] = c[63-8*m -: 8];
      end
      return fec_encode(f);
    endfunction

    // Error pair in one interleave with a chosen decoder outcome (1 miscorrected, 2 uncorrectable)
    static function void two_error_pattern(int k, int want, output int j1, output int j2,
                                              output bit [7:0] e1, output bit [7:0] e2);
      bit [7:0] s0;
      bit [7:0] s1;
      int position;
      int verdict;
      int len;
      len = interleave_length(k);
      do begin
        j1 = $urandom_range(len - 1);
        j2 = $urandom_range(len - 1);
        e1 = 8'($urandom_range(255, 1));
        e2 = 8'($urandom_range(255, 1));
        s0 = e1 ^ e2;
        s1 = gf_mul(e1, gf_alpha_power(j1)) ^ gf_mul(e2, gf_alpha_power(j2));
        verdict = fec_locate(k, s0, s1, position);
      end while (j1 == j2 || verdict != want);
    endfunction

  endclass

  function automatic bit [63:0] crc64_bytes(byte unsigned data[$]);
    return flit_math::crc64_bytes(data);
  endfunction

  function automatic bit [63:0] flit_crc(flit_t f);
    return flit_math::flit_crc(f);
  endfunction

  function automatic bit flit_crc_ok(flit_t f);
    return flit_math::flit_crc_ok(f);
  endfunction

  function automatic bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
    return flit_math::gf_mul(a, b);
  endfunction

  function automatic bit [7:0] gf_div(bit [7:0] a, bit [7:0] b);
    return flit_math::gf_div(a, b);
  endfunction

  function automatic bit [7:0] gf_alpha_power(int e);
    return flit_math::gf_alpha_power(e);
  endfunction

  function automatic int gf_log(bit [7:0] a);
    return flit_math::gf_log(a);
  endfunction

  function automatic int interleave_length(int k);
    return (k == 0) ? 86 : 85;
  endfunction

  function automatic flit_t fec_encode(flit_t f);
    return flit_math::fec_encode(f);
  endfunction

  function automatic void fec_syndromes(flit_t f, output bit [7:0] s0[3], output bit [7:0] s1[3]);
    flit_math::fec_syndromes(f, s0, s1);
  endfunction

  function automatic int fec_locate(int k, bit [7:0] s0, bit [7:0] s1, output int position);
    return flit_math::fec_locate(k, s0, s1, position);
  endfunction

  function automatic flit_t fec_correct(flit_t raw, output bit [2:0] corrected_flags,
                                        output bit [2:0] uncorrectable_flags);
    return flit_math::fec_correct(raw, corrected_flags, uncorrectable_flags);
  endfunction

  function automatic bit [1:0] classify(bit [7:0] raw, bit [7:0] corrected, bit [7:0] expected);
    return flit_math::classify(raw, corrected, expected);
  endfunction

  function automatic flit_t build_flit(bit payload, bit [23:0] n, bit [30:0] seed, output bit [30:0] next_seed);
    return flit_math::build_flit(payload, n, seed, next_seed);
  endfunction

  function automatic void two_error_pattern(int k, int want, output int j1, output int j2,
                                            output bit [7:0] e1, output bit [7:0] e2);
    flit_math::two_error_pattern(k, want, j1, j2, e1, e2);
  endfunction

  // Record layouts
  function automatic bit [63:0] byte_record(bit [23:0] n, int i, bit [1:0] byte_class, bit [7:0] raw,
                                            bit [7:0] corrected, bit [7:0] expected);
    bit [63:0] r;
    r = '0;
    r[63:40] = n;
    r[39:32] = 8'(i);
    r[31:30] = byte_class;
    r[29:28] = 2'(interleave_of(i));
    r[27:26] = 2'(lane_of(i));
    r[25] = 1'b1;
    r[23:16] = raw;
    r[15:8] = corrected;
    r[7:0] = expected;
    return r;
  endfunction

  typedef struct packed {
    bit [15:0] number;
    bit [8:0] errored;
    bit [8:0] corrected;
    bit [8:0] miscorrected;
    bit [8:0] uncorrected;
    bit [2:0] uncorrectable_flags;
    bit [2:0] corrected_flags;
    bit crc_ok;
    bit framing;
    bit locked;
    bit payload;
    bit lock_lost;
    bit zero;
  } flit_record_t;

  // Received flit against its expected copy
  typedef struct {
    flit_t corrected;
    bit [2:0] corrected_flags;
    bit [2:0] uncorrectable_flags;
    bit crc_ok;
    bit mismatch;
    bit [1:0] byte_class[256];
    int class_count[4];
  } flit_result_t;

  class flit_check;

    static function flit_result_t check_flit(flit_t raw, flit_t expected);
      flit_result_t r;
      bit [7:0] rb;
      bit [7:0] cb;
      bit [7:0] eb;
      r.corrected = fec_correct(raw, r.corrected_flags, r.uncorrectable_flags);
      r.crc_ok = flit_crc_ok(r.corrected);
      r.mismatch = 1'b0;
      for (int c = 0; c < 4; c++) begin
        r.class_count[c] = 0;
      end
      for (int i = 0; i < FLIT_BYTES; i++) begin
        rb = raw[8*i +: 8];
        cb = r.corrected[8*i +: 8];
        eb = expected[8*i +: 8];
        r.byte_class[i] = classify(rb, cb, eb);
        r.class_count[r.byte_class[i]]++;
        if (i < FEC_FIRST && cb != eb) begin
          r.mismatch = 1'b1;
        end
      end
      return r;
    endfunction

    // Known values from an independent implementation
    static function int self_test();
      int errors;
      byte unsigned text[$];
      flit_t f;
      flit_t g;
      bit [30:0] next_seed;
      bit [2:0] cf;
      bit [2:0] uf;
      bit [7:0] s0[3];
      bit [7:0] s1[3];
      bit [7:0] value;
      int j1;
      int j2;
      bit [7:0] e1;
      bit [7:0] e2;
      errors = 0;

      text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      if (crc64_bytes(text) != 64'h62EC_59E3_F1A4_F00A) begin
        $display("ERROR flit_lib: CRC-64/WE check value %h", crc64_bytes(text));
        errors++;
      end

      if (prbs31_advance(31'd1, 2048) != 31'h16 || prbs31_advance(31'd1, 4096) != 31'h114
          || prbs31_advance(31'h5A5A_5A5A, 2048) != 31'h7878_787D) begin
        $display("ERROR flit_lib: PRBS31 advance");
        errors++;
      end

      if (gf_mul(8'h53, 8'hCA) != 8'h8F || gf_alpha_power(8) != 8'h1D || gf_alpha_power(100) != 8'h11
          || gf_log(8'h80) != 7 || gf_div(8'h01, 8'h53) != 8'h8C || gf_alpha_power(255) != 8'h01) begin
        $display("ERROR flit_lib: GF(2^8) arithmetic");
        errors++;
      end

      f = build_flit(1'b1, 24'h0, 31'h1, next_seed);
      if (f[8*242 +: 112] != 112'h5250_754e_f243_9cc3_5887_91e2_2b5e || next_seed != 31'h16
          || f[8*8 +: 64] != 64'h0800_8000_1248_0000) begin
        $display("ERROR flit_lib: payload flit 0 from seed 1");
        errors++;
      end
      f = build_flit(1'b0, 24'h5, 31'h1234_5678, next_seed);
      if (f[8*242 +: 112] != 112'h471e_414e_0941_ac77_3437_425b_a674 || next_seed != 31'h4FFC_9290
          || f[63:0] != 64'h1234_5678_0000_0500) begin
        $display("ERROR flit_lib: idle flit 5");
        errors++;
      end
      f = build_flit(1'b1, 24'h12_3456, 31'h7EDC_BA98, next_seed);
      if (f[8*242 +: 112] != 112'h4fdb_fb17_60ed_74ac_9b3d_debf_1b84 || next_seed != 31'h6B00_36D1) begin
        $display("ERROR flit_lib: payload flit 0x123456");
        errors++;
      end
      if (!flit_crc_ok(f)) begin
        $display("ERROR flit_lib: CRC of a built flit");
        errors++;
      end
      fec_syndromes(f, s0, s1);
      if ({s0[0], s0[1], s0[2], s1[0], s1[1], s1[2]} != 0) begin
        $display("ERROR flit_lib: syndromes of a codeword");
        errors++;
      end

      // Every single error is corrected
      for (int i = 0; i < FLIT_BYTES; i++) begin
        value = 8'($urandom_range(255, 1));
        g = set_byte(f, i, get_byte(f, i) ^ value);
        g = fec_correct(g, cf, uf);
        if (g != f || cf != (3'b001 << (i % 3)) || uf != 0) begin
          $display("ERROR flit_lib: single error at byte %0d not corrected", i);
          errors++;
        end
      end

      // Two errors in one interleave
      for (int k = 0; k < 3; k++) begin
        two_error_pattern(k, 1, j1, j2, e1, e2);
        g = set_byte(f, 3*j1+k, get_byte(f, 3*j1+k) ^ e1);
        g = set_byte(g, 3*j2+k, get_byte(g, 3*j2+k) ^ e2);
        g = fec_correct(g, cf, uf);
        if (cf != (3'b001 << k) || uf != 0 || g == f) begin
          $display("ERROR flit_lib: miscorrection pattern in interleave %0d", k);
          errors++;
        end
        two_error_pattern(k, 2, j1, j2, e1, e2);
        g = set_byte(f, 3*j1+k, get_byte(f, 3*j1+k) ^ e1);
        g = set_byte(g, 3*j2+k, get_byte(g, 3*j2+k) ^ e2);
        g = fec_correct(g, cf, uf);
        if (cf != 0 || uf != (3'b001 << k)) begin
          $display("ERROR flit_lib: uncorrectable pattern in interleave %0d", k);
          errors++;
        end
      end

      if (classify(8'h10, 8'h10, 8'h10) != CLEAN || classify(8'h11, 8'h10, 8'h10) != CORRECTED
          || classify(8'h11, 8'h12, 8'h10) != MISCORRECTED || classify(8'h10, 8'h12, 8'h10) != MISCORRECTED
          || classify(8'h11, 8'h11, 8'h10) != UNCORRECTED) begin
        $display("ERROR flit_lib: byte classes");
        errors++;
      end

      if (flit_is_payload(24'h10, 1'b0, 8'h00) || !flit_is_payload(24'h10, 1'b1, 8'h00)
          || flit_is_payload(24'h14, 1'b1, 8'h03) || !flit_is_payload(24'h15, 1'b1, 8'h03)) begin
        $display("ERROR flit_lib: flit type rule");
        errors++;
      end

      return errors;
    endfunction

  endclass

  function automatic flit_result_t check_flit(flit_t raw, flit_t expected);
    return flit_check::check_flit(raw, expected);
  endfunction

  function automatic int self_test();
    return flit_check::self_test();
  endfunction

endpackage
