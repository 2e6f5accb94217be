module rke_column
  import rke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic scan_en,
  input  logic [COLUMN_SCAN_CHAINS-1:0] scan_in,
  output logic [COLUMN_SCAN_CHAINS-1:0] scan_out,

  input  column_config_t column_config,

  // chunks from the ingress beat slot
  input  logic feed_valid,
  output logic feed_ready,
  input  logic [CHUNK_BYTES*8-1:0] feed_data,
  input  logic [CHUNK_COUNT_BITS-1:0] feed_bytes,
  input  logic [1:0] feed_kind,
  input  logic feed_beat_end,
  input  logic feed_slice_end,
  input  logic feed_batch_end,

  // encoded segment bytes to the gather
  output logic seg_valid,
  input  logic seg_ready,
  output logic [LANES*8-1:0] seg_data,
  output logic [SEG_COUNT_BITS-1:0] seg_bytes,
  output logic seg_last,
  output logic seg_flag,

  // string segment lengths to the gather
  output logic len_valid,
  input  logic len_ready,
  output logic [SEGMENT_LENGTH_BITS-1:0] len_bytes,

  output logic [FAULT_BITS-1:0] fault
);

endmodule
