module rke
  import rke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [511:0] in_tdata,
  input  logic [63:0] in_tkeep,
  input  logic in_tvalid,
  output logic in_tready,
  input  logic in_tlast,
  input  logic [1:0] in_tdest,
  input  logic [2:0] in_tuser,

  output logic [511:0] key_tdata,
  output logic [63:0] key_tkeep,
  output logic key_tvalid,
  input  logic key_tready,
  output logic key_tlast,
  output logic [0:0] key_tuser,

  output logic [127:0] off_tdata,
  output logic [15:0] off_tkeep,
  output logic off_tvalid,
  input  logic off_tready,
  output logic off_tlast,

  input  logic pclk,
  input  logic presetn,
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
