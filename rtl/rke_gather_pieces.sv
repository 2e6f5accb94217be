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
  output logic [3:0][ELEMENTS-1:0] next_keep,
  output logic [3:0][5:0] next_shift,

  // current piece
  output logic piece_valid,
  output logic [3:0][6:0] piece_take,
  output logic [6:0] piece_bytes,
  output logic piece_row_end,
  output logic [14:0] row_length,
  output logic row_busy
);

  // Each string column queues two lengths, so one can be taken every cycle
  // with a ready that only counts them. Each length keeps whether it is
  // longer than ELEMENTS and its first part, so that a piece needs no
  // compare of the full length.
  logic [3:0][1:0][SEGMENT_LENGTH_BITS-1:0] pending_length;
  logic [3:0][1:0] pending_long;
  logic [3:0][1:0][4:0] pending_part;
  logic [3:0][1:0] pending_count;
  logic [3:0] pending_read;
  logic [3:0] pending_write;
  logic lengths_ready;

  // A row in progress, with a copy for each column's source select
  logic [3:0] source_busy;

  // bytes of the row not yet in a piece, with the same two facts
  logic [3:0][SEGMENT_LENGTH_BITS-1:0] remaining;
  logic [3:0] remaining_long;
  logic [3:0][4:0] remaining_part;

  // segment lengths of the current piece's row, summed in pairs at its load
  logic [1:0][SEGMENT_LENGTH_BITS:0] row_pair;

  logic [3:0][SEGMENT_LENGTH_BITS-1:0] source;
  logic [3:0] source_long;
  logic [3:0][4:0] source_part;
  logic [3:0][SEGMENT_LENGTH_BITS-1:0] source_less;
  logic [3:0] source_long_twice;
  logic [3:0][4:0] source_part_after;
  logic [4:0][6:0] prefix;
  logic [3:0] fits;
  logic [3:0][5:0] next_take;
  logic [3:0][SEGMENT_LENGTH_BITS-1:0] remaining_next;
  logic [3:0] remaining_long_next;
  logic [3:0][4:0] remaining_part_next;
  logic [6:0] next_bytes;
  logic next_row_end;
  logic next_valid;
  logic pop;

  function automatic logic is_long(input logic [SEGMENT_LENGTH_BITS-1:0] length);
    return length > SEGMENT_LENGTH_BITS'(ELEMENTS);
  endfunction

  function automatic logic [4:0] first_part(input logic [SEGMENT_LENGTH_BITS-1:0] length);
    return is_long(length) ? 5'(ELEMENTS) : 5'(length);
  endfunction

  // The layout is static while rows are cut, and the pieces read copies of
  // their own beside them.
  logic [3:0] string_copy;
  logic [3:0][3:0] length_copy;

  always_ff @(posedge clk) begin
    string_copy <= column_string;
    length_copy <= column_length;
  end

  always_comb begin
    lengths_ready = 1'b1;
    for (int column = 0; column < 4; column++) begin
      len_ready[column] = string_copy[column] & tables_ready & (pending_count[column] != 2'd2);
      if (string_copy[column] & (pending_count[column] == 2'd0)) begin
        lengths_ready = 1'b0;
      end
    end
  end

  // a new row takes the queued lengths, a row in progress what it has left
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      if (source_busy[column]) begin
        source[column] = remaining[column];
        source_long[column] = remaining_long[column];
        source_part[column] = remaining_part[column];
      end else if (string_copy[column]) begin
        source[column] = pending_length[column][pending_read[column]];
        source_long[column] = pending_long[column][pending_read[column]];
        source_part[column] = pending_part[column][pending_read[column]];
      end else begin
        source[column] = SEGMENT_LENGTH_BITS'(length_copy[column]);
        source_long[column] = 1'b0;
        source_part[column] = 5'(length_copy[column]);
      end
      source_less[column] = source[column] - SEGMENT_LENGTH_BITS'(ELEMENTS);
      source_long_twice[column] = source[column] > SEGMENT_LENGTH_BITS'(2 * ELEMENTS);
      source_part_after[column] = source_long_twice[column] ? 5'(ELEMENTS) : 5'(source_less[column]);
    end
  end

  // Columns in order: a column goes in whole when it fits, or with ELEMENTS
  // bytes when it is longer, and the piece ends at the first column that does
  // not go in whole. The places are prefix sums of the parts, and only a part
  // that could pass the beat's end is compared.
  always_comb begin
    logic [6:0] sum;
    sum = 7'd0;
    for (int column = 0; column < 4; column++) begin
      prefix[column] = sum;
      sum = sum + 7'(source_part[column]);
    end
    prefix[4] = sum;
  end

  always_comb begin
    logic long_before;
    long_before = 1'b0;
    next_row_end = 1'b1;
    next_bytes = 7'd0;
    for (int column = 0; column < 4; column++) begin
      if ((column + 1) * ELEMENTS <= BEAT_BYTES) begin
        fits[column] = !long_before;
      end else begin
        fits[column] = !long_before & (prefix[column + 1] <= 7'(BEAT_BYTES));
      end
      next_take[column] = fits[column] ? 6'(source_part[column]) : 6'd0;
      for (int element = 0; element < ELEMENTS; element++) begin
        next_keep[column][element] = fits[column] & (5'(element) < source_part[column]);
      end
      next_shift[column] = 6'(prefix[column]);
      if (fits[column]) begin
        next_bytes = prefix[column + 1];
      end
      if (!fits[column]) begin
        remaining_next[column] = source[column];
        remaining_long_next[column] = source_long[column];
        remaining_part_next[column] = source_part[column];
      end else if (source_long[column]) begin
        remaining_next[column] = source_less[column];
        remaining_long_next[column] = source_long_twice[column];
        remaining_part_next[column] = source_part_after[column];
      end else begin
        remaining_next[column] = '0;
        remaining_long_next[column] = 1'b0;
        remaining_part_next[column] = 5'd0;
      end
      if (source_long[column] | (!fits[column] & (source_part[column] != 5'd0))) begin
        next_row_end = 1'b0;
      end
      long_before = long_before | source_long[column];
    end
  end

  // key length of the current piece's row
  assign row_length = 15'(row_pair[0]) + 15'(row_pair[1]);

  assign next_valid = row_busy | (lengths_ready & bytes_ahead);
  assign load = run & next_valid & (!piece_valid | taken);
  assign pop = load & !row_busy;

  // Length queues. A taken length only moves the read pointer, so the
  // decision's load drives no wide select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= '0;
      pending_read <= '0;
      pending_write <= '0;
    end else begin
      for (int column = 0; column < 4; column++) begin
        logic push;
        logic take;
        push = len_valid[column] & len_ready[column];
        take = pop & string_copy[column];
        if (push & !take) begin
          pending_count[column] <= pending_count[column] + 2'd1;
        end else if (take & !push) begin
          pending_count[column] <= pending_count[column] - 2'd1;
        end
        if (push) begin
          pending_write[column] <= !pending_write[column];
        end
        if (take) begin
          pending_read[column] <= !pending_read[column];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      if (len_valid[column] & len_ready[column]) begin
        pending_length[column][pending_write[column]] <= len_bytes[column];
        pending_long[column][pending_write[column]] <= is_long(len_bytes[column]);
        pending_part[column][pending_write[column]] <= first_part(len_bytes[column]);
      end
    end
  end

  // row and piece state
  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      row_busy <= 1'b0;
      source_busy <= '0;
      piece_valid <= 1'b0;
    end else begin
      if (load) begin
        row_busy <= !next_row_end;
        source_busy <= {4{!next_row_end}};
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
      remaining_long <= remaining_long_next;
      remaining_part <= remaining_part_next;
      for (int column = 0; column < 4; column++) begin
        piece_take[column] <= 7'(next_take[column]);
      end
      piece_bytes <= next_bytes;
      piece_row_end <= next_row_end;
      if (!row_busy) begin
        row_pair[0] <= (SEGMENT_LENGTH_BITS + 1)'(source[0]) + (SEGMENT_LENGTH_BITS + 1)'(source[1]);
        row_pair[1] <= (SEGMENT_LENGTH_BITS + 1)'(source[2]) + (SEGMENT_LENGTH_BITS + 1)'(source[3]);
      end
    end
  end

endmodule
