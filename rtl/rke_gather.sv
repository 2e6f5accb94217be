// Merges the four partitions' segment streams into keys packed in 64-byte beats
module rke_gather
  import rke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // active configuration, stable while the gather holds a batch
  input  column_config_t [3:0] column_config,
  output logic layout_ready,

  // segment streams of the partitions
  input  logic [3:0] seg_valid,
  output logic [3:0] seg_ready,
  input  logic [3:0][LANES*8-1:0] seg_data,
  input  logic [3:0][SEG_COUNT_BITS-1:0] seg_bytes,
  input  logic [3:0] seg_last,
  input  logic [3:0] seg_flag,

  // string segment lengths of the partitions
  input  logic [3:0] len_valid,
  output logic [3:0] len_ready,
  input  logic [3:0][SEGMENT_LENGTH_BITS-1:0] len_bytes,

  // key beats to the staging
  output logic beat_valid,
  input  logic beat_ready,
  output logic [BEAT_BYTES*8-1:0] beat_data,
  output logic [$clog2(BEAT_BYTES+1)-1:0] beat_bytes,
  output logic beat_last,
  output logic beat_user,

  // rows ended in each beat, to the offsets
  output logic row_valid,
  output logic [5:0] row_count,
  output logic [14:0] row_length,
  output logic row_batch_end,
  input  logic offsets_room,

  // batch events
  output logic batch_done,
  output logic fault_rows,
  output logic truncated,
  output logic overflow
);

endmodule
