// Byte window on one partition's segment stream for the gather
module rke_gather_window
  import rke_pkg::*;
#(
  parameter int ELEMENTS = 20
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

  // bytes taken by the beat that leaves this cycle
  input  logic [4:0] consume,

  output logic [6:0] available,
  output logic ended,
  output logic truncated,
  output logic [ELEMENTS-1:0][7:0] elements
);

  localparam int WINDOW_BYTES = 64;
  localparam int REACH = ELEMENTS + 15;

  // The unsent bytes start at first. Words wholly before it drop one cycle
  // after the beat that consumed them, so the drop is decided by a register
  // and stays out of the beat decision's loop.
  logic [WINDOW_BYTES-1:0][7:0] window;
  logic [6:0] fill;
  logic [5:0] first;

  logic append;
  logic [1:0] drops;
  logic [6:0] fill_after_drop;
  logic [LANES-1:0][7:0] rotated;
  logic [WINDOW_BYTES-1:0][7:0] shifted;
  logic [WINDOW_BYTES-1:0][7:0] window_next;
  logic [WINDOW_BYTES+31:0] append_mark;

  assign drops = first[5:4];
  assign fill_after_drop = fill - {1'b0, drops, 4'd0};
  assign seg_ready = enable & !ended & (fill_after_drop <= 7'(WINDOW_BYTES - LANES));
  assign append = seg_valid & seg_ready;

  // drop consumed words
  always_comb begin
    for (int index = 0; index < WINDOW_BYTES; index++) begin
      shifted[index] = window[index];
      if (drops == 2'd1) begin
        shifted[index] = (index + 16 < WINDOW_BYTES) ? window[(index + 16) % WINDOW_BYTES] : 8'd0;
      end else if (drops == 2'd2) begin
        shifted[index] = (index + 32 < WINDOW_BYTES) ? window[(index + 32) % WINDOW_BYTES] : 8'd0;
      end
    end
  end

  // append at the fill point, rotated by its place in the word
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] source;
      source = 4'(lane) - fill[3:0];
      rotated[lane] = seg_data[8*source +: 8];
    end
  end

  // The bytes to write are marked from the fill register before the drop,
  // and the mark moves with the words, which keeps the subtraction off the path
  always_comb begin
    logic [6:0] append_end;
    append_end = fill + 7'(seg_bytes);
    for (int index = 0; index < WINDOW_BYTES + 32; index++) begin
      append_mark[index] = append & (7'(index) >= fill) & (7'(index) < append_end);
    end
  end

  always_comb begin
    for (int index = 0; index < WINDOW_BYTES; index++) begin
      logic marked;
      if (drops == 2'd2) begin
        marked = append_mark[index + 32];
      end else if (drops == 2'd1) begin
        marked = append_mark[index + 16];
      end else begin
        marked = append_mark[index];
      end
      window_next[index] = marked ? rotated[index % LANES] : shifted[index];
    end
  end

  always_ff @(posedge clk) begin
    window <= window_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      first <= '0;
      available <= '0;
      ended <= 1'b0;
      truncated <= 1'b0;
    end else begin
      fill <= fill_after_drop + (append ? 7'(seg_bytes) : 7'd0);
      first <= 6'(first[3:0]) + 6'(consume);
      available <= available - 7'(consume) + (append ? 7'(seg_bytes) : 7'd0);
      if (batch_clear) begin
        ended <= 1'b0;
        truncated <= 1'b0;
      end else if (append & seg_last) begin
        ended <= 1'b1;
        truncated <= seg_flag;
      end
    end
  end

  // unsent bytes from the start: the word drop already moved the window by
  // whole words, so only the offset within a word is left to shift
  always_comb begin
    logic [REACH-1:0][7:0] moved;
    for (int index = 0; index < REACH; index++) begin
      moved[index] = shifted[index];
    end
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      if (first[bit_index]) begin
        for (int index = 0; index < REACH; index++) begin
          moved[index] = (index + (1 << bit_index) < REACH) ? moved[(index + (1 << bit_index)) % REACH] : 8'd0;
        end
      end
    end
    for (int element = 0; element < ELEMENTS; element++) begin
      elements[element] = moved[element];
    end
  end

endmodule
