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

  // The unsent bytes start at first, inside the window's first word. Words
  // that a beat used up drop as the beat leaves, so the register always holds
  // the unsent bytes from its first word on.
  logic [WINDOW_BYTES-1:0][7:0] window;
  logic [6:0] fill;

  // The offset shift takes its own copies of the start, one per word of its
  // outputs, so the start register that the beat decision loops through
  // drives only the adders of the next start.
  logic [GROUPS-1:0][3:0] offset;

  logic append;
  logic [2:0] drops;
  logic [LANES-1:0][7:0] rotated;
  logic [LANES-1:0] low_mark;
  logic [LANES-1:0] high_mark;
  logic [WINDOW_BYTES-1:0][7:0] appended;
  logic [WINDOW_BYTES-1:0][7:0] window_next;

  assign seg_ready = enable & !ended & (fill <= 7'(WINDOW_BYTES - LANES));
  assign append = seg_valid & seg_ready;

  assign drops = used[6:4];

  // append at the fill point, rotated by its place in the word
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] source;
      source = 4'(lane) - fill[3:0];
      rotated[lane] = seg_data[8*source +: 8];
    end
  end

  // The bytes to write are marked within their two words from the fill
  // register and written ahead of the word drop, so the beat decision only
  // selects the drop.
  always_comb begin
    logic [4:0] append_end;
    append_end = 5'(fill[3:0]) + 5'(seg_bytes);
    for (int lane = 0; lane < LANES; lane++) begin
      low_mark[lane] = append & (5'(lane) >= 5'(fill[3:0])) & (5'(lane) < append_end);
      high_mark[lane] = append & (5'(lane + LANES) < append_end);
    end
  end

  always_comb begin
    for (int index = 0; index < WINDOW_BYTES; index++) begin
      logic marked;
      marked = ((fill[6:4] == 3'(index / LANES)) & low_mark[index % LANES])
             | ((fill[6:4] + 3'd1 == 3'(index / LANES)) & high_mark[index % LANES]);
      appended[index] = marked ? rotated[index % LANES] : window[index];
    end
  end

  // drop used words
  always_comb begin
    for (int index = 0; index < WINDOW_BYTES; index++) begin
      window_next[index] = 8'd0;
      for (int word = 0; word < WORDS; word++) begin
        if ((drops == 3'(word)) & (index + LANES * word < WINDOW_BYTES)) begin
          window_next[index] = appended[(index + LANES * word) % WINDOW_BYTES];
        end
      end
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
      available <= '0;
      ended <= 1'b0;
      truncated <= 1'b0;
    end else begin
      fill <= fill - {drops, 4'd0} + (append ? 7'(seg_bytes) : 7'd0);
      first <= used[3:0];
      for (int group = 0; group < GROUPS; group++) begin
        offset[group] <= used[3:0];
      end
      available <= available - consume + (append ? 7'(seg_bytes) : 7'd0);
      if (batch_clear) begin
        ended <= 1'b0;
        truncated <= 1'b0;
      end else if (append & seg_last) begin
        ended <= 1'b1;
        truncated <= seg_flag;
      end
    end
  end

  // unsent bytes from the start, shifted by their offset in the first word
  always_comb begin
    logic [REACH-1:0][7:0] moved;
    for (int index = 0; index < REACH; index++) begin
      moved[index] = window[index];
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
