// Key offsets of each batch, four 32-bit offsets a beat
module rke_offsets
(
  input  logic clk,
  input  logic rst_n,

  // rows ended in each key beat
  input  logic row_valid,
  input  logic [5:0] row_count,
  input  logic [14:0] row_length,
  input  logic row_batch_end,
  output logic offsets_room,

  // offset stream
  output logic [127:0] off_tdata,
  output logic [15:0] off_tkeep,
  output logic off_tvalid,
  input  logic off_tready,
  output logic off_tlast
);

endmodule
