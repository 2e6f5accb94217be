// Row pieces of the gather's row layout, used when a string column is enabled.
// A row is cut in pieces of at most 64 key bytes, each taking at most ELEMENTS
// bytes from any column, so every column's part of a piece lands at one shift. The
// next piece is formed from registers while the current one waits to be taken,
// and a row starts once the lengths of all its string segments are known.
module rke_gather_pieces
  import rke_pkg::*;
#(
  parameter int ELEMENTS = 20
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  // layout
  input  logic [3:0] column_string,
  input  logic [3:0][3:0] column_length,

  // string segment lengths of the partitions
  input  logic [3:0] len_valid,
  output logic [3:0] len_ready,
  input  logic [3:0][SEGMENT_LENGTH_BITS-1:0] len_bytes,

  // layout built, a piece may load, a new row's bytes have begun, the piece is taken
  input  logic tables_ready,
  input  logic run,
  input  logic bytes_ahead,
  input  logic taken,

  // piece being loaded, to the expand networks
  output logic load,
  output logic [3:0][5:0] next_take,
  output logic [3:0][5:0] next_shift,

  // current piece
  output logic piece_valid,
  output logic [3:0][6:0] piece_take,
  output logic [6:0] piece_bytes,
  output logic piece_row_end,
  output logic [14:0] piece_row_length,
  output logic row_busy
);

  // Each string column queues two lengths, so one can be taken every cycle
  // with a ready that only counts them.
  logic [3:0][1:0][SEGMENT_LENGTH_BITS-1:0] pending_length;
  logic [3:0][1:0] pending_count;
  logic lengths_ready;

  // bytes of the row not yet in a piece
  logic [3:0][SEGMENT_LENGTH_BITS-1:0] remaining;
  logic [14:0] row_length;

  logic [3:0][SEGMENT_LENGTH_BITS-1:0] source;
  logic [3:0][SEGMENT_LENGTH_BITS-1:0] source_less;
  logic [3:0][SEGMENT_LENGTH_BITS-1:0] remaining_next;
  logic [14:0] source_total;
  logic [6:0] next_bytes;
  logic next_row_end;
  logic next_valid;
  logic pop;

  always_comb begin
    lengths_ready = 1'b1;
    for (int column = 0; column < 4; column++) begin
      len_ready[column] = column_string[column] & tables_ready & (pending_count[column] != 2'd2);
      if (column_string[column] & (pending_count[column] == 2'd0)) begin
        lengths_ready = 1'b0;
      end
    end
  end

  // a new row takes the queued lengths, a row in progress what it has left
  always_comb begin
    source_total = 15'd0;
    for (int column = 0; column < 4; column++) begin
      if (row_busy) begin
        source[column] = remaining[column];
      end else if (column_string[column]) begin
        source[column] = pending_length[column][0];
      end else begin
        source[column] = SEGMENT_LENGTH_BITS'(column_length[column]);
      end
      source_less[column] = source[column] - SEGMENT_LENGTH_BITS'(ELEMENTS);
      source_total = source_total + 15'(source[column]);
    end
  end

  // Columns in order: a column goes in whole when it fits, or with ELEMENTS
  // bytes when it is longer, and the piece ends at the first column that does
  // not go in whole.
  always_comb begin
    logic [6:0] placed;
    logic stopped;
    placed = 7'd0;
    stopped = 1'b0;
    next_row_end = 1'b1;
    for (int column = 0; column < 4; column++) begin
      logic long;
      logic [6:0] part;
      logic fits;
      long = source[column] > SEGMENT_LENGTH_BITS'(ELEMENTS);
      part = long ? 7'(ELEMENTS) : 7'(source[column]);
      fits = !stopped & (placed + part <= 7'(BEAT_BYTES));
      next_take[column] = fits ? 6'(part) : 6'd0;
      next_shift[column] = 6'(placed);
      if (!fits) begin
        remaining_next[column] = source[column];
      end else if (long) begin
        remaining_next[column] = source_less[column];
      end else begin
        remaining_next[column] = '0;
      end
      if (remaining_next[column] != '0) begin
        next_row_end = 1'b0;
      end
      placed = placed + (fits ? part : 7'd0);
      stopped = stopped | !fits | long;
    end
    next_bytes = placed;
  end

  assign next_valid = row_busy | (lengths_ready & bytes_ahead);
  assign load = run & next_valid & (!piece_valid | taken);
  assign pop = load & !row_busy;

  // length queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= '0;
    end else begin
      for (int column = 0; column < 4; column++) begin
        logic push;
        logic take;
        push = len_valid[column] & len_ready[column];
        take = pop & column_string[column];
        if (push & !take) begin
          pending_count[column] <= pending_count[column] + 2'd1;
        end else if (take & !push) begin
          pending_count[column] <= pending_count[column] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      logic push;
      logic take;
      push = len_valid[column] & len_ready[column];
      take = pop & column_string[column];
      if (take) begin
        pending_length[column][0] <= pending_length[column][1];
      end
      if (push) begin
        if ((pending_count[column] == 2'd0) | ((pending_count[column] == 2'd1) & take)) begin
          pending_length[column][0] <= len_bytes[column];
        end else begin
          pending_length[column][1] <= len_bytes[column];
        end
      end
    end
  end

  // row and piece state
  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      row_busy <= 1'b0;
      piece_valid <= 1'b0;
    end else begin
      if (load) begin
        row_busy <= !next_row_end;
      end
      if (load) begin
        piece_valid <= 1'b1;
      end else if (taken) begin
        piece_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      remaining <= remaining_next;
      for (int column = 0; column < 4; column++) begin
        piece_take[column] <= 7'(next_take[column]);
      end
      piece_bytes <= next_bytes;
      piece_row_end <= next_row_end;
      if (!row_busy) begin
        row_length <= source_total;
        piece_row_length <= source_total;
      end else begin
        piece_row_length <= row_length;
      end
    end
  end

endmodule
