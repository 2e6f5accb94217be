// Byte ring of one column in the gather's string path. Segment words pass an
// input register and are appended at the fill point, byte-packed. A word
// counts for the decision as soon as it is taken, because the read stage
// comes a cycle after the decision and sees the word by then. The read
// stage rotates the ring so that lane j of the beat sees the column's byte for
// key byte 64 b + j, and keeps only the lanes that the beat plan gives the
// column. Bytes are released to the writer once their beat has left.
module rke_gather_ring
  import rke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic scan_en,

  // the column takes words, and the end of the batch in the gather
  input  logic enable,
  input  logic batch_clear,

  // segment stream of the partition
  input  logic seg_valid,
  output logic seg_ready,
  input  logic [LANES*8-1:0] seg_data,
  input  logic [SEG_COUNT_BITS-1:0] seg_bytes,
  input  logic seg_last,
  input  logic seg_flag,

  // the decision takes the plan's bytes and loads the read stage
  input  logic take,
  input  logic [6:0] take_bytes,
  input  logic load,
  input  logic [7:0] load_rotation,
  input  logic [6:0] load_low,
  input  logic [6:0] load_high,

  // the read stage's beat leaves
  input  logic advance,

  output logic [8:0] available,
  output logic ended,
  output logic ending,
  output logic truncated,
  output logic [BEAT_BYTES-1:0][7:0] lanes
);

  localparam int RING_BYTES = 256;
  localparam int WORDS = RING_BYTES / LANES;
  localparam int WORD_BITS = $clog2(LANES);
  localparam int FILL_BITS = $clog2(RING_BYTES);

  // A word is written over LANES ring bytes from the fill point, so the
  // writer waits while fewer than LANES bytes are free.
  localparam int READY_LIMIT = RING_BYTES - LANES;

  // Lanes of the rotation steps (64, 16, 4 and 1 bytes) and their select
  // copies. The first two steps take a copy for each group of 8 lanes,
  // because their selects start the read cycle and their buffer trees add to
  // the whole of it. The later steps take one for each 16 lanes.
  localparam int EARLY_GROUP = 8;
  localparam int LATE_GROUP = 16;
  localparam int FIRST_LANES = BEAT_BYTES + 63;
  localparam int SECOND_LANES = BEAT_BYTES + 15;
  localparam int THIRD_LANES = BEAT_BYTES + 3;
  localparam int FIRST_GROUPS = (FIRST_LANES + EARLY_GROUP - 1) / EARLY_GROUP;
  localparam int SECOND_GROUPS = (SECOND_LANES + EARLY_GROUP - 1) / EARLY_GROUP;
  localparam int THIRD_GROUPS = (THIRD_LANES + LATE_GROUP - 1) / LATE_GROUP;
  localparam int FOURTH_GROUPS = BEAT_BYTES / LATE_GROUP;

  // The ring holds the complement of its bytes. Its flops give the
  // complement of their state, so the rotation reads them without an
  // inverter.
  logic [RING_BYTES-1:0][7:0] ring_inverted;

  // input register
  logic accept;
  logic in_valid;
  logic [LANES-1:0][7:0] in_data;
  logic [SEG_COUNT_BITS-1:0] in_bytes;

  // write side, placed from registers of its own
  logic [FILL_BITS-1:0] fill;
  logic [FILL_BITS-1:0] fill_next;
  logic [WORDS-1:0] write_valid;
  logic [WORDS-1:0] place_word;
  logic [LANES-1:0] place_lane;
  logic [WORD_BITS-1:0] write_offset;
  logic [LANES-1:0][7:0] rotated;

  // Room for the writer below READY_LIMIT held bytes, which count every
  // byte in the ring until its beat leaves; and bytes in the ring that the
  // decision has not taken.
  logic [9:0] room;
  logic [9:0] room_released;
  logic [8:0] written;
  logic [9:0] room_held_written;
  logic [9:0] room_released_written;
  logic [SEG_COUNT_BITS-1:0] in_count;
  logic [9:0] room_held_taken;
  logic [9:0] room_released_taken;
  logic [1:0][2:0] fits_option;
  logic [2:0] fits;
  logic [8:0] available_kept;
  (* keep *) logic [8:0] available_filled;

  // read stage
  logic [FIRST_GROUPS-1:0][3:0] select_first;
  logic [SECOND_GROUPS-1:0][3:0] select_second;
  logic [THIRD_GROUPS-1:0][3:0] select_third;
  logic [FOURTH_GROUPS-1:0][3:0] select_fourth;
  logic [BEAT_BYTES-1:0] keep;

  // ---------------------------------------------------------------------------
  // input register

  assign accept = seg_valid & seg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      in_valid <= 1'b0;
      write_valid <= '0;
    end else begin
      in_valid <= accept;
      write_valid <= {WORDS{accept}};
    end
  end

  // The data load every cycle, and only a valid word is written to the
  // ring. The byte count is zero without a word, so the counts add it as it
  // stands.
  always_ff @(posedge clk) begin
    in_data <= seg_data;
  end

  // The rooms take a copy of the byte count of their own
  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      in_bytes <= '0;
      in_count <= '0;
    end else begin
      in_bytes <= accept ? seg_bytes : '0;
      in_count <= accept ? seg_bytes : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // ready and release

  // The room counts a word once it leaves the input register, and a second
  // register keeps the room that the read stage's beat leaves behind it
  // (room_released, the room plus the beat's bytes), which only matters
  // while the read stage holds a beat. Both are worked out from registers for each
  // case, and the beat's advance and the decision only select. The ready
  // counts the word in the input register and a word that the port takes
  // now as full ones, so it only compares either room against 0, 16 or 32
  // bytes.
  assign written = 9'(in_count);
  assign room_held_written = room - 10'(written);
  assign room_released_written = room_released - 10'(written);
  assign room_held_taken = room - 10'(written) + 10'(take_bytes);
  assign room_released_taken = room_released - 10'(written) + 10'(take_bytes);

  always_comb begin
    for (int words = 0; words < 3; words++) begin
      fits_option[0][words] = !room[9] & (room[8:0] >= 9'(words * LANES));
      fits_option[1][words] = !room_released[9] & (room_released[8:0] >= 9'(words * LANES));
    end
  end

  assign fits = fits_option[advance];

  // The ready also waits at a batch end until the gather completes the batch
  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      room <= 10'(READY_LIMIT);
      room_released <= 10'(READY_LIMIT);
      seg_ready <= 1'b0;
    end else begin
      room <= advance ? room_released_written : room_held_written;
      if (load & take) begin
        room_released <= advance ? room_released_taken : room_held_taken;
      end else if (load) begin
        room_released <= advance ? room_released_written : room_held_written;
      end else begin
        room_released <= room_released_written;
      end
      seg_ready <= fits[2'(in_valid) + 2'(accept)] & enable & !ended & !ending;
    end
  end

  // ---------------------------------------------------------------------------
  // append at the fill point

  assign fill_next = fill + FILL_BITS'(in_bytes);

  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      fill <= '0;
      place_word <= WORDS'(1);
      place_lane <= '1;
      write_offset <= '0;
    end else begin
      fill <= fill_next;
      place_word <= WORDS'(1) << fill_next[FILL_BITS-1:WORD_BITS];
      for (int lane = 0; lane < LANES; lane++) begin
        place_lane[lane] <= WORD_BITS'(lane) >= fill_next[WORD_BITS-1:0];
      end
      write_offset <= fill_next[WORD_BITS-1:0];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [WORD_BITS-1:0] source;
      source = WORD_BITS'(lane) - write_offset;
      rotated[lane] = in_data[source];
    end
  end

  // A word covers the fill word from the fill point on and the start of the
  // next word. Bytes past the word's count are never read as taken bytes.
  // Each ring byte has a clock gate of its own, which holds it with no select
  // on its flops.
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic byte_clk;

      rke_clock_gate u_gate (
        .clk(clk),
        .enable(write_valid[word]
                & ((place_word[word] & place_lane[lane]) | (place_word[(word + WORDS - 1) % WORDS] & !place_lane[lane]))),
        .scan_en(scan_en),
        .gated_clk(byte_clk)
      );

      logic [7:0] stored;

      always_ff @(posedge byte_clk) begin
        stored <= ~rotated[lane];
      end

      assign ring_inverted[LANES * word + lane] = stored;
    end
  end

  // ---------------------------------------------------------------------------
  // bytes for the decision, batch end

  assign ending = accept & seg_last;
  assign available_kept = take ? available - 9'(take_bytes) : available;

  // The port's word is added as it stands, and its valid only selects the sum
  assign available_filled = available_kept + 9'(seg_bytes);

  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      available <= '0;
      ended <= 1'b0;
      truncated <= 1'b0;
    end else begin
      available <= accept ? available_filled : available_kept;
      ended <= !batch_clear & (ended | ending);
      if (batch_clear) begin
        truncated <= 1'b0;
      end else if (ending) begin
        truncated <= seg_flag;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // read stage

  function automatic logic [3:0] step_select(input logic [1:0] step);
    return 4'(1) << step;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      keep <= '0;
    end else if (load) begin
      for (int lane = 0; lane < BEAT_BYTES; lane++) begin
        keep[lane] <= take & (7'(lane) >= load_low) & (7'(lane) < load_high);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      select_first <= {FIRST_GROUPS{step_select(load_rotation[7:6])}};
      select_second <= {SECOND_GROUPS{step_select(load_rotation[5:4])}};
      select_third <= {THIRD_GROUPS{step_select(load_rotation[3:2])}};
      select_fourth <= {FOURTH_GROUPS{step_select(load_rotation[1:0])}};
    end
  end

  // rotation in steps of 64, 16, 4 and 1 bytes, one-hot selects
  always_comb begin
    logic [FIRST_LANES-1:0][7:0] first;
    logic [SECOND_LANES-1:0][7:0] second;
    logic [THIRD_LANES-1:0][7:0] third;
    for (int index = 0; index < FIRST_LANES; index++) begin
      first[index] = 8'd0;
      for (int step = 0; step < 4; step++) begin
        if (select_first[index / EARLY_GROUP][step]) begin
          first[index] = first[index] | ~ring_inverted[(index + 64 * step) % RING_BYTES];
        end
      end
    end
    for (int index = 0; index < SECOND_LANES; index++) begin
      second[index] = 8'd0;
      for (int step = 0; step < 4; step++) begin
        if (select_second[index / EARLY_GROUP][step]) begin
          second[index] = second[index] | first[index + 16 * step];
        end
      end
    end
    for (int index = 0; index < THIRD_LANES; index++) begin
      third[index] = 8'd0;
      for (int step = 0; step < 4; step++) begin
        if (select_third[index / LATE_GROUP][step]) begin
          third[index] = third[index] | second[index + 4 * step];
        end
      end
    end
    for (int lane = 0; lane < BEAT_BYTES; lane++) begin
      lanes[lane] = 8'd0;
      for (int step = 0; step < 4; step++) begin
        if (select_fourth[lane / LATE_GROUP][step] & keep[lane]) begin
          lanes[lane] = lanes[lane] | third[lane + step];
        end
      end
    end
  end

endmodule
