// Byte window of the gather on one partition's segment stream. The window is a
// ring of four words, and a segment word is written at the fill point whenever
// the ring has room for a whole word. The gather reads the first ELEMENTS unsent
// bytes. Its decision selects one of a few takes, and the window works out the
// state after each take in parallel, so the selection comes last.
module rke_gather_window
  import rke_pkg::*;
#(
  parameter int ELEMENTS = 20,
  parameter int CHOICES = 9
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

  // byte counts the decision may take: rows, static while chunks are
  // taken, and the row piece; and the decision's choice, one-hot or none
  input  logic [CHOICES-2:0][5:0] row_take,
  input  logic [5:0] piece_take,
  input  logic [CHOICES-1:0] choice,

  output logic [6:0] available,
  output logic ended,
  output logic truncated,
  output logic [ELEMENTS-1:0][7:0] elements
);

  localparam int RING_BYTES = 64;
  localparam int RING_BITS = $clog2(RING_BYTES);
  localparam int WORDS = RING_BYTES / LANES;
  localparam int WORD_BITS = $clog2(LANES);
  localparam int HEAD_BITS = $clog2(WORDS);
  localparam int REACH = ELEMENTS + LANES - 1;
  localparam int GROUPS = (REACH + LANES - 1) / LANES;

  // The ring is written at the fill point and read from the head word's
  // offset. Both are ring positions, so the fill moves only with appends.
  logic [RING_BYTES-1:0][7:0] ring;
  logic [RING_BITS-1:0] fill;
  logic [HEAD_BITS-1:0] head;
  logic [WORD_BITS-1:0] first;

  // The reads take their own copies of the head, one-hot, and of the offset,
  // one per word of their outputs, so the registers that the gather loops
  // through drive only the next head and offset.
  logic [GROUPS-1:0][WORDS-1:0] read_head;
  logic [GROUPS-1:0][WORD_BITS-1:0] read_first;

  // write side: the word's bytes past the fill point, the rotation and the
  // room from registers of their own
  logic [RING_BYTES-1:0] write_place;
  logic [WORD_BITS-1:0] write_offset;
  logic write_room;

  // The port's ready drives the partition alone, and the appends work from
  // a copy of their own beside the ring.
  logic write_ready;

  logic append;
  logic signed [7:0] space;
  logic room_without;
  logic room_with;
  logic [RING_BITS-1:0] fill_with;
  logic [WORDS-1:0] word_with;
  logic [WORDS-1:0] word_after;
  logic [LANES-1:0] offset_with;
  logic [RING_BYTES-1:0] place_with;

  // The decision reads the count and the end flag, and the ready and the
  // window's own sums work from copies of their own, so that the decision's
  // loop stays apart from the registers at the partition's port.
  logic [6:0] local_count;
  logic local_ended;
  logic local_ended_next;
  logic [RING_BITS-1:0] fill_next;

  // state after each take, and after none, with and without an append
  logic [CHOICES:0][6:0] option_available;
  logic [CHOICES:0][6:0] option_appended;
  logic [CHOICES:0][WORD_BITS-1:0] option_first;
  logic [CHOICES:0][HEAD_BITS-1:0] option_head;
  logic [CHOICES:0][WORDS-1:0] option_head_select;
  logic [CHOICES:0] option_pick;

  logic [6:0] available_next;
  logic [6:0] available_kept;
  logic [6:0] available_appended;
  logic [WORDS-1:0] head_select_next;
  logic room_next;
  logic [WORD_BITS-1:0] first_next;
  logic [HEAD_BITS-1:0] head_next;
  logic ended_next;
  logic [LANES-1:0][7:0] rotated;

  // The segment's valid comes late from the partition, so every sum that
  // an append changes is formed both ways from registers and the byte
  // count, and the valid only selects.
  assign append = seg_valid & write_ready;
  assign fill_with = fill + RING_BITS'(seg_bytes);
  assign fill_next = append ? fill_with : fill;

  // A word may wrap into the head word's sent bytes, so the ring has room for
  // a word while it holds at most RING_BYTES - LANES unsent bytes. Room is
  // judged before this cycle's take, which keeps the decision off the ready
  // and the write enables, at the cost of a word that may wait a cycle.
  assign space = $signed(8'(RING_BYTES - LANES)) - $signed({1'b0, local_count});
  assign room_without = local_count <= 7'(RING_BYTES - LANES);
  assign room_with = $signed({3'b000, seg_bytes}) <= space;
  assign room_next = append ? room_with : room_without;

  // the row takes from copies of their own beside the window
  logic [CHOICES-2:0][5:0] row_take_copy;

  always_ff @(posedge clk) begin
    row_take_copy <= row_take;
  end

  always_comb begin
    for (int option = 0; option <= CHOICES; option++) begin
      logic [6:0] count;
      logic [6:0] used;
      if (option < CHOICES - 1) begin
        count = 7'(row_take_copy[option % (CHOICES - 1)]);
      end else if (option == CHOICES - 1) begin
        count = 7'(piece_take);
      end else begin
        count = 7'd0;
      end
      used = 7'(first) + count;
      option_available[option] = local_count - count;
      option_appended[option] = option_available[option] + 7'(seg_bytes);
      option_first[option] = used[WORD_BITS-1:0];
      option_head[option] = head + HEAD_BITS'(used[6:WORD_BITS]);
      option_head_select[option] = WORDS'(1) << option_head[option];
    end
    option_pick = {~(|choice), choice};
  end

  always_comb begin
    available_kept = 7'd0;
    available_appended = 7'd0;
    first_next = '0;
    head_next = '0;
    head_select_next = '0;
    for (int option = 0; option <= CHOICES; option++) begin
      if (option_pick[option]) begin
        available_kept = available_kept | option_available[option];
        available_appended = available_appended | option_appended[option];
        first_next = first_next | option_first[option];
        head_next = head_next | option_head[option];
        head_select_next = head_select_next | option_head_select[option];
      end
    end
  end

  assign available_next = append ? available_appended : available_kept;

  // The ready also waits a cycle at a batch end, to stay off the decision
  assign ended_next = ended | (append & seg_last);
  assign local_ended_next = local_ended | (append & seg_last);

  // append at the fill point, rotated by its place in the word
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [WORD_BITS-1:0] source;
      source = WORD_BITS'(lane) - write_offset;
      rotated[lane] = seg_data[8*source +: 8];
    end
  end

  // Write places after an append: the fill word from its offset on, and
  // the next word below it. Without an append they stay as they are.
  always_comb begin
    word_with = WORDS'(1) << fill_with[RING_BITS-1:WORD_BITS];
    word_after = {word_with[WORDS-2:0], word_with[WORDS-1]};
    for (int lane = 0; lane < LANES; lane++) begin
      offset_with[lane] = WORD_BITS'(lane) >= fill_with[WORD_BITS-1:0];
    end
    for (int index = 0; index < RING_BYTES; index++) begin
      place_with[index] = (word_with[index / LANES] & offset_with[index % LANES])
                        | (word_after[index / LANES] & !offset_with[index % LANES]);
    end
  end

  // Every cycle with room the word's worth of bytes from the fill point takes
  // the segment data. Bytes past the fill point are never read as unsent, so
  // the segment's valid and byte count only move the fill.
  always_ff @(posedge clk) begin
    for (int index = 0; index < RING_BYTES; index++) begin
      if (write_room & write_place[index]) begin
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
      local_count <= '0;
      local_ended <= 1'b0;
      seg_ready <= 1'b0;
      write_ready <= 1'b0;
      write_place <= RING_BYTES'({LANES{1'b1}});
      write_room <= 1'b0;
      write_offset <= '0;
      read_first <= '0;
      for (int group = 0; group < GROUPS; group++) begin
        read_head[group] <= WORDS'(1);
      end
      ended <= 1'b0;
      truncated <= 1'b0;
    end else begin
      fill <= fill_next;
      first <= first_next;
      head <= head_next;
      available <= available_next;
      local_count <= available_next;
      seg_ready <= room_next & enable & !local_ended_next;
      write_ready <= room_next & enable & !local_ended_next;
      write_place <= append ? place_with : write_place;
      write_room <= room_next;
      write_offset <= fill_next[WORD_BITS-1:0];
      for (int group = 0; group < GROUPS; group++) begin
        read_first[group] <= first_next;
        read_head[group] <= head_select_next;
      end
      ended <= !batch_clear & ended_next;
      local_ended <= !batch_clear & local_ended_next;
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
