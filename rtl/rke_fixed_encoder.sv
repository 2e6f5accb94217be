// The fixed encoder cuts the expanded segment bytes of the queued chunks into words of LANES bytes,
// straight into the segment buffer. A word takes the next bytes of the first chunk and runs on into
// the second, so the stream leaves at LANES bytes a cycle whatever the segment length. A partial
// word (a chunk not yet arrived, or a batch's last word) waits until the segment buffer can pass it
// straight to its output.
module rke_fixed_encoder
  import rke_pkg::*;
(
  input  logic enable,

  input  logic [1:0] chunk_valid,
  input  logic [LANES*8-1:0] chunk_data0,
  input  logic [LANES*8-1:0] chunk_head1,
  input  logic [$clog2(2*CHUNK_BYTES+1)-1:0] chunk_length0,
  input  logic [$clog2(2*CHUNK_BYTES+1)-1:0] chunk_length1,
  input  logic [1:0] chunk_batch_end,
  output logic [1:0] chunk_pop,
  output logic chunk_advance,
  output logic chunk_wanted,

  output logic word_valid,
  output logic [LANES*8-1:0] word_data,
  output logic [SEG_COUNT_BITS-1:0] word_bytes,
  output logic word_last,
  input  logic word_ready,
  input  logic word_partial_ok
);

  localparam int LENGTH_BITS = $clog2(2 * CHUNK_BYTES + 1);

  logic [LENGTH_BITS-1:0] rest;
  logic [LENGTH_BITS-1:0] room;
  logic [LENGTH_BITS-1:0] from_next;
  logic full_from_first;
  logic span;
  logic next_done;
  logic skip_empty;
  logic piece_complete;
  logic produce;
  logic [SEG_COUNT_BITS-1:0] piece_bytes;
  logic piece_last;

  // The queue keeps the first chunk aligned to its next unread byte, so a word is its first LANES
  // bytes, or its rest followed by the start of the second chunk.
  assign rest = chunk_length0;
  assign room = LENGTH_BITS'(LANES) - rest;
  assign full_from_first = rest >= LENGTH_BITS'(LANES);
  assign span = !full_from_first && chunk_valid[1] && !chunk_batch_end[0];
  assign next_done = span && chunk_length1 <= room;
  assign from_next = !span ? '0 : next_done ? chunk_length1 : room;
  assign skip_empty = rest == '0 && !chunk_batch_end[0];

  // the next chunk is due once the first has less than two words left
  assign chunk_wanted = !chunk_valid[0] || (!chunk_valid[1] && rest < LENGTH_BITS'(2 * LANES));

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
  assign piece_complete = piece_bytes == SEG_COUNT_BITS'(LANES) && !piece_last;
  assign word_valid = enable && chunk_valid[0] && !skip_empty && (piece_complete || word_partial_ok);
  assign produce = (word_valid && word_ready) || (enable && chunk_valid[0] && skip_empty);

  always_comb begin
    chunk_pop = 2'd0;
    if (produce) begin
      if (full_from_first) begin
        chunk_pop = rest == LENGTH_BITS'(LANES) ? 2'd1 : 2'd0;
      end else begin
        chunk_pop = next_done ? 2'd2 : 2'd1;
      end
    end
  end

  assign chunk_advance = produce && full_from_first && rest != LENGTH_BITS'(LANES);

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
