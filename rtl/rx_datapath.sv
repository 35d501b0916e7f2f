// Receive path of one link, from the rx_ pins to the cor_ pins and the per-flit result
module rx_datapath
  import holme_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Receive pins
  input  logic [BEAT_BITS-1:0]       rx_data,
  input  logic                       rx_valid,
  input  logic                       rx_start,
  input  logic                       accept,

  // Expected beat, valid in the compare cycle
  input  logic [BEAT_BITS-1:0]       expected_beat,
  input  logic                       expected_locked,

  // BIST access, one entry per raw bank
  input  logic [1:0]                 bist_enable,
  input  logic [1:0]                 bist_write,
  input  logic [1:0][5:0]            bist_address,
  input  logic [1:0][BEAT_BITS-1:0]  bist_write_data,
  output logic [1:0][BEAT_BITS-1:0]  bist_read_data,

  // Beat tags to the expected generator
  output logic                       tag_valid,
  output logic                       tag_start,
  output logic [2:0]                 tag_beat,

  // Compared beat to records and counters
  output logic                       result_valid,
  output logic                       result_start,
  output logic [2:0]                 result_beat,
  output logic                       result_framing,
  output logic                       result_locked,
  output logic [2*BEAT_BYTES-1:0]    result_class,
  output logic [BEAT_BITS-1:0]       result_raw,
  output logic [BEAT_BITS-1:0]       result_corrected,
  output logic [BEAT_BITS-1:0]       result_expected,

  // Corrected beat pins
  output logic [BEAT_BITS-1:0]       cor_data,
  output logic [BEAT_BYTES-1:0]      cor_flags,
  output logic                       cor_valid,
  output logic                       cor_start,

  // Flit result
  output logic                       flit_done,
  output logic                       flit_crc_ok,
  output logic                       flit_framing,
  output logic [INTERLEAVES-1:0]     flit_corrected,
  output logic [INTERLEAVES-1:0]     flit_uncorrectable,
  output logic                       flit_mismatch,
  output logic                       flit_locked,
  output logic [23:0]                flit_number,
  output logic [30:0]                flit_seed,
  output logic                       flit_payload,

  // Event pulses
  output logic                       flit_ignored,
  output logic                       stray_beat,
  output logic                       framing_error
);

  // Framing and beat tags
  logic [BEAT_BITS-1:0] beat_data;
  logic                 syndrome_valid;
  logic [2:0]           beat_number;
  logic                 syndrome_start;
  logic                 flit_good;
  logic                 index_load;
  logic [2:0]           decode_beat;
  logic                 compare_valid;
  logic                 compare_start;
  logic [2:0]           compare_beat;
  logic                 compare_closes;

  rx_framing u_framing (
    .clk(clk),
    .rst_n(rst_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_start(rx_start),
    .accept(accept),
    .beat_data(beat_data),
    .beat_number(beat_number),
    .syndrome_valid(syndrome_valid),
    .syndrome_start(syndrome_start),
    .flit_good(flit_good),
    .tag_valid(tag_valid),
    .tag_start(tag_start),
    .tag_beat(tag_beat),
    .index_load(index_load),
    .decode_beat(decode_beat),
    .compare_valid(compare_valid),
    .compare_start(compare_start),
    .compare_beat(compare_beat),
    .compare_closes(compare_closes),
    .flit_ignored(flit_ignored),
    .stray_beat(stray_beat),
    .framing_error(framing_error)
  );

  // Syndromes
  logic [INTERLEAVES-1:0][7:0] syndrome0;
  logic [INTERLEAVES-1:0][7:0] syndrome1;

  syndrome_accumulator u_syndrome (
    .clk(clk),
    .beat_data(beat_data),
    .beat(beat_number),
    .accumulate(syndrome_valid),
    .restart(syndrome_start),
    .syndrome0(syndrome0),
    .syndrome1(syndrome1)
  );

  // Error location
  logic [INTERLEAVES-1:0][2:0]       error_beat;
  logic [INTERLEAVES-1:0][2:0]       error_offset;
  logic [3:0][INTERLEAVES-1:0][7:0]  group_value;
  logic                              index_framing;
  logic [INTERLEAVES-1:0]            index_corrected;
  logic [INTERLEAVES-1:0]            index_uncorrectable;

  fec_locator u_locator (
    .clk(clk),
    .rst_n(rst_n),
    .syndrome0(syndrome0),
    .syndrome1(syndrome1),
    .load(index_load),
    .flit_good(flit_good),
    .error_beat(error_beat),
    .error_offset(error_offset),
    .group_value(group_value),
    .framing(index_framing),
    .corrected(index_corrected),
    .uncorrectable(index_uncorrectable)
  );

  // Masks
  logic [BEAT_BITS-1:0]   mask;
  logic                   mask_framing;
  logic [INTERLEAVES-1:0] mask_corrected;
  logic [INTERLEAVES-1:0] mask_uncorrectable;

  mask_decoder u_mask (
    .clk(clk),
    .beat(decode_beat),
    .error_beat(error_beat),
    .error_offset(error_offset),
    .group_value(group_value),
    .framing(index_framing),
    .corrected(index_corrected),
    .uncorrectable(index_uncorrectable),
    .mask(mask),
    .mask_framing(mask_framing),
    .mask_corrected(mask_corrected),
    .mask_uncorrectable(mask_uncorrectable)
  );

  // Raw beats
  logic [BEAT_BITS-1:0] raw_beat;

  raw_beat_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .write_data(beat_data),
    .read_data(raw_beat),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data),
    .bist_read_data(bist_read_data)
  );

  // Correction and compare
  logic [BEAT_BYTES-1:0]  result_changed;
  logic [BEAT_BYTES-1:0]  result_differs;
  logic                   result_closes;
  logic [INTERLEAVES-1:0] result_flit_corrected;
  logic [INTERLEAVES-1:0] result_flit_uncorrectable;

  correct_compare u_compare (
    .clk(clk),
    .rst_n(rst_n),
    .valid(compare_valid),
    .start(compare_start),
    .beat(compare_beat),
    .closes(compare_closes),
    .raw(raw_beat),
    .mask(mask),
    .framing(mask_framing),
    .corrected(mask_corrected),
    .uncorrectable(mask_uncorrectable),
    .expected_beat(expected_beat),
    .expected_locked(expected_locked),
    .result_valid(result_valid),
    .result_start(result_start),
    .result_beat(result_beat),
    .result_framing(result_framing),
    .result_locked(result_locked),
    .result_class(result_class),
    .result_raw(result_raw),
    .result_corrected(result_corrected),
    .result_expected(result_expected),
    .result_changed(result_changed),
    .result_differs(result_differs),
    .result_closes(result_closes),
    .result_flit_corrected(result_flit_corrected),
    .result_flit_uncorrectable(result_flit_uncorrectable)
  );

  assign cor_data = result_corrected;
  assign cor_flags = result_changed;
  assign cor_valid = result_valid;
  assign cor_start = result_start;

  // CRC and flit result
  crc_check u_crc (
    .clk(clk),
    .rst_n(rst_n),
    .valid(result_valid),
    .start(result_start),
    .beat(result_beat),
    .closes(result_closes),
    .corrected_beat(result_corrected),
    .differs(result_differs),
    .framing(result_framing),
    .locked(result_locked),
    .corrected(result_flit_corrected),
    .uncorrectable(result_flit_uncorrectable),
    .flit_done(flit_done),
    .flit_crc_ok(flit_crc_ok),
    .flit_framing(flit_framing),
    .flit_corrected(flit_corrected),
    .flit_uncorrectable(flit_uncorrectable),
    .flit_mismatch(flit_mismatch),
    .flit_locked(flit_locked),
    .flit_number(flit_number),
    .flit_seed(flit_seed),
    .flit_payload(flit_payload)
  );


endmodule
