// The fixed encoder works at both ends of the feed's queue. On the way in it expands a chunk of
// little-endian values into whole segments (marker, big-endian value, sign and float transforms,
// descending inversion), up to 2 x LANES value bytes a cycle. On the way out it cuts the queued
// segment bytes into words of LANES bytes, straight into the segment buffer: a word takes the next
// bytes of the first chunk and runs on into the second, so the stream leaves at LANES bytes a cycle
// whatever the segment length. A partial word (a chunk not yet arrived, or a batch's last word) waits
// until the segment buffer can pass it straight to its output, and one that does not end the batch
// also until a cycle has passed without a word. While a partial word waits, a second chunk that it
// takes whole is merged into the first entry, so the queue takes the chunk that completes the word.
module rke_fixed_encoder
  import rke_pkg::*;
(
  input  logic enable,
  input  logic [3:0] column_type,
  input  logic descending,
  input  logic nulls_last,

  // expansion of the arriving chunk
  input  logic [CHUNK_BYTES*8-1:0] feed_data,
  input  logic [CHUNK_COUNT_BITS-1:0] feed_bytes,
  input  logic [CHUNK_BYTES-1:0] row_valid,
  output logic [2*CHUNK_BYTES*8-1:0] segment_data,
  output logic [$clog2(2*CHUNK_BYTES+1)-1:0] segment_length,

  input  logic [1:0] chunk_valid,
  input  logic [LANES*8-1:0] chunk_data0,
  input  logic [LANES*8-1:0] chunk_head1,
  input  logic [$clog2(2*CHUNK_BYTES+1)-1:0] chunk_length0,
  input  logic [$clog2(2*CHUNK_BYTES+1)-1:0] chunk_length1,
  input  logic [1:0] chunk_batch_end,
  output logic [1:0] chunk_consume,
  output logic chunk_advance,
  output logic chunk_draw,
  output logic chunk_merge,

  output logic word_valid,
  output logic [LANES*8-1:0] word_data,
  output logic [SEG_COUNT_BITS-1:0] word_bytes,
  output logic word_last,
  input  logic word_ready,
  input  logic word_partial_ok,
  input  logic word_short_ok
);

  localparam int EXPANDED_BYTES = 2 * CHUNK_BYTES;
  localparam int LENGTH_BITS = $clog2(EXPANDED_BYTES + 1);

  // column type
  logic is_signed;
  logic is_float;
  logic [1:0] width_log2;

  assign is_signed = column_type <= TYPE_INT64;
  assign is_float = column_type == TYPE_FLOAT32 || column_type == TYPE_FLOAT64;
  assign width_log2 = type_width_log2(column_type);

  // segment expansion
  logic [7:0] value_marker;
  logic [7:0] null_marker;
  logic [7:0] invert;
  logic [EXPANDED_BYTES*8-1:0] expanded [4];

  assign value_marker = nulls_last ? 8'hFE : 8'h01;
  assign null_marker = nulls_last ? 8'hFF : 8'h00;
  assign invert = {8{descending}};

  for (genvar log2 = 0; log2 < 4; log2++) begin : g_width
    localparam int WIDTH = 1 << log2;
    localparam int SEGMENT = WIDTH + 1;

    for (genvar position = 0; position < EXPANDED_BYTES; position++) begin : g_position
      localparam int ROW = position / SEGMENT;
      localparam int PLACE = position % SEGMENT;

      if (ROW >= CHUNK_BYTES / WIDTH) begin : g_spare
        assign expanded[log2][position*8 +: 8] = 8'h00;
      end else if (PLACE == 0) begin : g_marker
        assign expanded[log2][position*8 +: 8] = row_valid[ROW] ? value_marker : null_marker;
      end else begin : g_value
        localparam int SOURCE = ROW * WIDTH + WIDTH - PLACE;
        localparam int TOP = ROW * WIDTH + WIDTH - 1;
        logic negative;
        logic [7:0] flip;

        // negative floats invert whole, others flip the sign bit
        assign negative = is_float && feed_data[TOP*8+7];
        assign flip = negative ? 8'hFF : {PLACE == 1 && (is_signed || is_float), 7'b0};
        assign expanded[log2][position*8 +: 8] = row_valid[ROW] ? feed_data[SOURCE*8 +: 8] ^ flip ^ invert : invert;
      end
    end
  end

  // one level of and-or picks the width
  logic [CHUNK_COUNT_BITS-1:0] row_count;

  assign row_count = feed_bytes >> width_log2;

  always_comb begin
    segment_data = '0;
    for (int log2 = 0; log2 < 4; log2++) begin
      segment_data = segment_data | (expanded[log2] & {EXPANDED_BYTES*8{width_log2 == 2'(log2)}});
    end
    segment_length = LENGTH_BITS'(row_count) * LENGTH_BITS'((1 << width_log2) + 1);
  end

  logic [LENGTH_BITS-1:0] rest;
  logic [LENGTH_BITS-1:0] room;
  logic [LENGTH_BITS-1:0] from_next;
  logic full_from_first;
  logic span;
  logic next_done;
  logic next_short;
  logic skip_empty;
  logic have_word;
  logic piece_complete;
  logic produce;
  logic [SEG_COUNT_BITS-1:0] piece_bytes;
  logic piece_last;

  // The queue keeps the first chunk aligned to its next unread byte, so a word is its first LANES
  // bytes, or its rest followed by the start of the second chunk. A chunk arrives in the second
  // entry, so with the first entry empty a word comes from the second alone.
  assign rest = chunk_valid[0] ? chunk_length0 : '0;
  assign room = LENGTH_BITS'(LANES) - rest;
  assign full_from_first = chunk_valid[0] && rest >= LENGTH_BITS'(LANES);
  assign span = !full_from_first && chunk_valid[1] && !(chunk_valid[0] && chunk_batch_end[0]);
  assign next_done = span && chunk_length1 <= room;
  assign next_short = span && chunk_length1 < room;
  assign from_next = !span ? '0 : next_done ? chunk_length1 : room;
  assign skip_empty = chunk_valid[0] && rest == '0 && !chunk_batch_end[0];
  assign have_word = chunk_valid[0] ? !skip_empty : chunk_valid[1];

  always_comb begin
    if (full_from_first) begin
      piece_bytes = SEG_COUNT_BITS'(LANES);
      piece_last = chunk_batch_end[0] && rest == LENGTH_BITS'(LANES);
    end else begin
      piece_bytes = SEG_COUNT_BITS'(rest + from_next);
      piece_last = span ? next_done && chunk_batch_end[1] : chunk_batch_end[0];
    end
  end

  // A short piece waits for the next chunk unless it can leave at once.
  always_comb begin
    if (full_from_first) begin
      piece_complete = !piece_last;
    end else begin
      piece_complete = span && chunk_length1 >= room && !(chunk_length1 == room && chunk_batch_end[1]);
    end
  end

  assign word_valid = enable && have_word && (piece_complete || word_short_ok || (piece_last && word_partial_ok));
  assign produce = word_valid && word_ready;

  // A waiting partial word that takes the second chunk whole becomes the first entry. Otherwise both
  // entries stay full while the segment buffer holds partial words back, the next chunk never enters,
  // and the column stops with room in its buffer.
  assign chunk_merge = enable && next_short && !produce;

  // what the word used up
  assign chunk_consume[0] = (produce && chunk_valid[0] && !(full_from_first && rest != LENGTH_BITS'(LANES))) || (enable && skip_empty);
  assign chunk_consume[1] = (produce && next_done) || chunk_merge;
  assign chunk_advance = produce && full_from_first && rest != LENGTH_BITS'(LANES);
  assign chunk_draw = produce && !chunk_valid[0];

  // word from the two chunks
  logic [LANES*8-1:0] second_part;

  assign second_part = chunk_head1 << {rest[$clog2(LANES)-1:0], 3'b000};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (full_from_first || LENGTH_BITS'(lane) < rest) begin
        word_data[lane*8 +: 8] = chunk_data0[lane*8 +: 8];
      end else begin
        word_data[lane*8 +: 8] = second_part[lane*8 +: 8];
      end
    end
  end

  assign word_bytes = piece_bytes;
  assign word_last = piece_last;

endmodule
