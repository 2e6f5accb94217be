// Byte window on one partition's segment stream for the gather
module rke_gather_window
  import rke_pkg::*;
#(
  parameter int ELEMENTS = 64
) (
  input  logic clk,
  input  logic rst_n,

  input  logic enable,
  input  logic batch_clear,

  // segment stream of the partition
  input  logic seg_valid,
  output logic seg_ready,
  input  logic [LANES*8-1:0] seg_data,
  input  logic [SEG_COUNT_BITS-1:0] seg_bytes,
  input  logic seg_last,
  input  logic seg_flag,

  // bytes taken by the beat that leaves this cycle, and first plus them
  input  logic [6:0] consume,
  input  logic [6:0] used,
  output logic [3:0] first,

  output logic [6:0] available,
  output logic ended,
  output logic truncated,
  output logic [ELEMENTS-1:0][7:0] elements
);

  // The window holds a beat's bytes at any offset in its first word and one
  // more word, so a column can give a whole beat.
  localparam int WINDOW_BYTES = ELEMENTS + 2 * LANES;
  localparam int WORDS = WINDOW_BYTES / LANES;
  localparam int REACH = ELEMENTS + LANES - 1;
  localparam int GROUPS = (REACH + LANES - 1) / LANES;

  // The window is a ring of words. The unsent bytes start at first, inside
  // the head word, and a beat moves only the head, so the bytes never wait
  // for the beat decision. fill counts the bytes from the head word's start.
  logic [WINDOW_BYTES-1:0][7:0] window;
  logic [6:0] fill;
  logic [2:0] head;

  // The reads take their own copies of the head, one-hot, and of the start,
  // one per word of their outputs, so the registers that the beat decision
  // loops through drive only the next head and start.
  logic [GROUPS-1:0][WORDS-1:0] read_head;
  logic [GROUPS-1:0][3:0] offset;

  // The append takes its own copy of the end flag, so the flag's loads
  // at the partition and in the beat decision stay off the fill count.
  logic ended_copy;
  logic append;
  logic [2:0] drops;
  logic [2:0] head_next;
  logic [LANES-1:0][7:0] rotated;
  logic [WINDOW_BYTES-1:0][7:0] window_next;

  function automatic logic [2:0] word_after(input logic [2:0] word, input logic [2:0] step);
    logic [3:0] sum;
    sum = 4'(word) + 4'(step);
    return (sum >= 4'(WORDS)) ? 3'(sum - 4'(WORDS)) : 3'(sum);
  endfunction

  assign seg_ready = enable & !ended & (fill <= 7'(WINDOW_BYTES - LANES));
  assign append = seg_valid & enable & !ended_copy & (fill <= 7'(WINDOW_BYTES - LANES));

  assign drops = used[6:4];
  assign head_next = word_after(head, drops);

  // append at the fill point, rotated by its place in the word
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] source;
      source = 4'(lane) - fill[3:0];
      rotated[lane] = seg_data[8*source +: 8];
    end
  end

  // Every cycle the word's worth of bytes from the fill point takes the
  // segment data. No byte past the fill point is sent before an append has
  // written it, so the segment's valid and byte count only move the fill.
  // The write stops at the end of the ring, short of the head word.
  always_comb begin
    logic [2:0] low_word;
    logic [2:0] high_word;
    logic low_inside;
    logic high_inside;
    low_word = word_after(head, fill[6:4]);
    high_word = word_after(head, fill[6:4] + 3'd1);
    low_inside = fill[6:4] < 3'(WORDS);
    high_inside = fill[6:4] + 3'd1 < 3'(WORDS);
    for (int index = 0; index < WINDOW_BYTES; index++) begin
      logic marked;
      marked = (low_inside & (low_word == 3'(index / LANES)) & (4'(index % LANES) >= fill[3:0]))
             | (high_inside & (high_word == 3'(index / LANES)) & (4'(index % LANES) < fill[3:0]));
      window_next[index] = marked ? rotated[index % LANES] : window[index];
    end
  end

  always_ff @(posedge clk) begin
    window <= window_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      first <= '0;
      offset <= '0;
      head <= '0;
      for (int group = 0; group < GROUPS; group++) begin
        read_head[group] <= WORDS'(1);
      end
      available <= '0;
      ended <= 1'b0;
      ended_copy <= 1'b0;
      truncated <= 1'b0;
    end else begin
      fill <= fill - {drops, 4'd0} + (append ? 7'(seg_bytes) : 7'd0);
      first <= used[3:0];
      head <= head_next;
      for (int group = 0; group < GROUPS; group++) begin
        offset[group] <= used[3:0];
        read_head[group] <= WORDS'(1) << head_next;
      end
      available <= available - consume + (append ? 7'(seg_bytes) : 7'd0);
      if (batch_clear) begin
        ended <= 1'b0;
        ended_copy <= 1'b0;
        truncated <= 1'b0;
      end else if (append & seg_last) begin
        ended <= 1'b1;
        ended_copy <= 1'b1;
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
        moved[index] = moved[index] | (read_head[index / LANES][word] ? window[(index + LANES * word) % WINDOW_BYTES] : 8'd0);
      end
    end
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      for (int index = 0; index < REACH; index++) begin
        if (offset[index / LANES][bit_index]) begin
          moved[index] = (index + (1 << bit_index) < REACH) ? moved[(index + (1 << bit_index)) % REACH] : 8'd0;
        end
      end
    end
    for (int element = 0; element < ELEMENTS; element++) begin
      elements[element] = moved[element];
    end
  end

endmodule
