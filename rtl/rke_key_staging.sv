// Key beat FIFO in SRAM whose flop head is the key stream's output register
module rke_key_staging
  import rke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // key beats from the gather
  input  logic beat_valid,
  output logic beat_ready,
  input  logic [BEAT_BYTES*8-1:0] beat_data,
  input  logic [$clog2(BEAT_BYTES+1)-1:0] beat_bytes,
  input  logic beat_last,
  input  logic beat_user,
  output logic staging_room,

  // key stream
  output logic [511:0] key_tdata,
  output logic [63:0] key_tkeep,
  output logic key_tvalid,
  input  logic key_tready,
  output logic key_tlast,
  output logic [0:0] key_tuser
);

endmodule
