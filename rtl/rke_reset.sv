// Reset synchronizers and the pipelined core reset tree
module rke_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  // core domain
  output logic reset_early_n,
  output logic reset_top_n,
  output logic [3:0] reset_column_n,

  // APB domain
  output logic preset_sync_n
);

  logic reset_top_q;

  // one register for each partition, kept apart so each can sit at its partition
  (* keep *) logic [3:0] reset_column_q;

  // The synchronizers take the reset pins as data and have no reset of their own.
  rke_sync u_core_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(rst_n),
    .sync_out(reset_early_n)
  );

  rke_sync u_apb_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .async_in(presetn),
    .sync_out(preset_sync_n)
  );

  // reset tree
  always_ff @(posedge clk) begin
    reset_top_q <= reset_early_n;
  end

  always_ff @(posedge clk) begin
    reset_column_q <= {4{reset_top_q}};
  end

  assign reset_top_n = reset_top_q;
  assign reset_column_n = reset_column_q;

endmodule
