// The gather's decision for one cycle: the most whole fixed-width rows whose
// bytes every window holds, or the current row piece, if the packer can take
// the chunk. It reads registers only, the packer's room included, and each
// window has its next state ready for every choice.
module rke_gather_choice #(
  parameter int MAX_ROWS = 8
) (
  // go-ahead for each layout
  input  logic fixed_running,
  input  logic row_running,

  // window counts, and what the takes need
  input  logic [3:0][6:0] available,
  input  logic [MAX_ROWS:1] rows_allowed,
  input  logic [3:0][MAX_ROWS:1][5:0] rows_need,

  // current row piece
  input  logic piece_valid,
  input  logic [3:0][6:0] piece_take,
  input  logic piece_row_end,
  input  logic all_ended,
  input  logic [1:0] row_wait,

  // the packer can take a chunk
  input  logic accept,

  output logic fixed_go,
  output logic [MAX_ROWS:1] rows_pick,
  output logic [MAX_ROWS:1] rows_drain,
  output logic row_go,
  output logic row_empties,
  output logic row_drains
);

  logic [MAX_ROWS+1:1] rows_ok;
  logic row_fits;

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

  // One piece of a row. A row's last piece that would empty every window
  // before all columns have ended waits up to three cycles, because a
  // partition may mark its batch end in a word of no bytes after its last
  // bytes, and the chunk that completes a batch carries its end.
  always_comb begin
    row_fits = 1'b1;
    row_empties = 1'b1;
    for (int column = 0; column < 4; column++) begin
      if (available[column] < piece_take[column]) begin
        row_fits = 1'b0;
      end
      if (available[column] != piece_take[column]) begin
        row_empties = 1'b0;
      end
    end
    row_drains = piece_row_end & row_empties & !all_ended;
    row_go = row_running & piece_valid & row_fits & accept & (!row_drains | (row_wait == 2'd3));
  end

endmodule
