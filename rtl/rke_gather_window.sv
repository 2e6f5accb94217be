// Byte window of the gather on one partition's segment stream. The window is a
// ring of four words, and a segment word is written at the fill point whenever
// the ring has room for a whole word. The gather reads the first ELEMENTS unsent
// bytes and hands back what it takes, already summed with the head's offset.
module rke_gather_window
  import rke_pkg::*;
#(
  parameter int ELEMENTS = 20
) (
  input  logic clk,
  input  logic rst_n,

  // enable for the next cycle, and the end of the batch in the gather
  input  logic enable,
  input  logic batch_clear,

  // segment stream of the partition
  input  logic seg_valid,
  output logic seg_ready,
  input  logic [LANES*8-1:0] seg_data,
  input  logic [SEG_COUNT_BITS-1:0] seg_bytes,
  input  logic seg_last,
  input  logic seg_flag,

  // bytes left after this cycle's take, and the head offset plus the take
  input  logic [6:0] left,
  input  logic [6:0] used,

  output logic [3:0] first,
  output logic [6:0] available,
  output logic ended,
  output logic truncated,
  output logic [ELEMENTS-1:0][7:0] elements
);

  localparam int RING_BYTES = 64;
  localparam int WORDS = RING_BYTES / LANES;
  localparam int WORD_BITS = $clog2(LANES);
  localparam int HEAD_BITS = $clog2(WORDS);
  localparam int REACH = ELEMENTS + LANES - 1;
  localparam int GROUPS = (REACH + LANES - 1) / LANES;

  // fill counts the bytes from the head word's start to the fill point
  logic [RING_BYTES-1:0][7:0] ring;
  logic [6:0] fill;
  logic [HEAD_BITS-1:0] head;

  // The reads take their own copies of the head, one-hot, and of the offset,
  // one per word of their outputs, so the registers that the gather loops
  // through drive only the next head and offset.
  logic [GROUPS-1:0][WORDS-1:0] read_head;
  logic [GROUPS-1:0][WORD_BITS-1:0] read_first;

  // write side copies
  logic [WORDS-1:0] write_low;
  logic [WORDS-1:0] write_high;
  logic [WORD_BITS-1:0] write_offset;

  logic append;
  logic [6:0] append_bytes;
  logic [HEAD_BITS:0] drops;
  logic [6:0] append_limit;
  logic room_next;
  logic ended_next;
  logic [6:0] fill_next;
  logic [HEAD_BITS-1:0] head_next;
  logic [LANES-1:0][7:0] rotated;

  assign append = seg_valid & seg_ready;
  assign append_bytes = append ? 7'(seg_bytes) : 7'd0;
  assign drops = used[6:WORD_BITS];
  assign head_next = head + HEAD_BITS'(drops);
  assign fill_next = fill - {drops, WORD_BITS'(0)} + append_bytes;

  // Room for a word next cycle. A word may wrap into the head word's sent
  // bytes, so the ring holds up to RING_BYTES unsent bytes.
  assign append_limit = 7'(RING_BYTES - LANES) - append_bytes;
  assign room_next = left <= append_limit;

  assign ended_next = !batch_clear & (ended | (append & seg_last));

  // append at the fill point, rotated by its place in the word
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [WORD_BITS-1:0] source;
      source = WORD_BITS'(lane) - write_offset;
      rotated[lane] = seg_data[8*source +: 8];
    end
  end

  // Every cycle with room the word's worth of bytes from the fill point takes
  // the segment data. Bytes past the fill point are never read as unsent, so
  // the segment's valid and byte count only move the fill.
  always_ff @(posedge clk) begin
    for (int index = 0; index < RING_BYTES; index++) begin
      if ((write_low[index / LANES] & (WORD_BITS'(index % LANES) >= write_offset))
          | (write_high[index / LANES] & (WORD_BITS'(index % LANES) < write_offset))) begin
        ring[index] <= rotated[index % LANES];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      first <= '0;
      head <= '0;
      available <= '0;
      seg_ready <= 1'b0;
      write_low <= '0;
      write_high <= '0;
      write_offset <= '0;
      read_first <= '0;
      for (int group = 0; group < GROUPS; group++) begin
        read_head[group] <= WORDS'(1);
      end
      ended <= 1'b0;
      truncated <= 1'b0;
    end else begin
      fill <= fill_next;
      first <= used[WORD_BITS-1:0];
      head <= head_next;
      available <= left + append_bytes;
      seg_ready <= room_next & enable & !ended_next;
      write_low <= room_next ? WORDS'(1) << HEAD_BITS'(head_next + HEAD_BITS'(fill_next[6:WORD_BITS])) : '0;
      write_high <= room_next ? WORDS'(1) << HEAD_BITS'(head_next + HEAD_BITS'(fill_next[6:WORD_BITS]) + 1'b1) : '0;
      write_offset <= fill_next[WORD_BITS-1:0];
      for (int group = 0; group < GROUPS; group++) begin
        read_first[group] <= used[WORD_BITS-1:0];
        read_head[group] <= WORDS'(1) << head_next;
      end
      ended <= ended_next;
      if (batch_clear) begin
        truncated <= 1'b0;
      end else if (append & seg_last) begin
        truncated <= seg_flag;
      end
    end
  end

  // unsent bytes from the head word on, shifted by their offset in it
  always_comb begin
    logic [REACH-1:0][7:0] moved;
    for (int index = 0; index < REACH; index++) begin
      moved[index] = 8'd0;
      for (int word = 0; word < WORDS; word++) begin
        moved[index] = moved[index] | (read_head[index / LANES][word] ? ring[(index + LANES * word) % RING_BYTES] : 8'd0);
      end
    end
    for (int bit_index = WORD_BITS - 1; bit_index >= 0; bit_index--) begin
      for (int index = 0; index < REACH; index++) begin
        if (read_first[index / LANES][bit_index]) begin
          moved[index] = (index + (1 << bit_index) < REACH) ? moved[(index + (1 << bit_index)) % REACH] : 8'd0;
        end
      end
    end
    for (int element = 0; element < ELEMENTS; element++) begin
      elements[element] = moved[element];
    end
  end

endmodule
