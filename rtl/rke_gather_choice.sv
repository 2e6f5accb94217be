// The gather's decision for one cycle: the most whole fixed-width rows whose
// bytes every window holds, if the packer can take the chunk. It reads
// registers only, the packer's room included, and each window has its next
// state ready for every choice.
module rke_gather_choice #(
  parameter int MAX_ROWS = 8
) (
  // go-ahead
  input  logic fixed_running,

  // window counts, and what the takes need
  input  logic [3:0][6:0] available,
  input  logic [MAX_ROWS:1] rows_allowed,
  input  logic [3:0][MAX_ROWS:1][5:0] rows_need,

  // the packer can take a chunk
  input  logic accept,

  output logic fixed_go,
  output logic [MAX_ROWS:1] rows_pick,
  output logic [MAX_ROWS:1] rows_drain
);

  logic [MAX_ROWS+1:1] rows_ok;

  // Whole rows: the most rows whose bytes every window holds. Needs grow
  // with the row count, so the counts that fit form a run from one.
  always_comb begin
    rows_ok[MAX_ROWS+1] = 1'b0;
    for (int rows = 1; rows <= MAX_ROWS; rows++) begin
      rows_ok[rows] = rows_allowed[rows];
      rows_drain[rows] = 1'b1;
      for (int column = 0; column < 4; column++) begin
        if (available[column] < 7'(rows_need[column][rows])) begin
          rows_ok[rows] = 1'b0;
        end
        if (available[column] != 7'(rows_need[column][rows])) begin
          rows_drain[rows] = 1'b0;
        end
      end
    end
    for (int rows = 1; rows <= MAX_ROWS; rows++) begin
      rows_pick[rows] = rows_ok[rows] & !rows_ok[rows + 1];
    end
  end

  assign fixed_go = fixed_running & rows_ok[1] & accept;

endmodule
