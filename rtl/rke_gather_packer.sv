// Packs the gather's chunks into 64-byte key beats. The accumulator keeps its
// bytes from lane 0, and each chunk is written behind them. A full beat leaves
// with the low 64 lanes as soon as they are filled, and the rest moves down by
// 64 in the next cycle. A partly full beat leaves at a flush (the batch's
// end), once its bytes have waited a cycle, or with a chunk that arrives right
// behind a beat, so a row never waits in the packer for more than one cycle
// and a stream of chunks never leaves a cycle without a beat.
module rke_gather_packer
  import rke_pkg::*;
#(
  parameter int CHUNK_LANES = 80
) (
  input  logic clk,
  input  logic rst_n,

  // chunk register of the gather
  input  logic chunk_valid,
  input  logic [CHUNK_LANES-1:0][7:0] chunk_data,
  input  logic [6:0] chunk_bytes,
  input  logic chunk_flush,
  input  logic chunk_last,
  input  logic chunk_user,

  // key beats to the staging
  input  logic beat_ready,
  output logic beat_valid,
  output logic [BEAT_BYTES*8-1:0] beat_data,
  output logic [$clog2(BEAT_BYTES+1)-1:0] beat_bytes,
  output logic beat_last,
  output logic beat_user
);

  localparam int HOLD_BYTES = BEAT_BYTES + CHUNK_LANES;

  // The held bytes start at lane 0. A beat takes the low lanes, and its bytes
  // drop from the view of the next cycle.
  logic [HOLD_BYTES-1:0][7:0] held;
  logic [7:0] kept;

  // Copies of the kept count for the chunk's shift, one for each group of
  // eight lanes, and of the lanes below it, so that no count bit drives a
  // wide select
  localparam int GROUPS = HOLD_BYTES / 16;
  localparam int PLACE_GROUPS = HOLD_BYTES / 8;
  logic [PLACE_GROUPS-1:0][5:0] place;
  logic [GROUPS-1:0] drop_beat;
  logic [HOLD_BYTES-1:0] held_mask;
  logic waited;
  logic flowing;
  logic ready;
  logic pending;
  logic signed [8:0] room_one;

  // Room before the end of the beat is kept as a register, and pending marks
  // the tail of a flushed chunk still to leave.
  logic pending_last;
  logic pending_user;

  logic [6:0] arriving;
  logic signed [8:0] arriving_signed;
  logic [HOLD_BYTES-1:0][7:0] view;
  logic [7:0] total;
  logic flush_now;
  logic last_now;
  logic user_now;
  logic full;
  logic fits_one;
  logic emit_full;
  logic emit_partial;
  logic hold_flush;
  logic signed [8:0] room_one_next;
  logic [7:0] kept_next;
  logic [HOLD_BYTES-1:0][7:0] shifted;
  logic [HOLD_BYTES-1:0][7:0] combined;

  // The staging takes every beat offered while its ready was high the cycle
  // before, so a beat is only offered on a registered copy of ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= beat_ready;
    end
  end

  always_comb begin
    for (int lane = 0; lane < HOLD_BYTES; lane++) begin
      if (drop_beat[lane / 16] & (lane < CHUNK_LANES)) begin
        view[lane] = held[(lane + BEAT_BYTES) % HOLD_BYTES];
      end else begin
        view[lane] = held[lane];
      end
    end
  end

  assign arriving = chunk_valid ? chunk_bytes : 7'd0;
  assign arriving_signed = {2'b00, arriving};
  assign total = kept + 8'(arriving);
  assign full = arriving_signed >= room_one;
  assign fits_one = arriving_signed <= room_one;
  assign flush_now = (chunk_valid & chunk_flush) | pending;
  assign last_now = (chunk_valid & chunk_flush) ? chunk_last : pending_last;
  assign user_now = (chunk_valid & chunk_flush) ? chunk_user : pending_user;

  // A chunk right behind a beat leaves at once, even partly full. Held for the
  // next chunk, it would leave a cycle without a beat, which the key stream
  // cannot make up while the partitions run at its rate.
  assign emit_full = ready & full;
  assign emit_partial = ready & !full & (flush_now | waited | (chunk_valid & flowing));

  // a flush that cannot leave this cycle stays pending
  assign hold_flush = flush_now & !(ready & fits_one);
  assign room_one_next = 9'(BEAT_BYTES) - $signed({1'b0, kept_next});

  always_comb begin
    kept_next = total;
    if (emit_full) begin
      kept_next = total - 8'(BEAT_BYTES);
    end else if (emit_partial) begin
      kept_next = 8'd0;
    end
  end

  // chunk behind the kept bytes
  always_comb begin
    logic [HOLD_BYTES-1:0][7:0] moved;
    for (int lane = 0; lane < HOLD_BYTES; lane++) begin
      moved[lane] = (lane < CHUNK_LANES) ? chunk_data[lane % CHUNK_LANES] : 8'd0;
    end
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int lane = HOLD_BYTES - 1; lane >= 0; lane--) begin
        if (place[lane / 8][bit_index]) begin
          moved[lane] = (lane >= (1 << bit_index)) ? moved[lane - (1 << bit_index)] : 8'd0;
        end
      end
    end
    shifted = moved;
  end

  always_comb begin
    for (int lane = 0; lane < HOLD_BYTES; lane++) begin
      combined[lane] = held_mask[lane] ? view[lane] : shifted[lane];
    end
  end

  always_ff @(posedge clk) begin
    held <= combined;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept <= '0;
      place <= '0;
      drop_beat <= '0;
      held_mask <= '0;
      room_one <= 9'(BEAT_BYTES);
      waited <= 1'b0;
      flowing <= 1'b0;
      pending <= 1'b0;
      pending_last <= 1'b0;
      pending_user <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      kept <= kept_next;
      place <= {PLACE_GROUPS{kept_next[5:0]}};
      drop_beat <= {GROUPS{emit_full}};
      for (int lane = 0; lane < HOLD_BYTES; lane++) begin
        held_mask[lane] <= 8'(lane) < kept_next;
      end
      room_one <= room_one_next;
      waited <= kept_next != 8'd0;
      flowing <= emit_full | emit_partial;
      pending <= hold_flush;
      pending_last <= last_now;
      pending_user <= user_now;
      beat_valid <= emit_full | emit_partial;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_full | emit_partial) begin
      beat_bytes <= emit_full ? 7'(BEAT_BYTES) : 7'(total);
      beat_last <= flush_now & last_now & (emit_partial | (total == 8'(BEAT_BYTES)));
      beat_user <= flush_now & last_now & user_now & (emit_partial | (total == 8'(BEAT_BYTES)));
    end
  end

  // The beat has a register of its own beside the held bytes, so that the
  // held bytes and their shift can stay together while the beat's lanes
  // spread out to the staging. Lanes past the byte count are cleared there.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < BEAT_BYTES; lane++) begin
      beat_data[8*lane +: 8] <= combined[lane];
    end
  end

endmodule
