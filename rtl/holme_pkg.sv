// Holme-LBC shared parameters and field layouts
package holme_pkg;

  // Sizing
  parameter int RECORDS_PER_BEAT = 1;

  // Beat and flit geometry
  parameter int BEAT_BYTES = 32;
  parameter int BEAT_BITS = 8 * BEAT_BYTES;
  parameter int FLIT_BEATS = 8;
  parameter int FLIT_BYTES = BEAT_BYTES * FLIT_BEATS;
  parameter int LANES = 4;
  parameter int INTERLEAVES = 3;

  // Byte fields of a flit
  parameter int HEADER_BYTES = 8;
  parameter int CRC_FIRST_BYTE = 242;
  parameter int FEC_FIRST_BYTE = 250;

  // Flit types
  parameter logic [7:0] TYPE_IDLE = 8'h00;
  parameter logic [7:0] TYPE_PAYLOAD = 8'h01;

  // Byte classes
  typedef enum logic [1:0] {
    CLASS_CLEAN = 2'd0,
    CLASS_CORRECTED = 2'd1,
    CLASS_MISCORRECTED = 2'd2,
    CLASS_UNCORRECTED = 2'd3
  } byte_class_t;

  // Pipeline
  parameter int RX_LATENCY = 14;
  parameter int RAW_DELAY = 11;

  // Control ring
  parameter int RING_WIDTH = 16;
  parameter logic [1:0] RING_OP_DONE = 2'b00;
  parameter logic [1:0] RING_OP_READ = 2'b01;
  parameter logic [1:0] RING_OP_WRITE = 2'b10;

  // Links at the top
  parameter int LINKS = 4;
  parameter int LINK_CHAINS = 9;
  parameter int TOP_CHAINS = LINKS * LINK_CHAINS + 3;

endpackage
