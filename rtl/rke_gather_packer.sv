// Packs the gather's chunks into 64-byte key beats. The accumulator holds occ
// bytes, and each chunk is written behind them, shifted by occ. A full beat
// leaves as soon as 64 bytes are held and the rest moves down by 64. A partly
// full beat leaves at a flush (row or batch end) or when the gather takes no
// chunk this cycle, so a finished key is never held back.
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
  input  logic chunk_truncated,

  // no chunk is taken this cycle, so a partly full beat may leave
  input  logic idle_flush,
  // a chunk taken this cycle will fit
  output logic accept,

  // key beats to the staging
  input  logic beat_ready,
  output logic beat_valid,
  output logic [BEAT_BYTES*8-1:0] beat_data,
  output logic [$clog2(BEAT_BYTES+1)-1:0] beat_bytes,
  output logic beat_last,
  output logic beat_truncated
);

  localparam int HOLD_BYTES = BEAT_BYTES + CHUNK_LANES;

  logic [HOLD_BYTES-1:0][7:0] held;
  logic [HOLD_BYTES-1:0] held_mask;
  logic [7:0] occupied;
  logic ready;

  // tail of a flushed chunk still to leave
  logic pending;
  logic pending_last;
  logic pending_truncated;

  logic [7:0] total;
  logic flush_now;
  logic last_now;
  logic truncated_now;
  logic full;
  logic emit_full;
  logic emit_partial;
  logic hold_flush;
  logic [7:0] occupied_next;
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

  assign total = occupied + (chunk_valid ? 8'(chunk_bytes) : 8'd0);
  assign flush_now = (chunk_valid & chunk_flush) | pending;
  assign last_now = (chunk_valid & chunk_flush) ? chunk_last : pending_last;
  assign truncated_now = (chunk_valid & chunk_flush) ? chunk_truncated : pending_truncated;
  assign full = total >= 8'(BEAT_BYTES);
  assign emit_full = ready & full;
  assign emit_partial = ready & !full & (flush_now | (idle_flush & (total != 8'd0)));

  // A flush that cannot leave this cycle keeps the next chunk out
  assign hold_flush = flush_now & !(ready & (total <= 8'(BEAT_BYTES)));
  assign accept = !hold_flush & ((total < 8'(BEAT_BYTES)) | (ready & (total < 8'(2 * BEAT_BYTES))));

  // chunk behind the held bytes
  always_comb begin
    logic [HOLD_BYTES-1:0][7:0] moved;
    for (int lane = 0; lane < HOLD_BYTES; lane++) begin
      moved[lane] = (lane < CHUNK_LANES) ? chunk_data[lane % CHUNK_LANES] : 8'd0;
    end
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      if (occupied[bit_index]) begin
        for (int lane = HOLD_BYTES - 1; lane >= 0; lane--) begin
          moved[lane] = (lane >= (1 << bit_index)) ? moved[lane - (1 << bit_index)] : 8'd0;
        end
      end
    end
    shifted = moved;
  end

  always_comb begin
    for (int lane = 0; lane < HOLD_BYTES; lane++) begin
      combined[lane] = held_mask[lane] ? held[lane] : shifted[lane];
    end
  end

  always_comb begin
    occupied_next = total;
    if (emit_full) begin
      occupied_next = total - 8'(BEAT_BYTES);
    end else if (emit_partial) begin
      occupied_next = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < HOLD_BYTES; lane++) begin
      if (emit_full & (lane < CHUNK_LANES)) begin
        held[lane] <= combined[(lane + BEAT_BYTES) % HOLD_BYTES];
      end else begin
        held[lane] <= combined[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      held_mask <= '0;
      pending <= 1'b0;
      pending_last <= 1'b0;
      pending_truncated <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      occupied <= occupied_next;
      for (int lane = 0; lane < HOLD_BYTES; lane++) begin
        held_mask[lane] <= 8'(lane) < occupied_next;
      end
      pending <= hold_flush;
      pending_last <= last_now;
      pending_truncated <= truncated_now;
      beat_valid <= emit_full | emit_partial;
    end
  end

  // lanes past the byte count are cleared by the staging
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < BEAT_BYTES; lane++) begin
      beat_data[8*lane +: 8] <= combined[lane];
    end
    if (emit_full | emit_partial) begin
      beat_bytes <= emit_full ? 7'(BEAT_BYTES) : 7'(total);
      beat_last <= flush_now & last_now & (emit_partial | (total == 8'(BEAT_BYTES)));
      beat_truncated <= flush_now & last_now & truncated_now & (emit_partial | (total == 8'(BEAT_BYTES)));
    end
  end

endmodule
