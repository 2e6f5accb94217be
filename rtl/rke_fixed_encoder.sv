// The fixed encoder cuts the expanded segment bytes of the queued chunks into words of LANES bytes.
// A word starts at the read pointer of the first chunk and runs on into the second, so the stream
// leaves at LANES bytes a cycle whatever the segment length. A partial word (a chunk not yet arrived,
// or a batch's last word) waits until the segment buffer can pass it straight to its output.
module rke_fixed_encoder
  import rke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable,

  input  logic [1:0] chunk_valid,
  input  logic [2*CHUNK_BYTES*8-1:0] chunk_data0,
  input  logic [LANES*8-1:0] chunk_head1,
  input  logic [$clog2(2*CHUNK_BYTES+1)-1:0] chunk_length0,
  input  logic [$clog2(2*CHUNK_BYTES+1)-1:0] chunk_length1,
  input  logic [1:0] chunk_batch_end,
  output logic [1:0] chunk_pop,

  output logic word_valid,
  output logic [LANES*8-1:0] word_data,
  output logic [SEG_COUNT_BITS-1:0] word_bytes,
  output logic word_last,
  input  logic word_ready,
  input  logic word_partial_ok
);

  localparam int EXPANDED_BYTES = 2 * CHUNK_BYTES;
  localparam int LENGTH_BITS = $clog2(EXPANDED_BYTES + 1);

  logic [LENGTH_BITS-1:0] pointer;
  logic [LENGTH_BITS-1:0] rest;
  logic [LENGTH_BITS-1:0] room;
  logic [LENGTH_BITS-1:0] from_next;
  logic full_from_first;
  logic span;
  logic next_done;
  logic produce;
  logic make_word;
  logic skip_empty;
  logic wait_next;
  logic piece_free;
  logic [SEG_COUNT_BITS-1:0] piece_bytes;
  logic piece_last;

  // output word
  logic out_valid;
  logic [LANES*8-1:0] out_data;
  logic [SEG_COUNT_BITS-1:0] out_bytes;
  logic out_last;
  logic out_complete;
  logic word_taken;

  assign out_complete = out_bytes == SEG_COUNT_BITS'(LANES) && !out_last;
  assign word_taken = word_valid && word_ready;
  assign piece_free = !out_valid || word_taken;

  // piece from the first chunk and the second
  assign rest = chunk_length0 - pointer;
  assign room = LENGTH_BITS'(LANES) - rest;
  assign full_from_first = rest >= LENGTH_BITS'(LANES);
  assign span = !full_from_first && chunk_valid[1] && !chunk_batch_end[0];
  assign next_done = span && chunk_length1 <= room;
  assign from_next = !span ? '0 : next_done ? chunk_length1 : room;
  assign skip_empty = rest == '0 && !chunk_batch_end[0];

  // A short piece waits for the next chunk unless it could leave at once.
  assign wait_next = !full_from_first && !skip_empty && !chunk_batch_end[0] && !chunk_valid[1] && !word_partial_ok;
  assign produce = enable && chunk_valid[0] && piece_free && !wait_next;
  assign make_word = produce && !skip_empty;

  always_comb begin
    if (full_from_first) begin
      piece_bytes = SEG_COUNT_BITS'(LANES);
      piece_last = chunk_batch_end[0] && rest == LENGTH_BITS'(LANES);
    end else begin
      piece_bytes = SEG_COUNT_BITS'(rest + from_next);
      piece_last = span ? next_done && chunk_batch_end[1] : chunk_batch_end[0];
    end
  end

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (produce) begin
      if (full_from_first && rest != LENGTH_BITS'(LANES)) begin
        pointer <= pointer + LENGTH_BITS'(LANES);
      end else if (span && !next_done) begin
        pointer <= from_next;
      end else begin
        pointer <= '0;
      end
    end
  end

  // byte funnel
  logic [EXPANDED_BYTES*8-1:0] first_shifted;
  logic [LANES*8-1:0] second_part;
  logic [LANES*8-1:0] piece_data;
  logic [LANES-1:0] from_first;

  assign first_shifted = chunk_data0 >> {pointer, 3'b000};
  assign second_part = chunk_head1 << {rest, 3'b000};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      from_first[lane] = LENGTH_BITS'(lane) < rest;
      piece_data[lane*8 +: 8] = from_first[lane] ? first_shifted[lane*8 +: 8] : second_part[lane*8 +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (piece_free) begin
      out_valid <= make_word;
    end
  end

  always_ff @(posedge clk) begin
    if (make_word) begin
      out_data <= piece_data;
      out_bytes <= piece_bytes;
      out_last <= piece_last;
    end
  end

  assign word_valid = out_valid && (out_complete || word_partial_ok);
  assign word_data = out_data;
  assign word_bytes = out_bytes;
  assign word_last = out_last;

endmodule
