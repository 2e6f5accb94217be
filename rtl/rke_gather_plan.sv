// Beat plans of the gather's string path. A row's segment lengths (from the
// length streams for string columns, from the configuration otherwise) give
// each column's place in the key, and the key leaves in beats of 64 key bytes.
// For each beat the plan tells every column's ring which lanes are its own and
// where its bytes sit in the ring. Plans depend on the lengths alone, so they
// are made ahead of the data and wait in a short queue for the decision.
module rke_gather_plan
  import rke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  // rows may be planned, lengths may be taken
  input  logic run,
  input  logic lengths_enable,

  // layout
  input  logic [3:0] column_enable,
  input  logic [3:0] column_string,
  input  logic [3:0][3:0] column_length,

  // string segment lengths of the partitions
  input  logic [3:0] len_valid,
  output logic [3:0] len_ready,
  input  logic [3:0][SEGMENT_LENGTH_BITS-1:0] len_bytes,

  // the decision takes the head plan
  input  logic pop,

  // head plan: per column the bytes taken, whether the column must hold a
  // byte of a row that starts, the ring rotation and the lanes kept; the
  // beat's bytes, the row's end and key length
  output logic plan_valid,
  output logic [3:0][6:0] plan_take,
  output logic [3:0] plan_first,
  output logic [3:0][7:0] plan_rotation,
  output logic [3:0][6:0] plan_low,
  output logic [3:0][6:0] plan_high,
  output logic [6:0] plan_bytes,
  output logic plan_row_end,
  output logic [14:0] plan_key_length
);

  localparam int ROW_DEPTH = 3;
  localparam int PLAN_DEPTH = 2;
  localparam int ROW_QUEUE_BITS = $clog2(ROW_DEPTH + 1);
  localparam int PLAN_QUEUE_BITS = $clog2(PLAN_DEPTH + 1);

  typedef struct packed {
    logic [SEGMENT_LENGTH_BITS-1:0] first_end;
    logic [13:0] second_end;
    logic [14:0] third_end;
    logic [14:0] key_length;
    logic [7:0] last_beat;
    logic [3:0][7:0] origin;
  } row_t;

  typedef struct packed {
    logic [3:0][6:0] take;
    logic [3:0] first;
    logic [3:0][7:0] rotation;
    logic [3:0][6:0] high;
    logic [6:0] bytes;
    logic row_end;
    logic [14:0] key_length;
  } plan_t;

  // ---------------------------------------------------------------------------
  // length queues, two lengths a string column

  logic [3:0][1:0] pending_count;
  logic [3:0][SEGMENT_LENGTH_BITS-1:0] pending_head;
  logic lengths_ready;
  logic take_row;

  always_comb begin
    lengths_ready = 1'b1;
    for (int column = 0; column < 4; column++) begin
      if (column_string[column] & (pending_count[column] == 2'd0)) begin
        lengths_ready = 1'b0;
      end
    end
  end

  // The ready leaves from a register, loaded with the queue's room after
  // this cycle's push and pop.
  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      len_ready <= '0;
    end else begin
      for (int column = 0; column < 4; column++) begin
        logic push;
        logic pop_length;
        logic full;
        push = len_valid[column] & len_ready[column];
        pop_length = take_row & column_string[column];
        full = (pending_count[column] == 2'd2) ? !pop_length : ((pending_count[column] == 2'd1) & push & !pop_length);
        len_ready[column] <= column_string[column] & lengths_enable & !full;
      end
    end
  end

  for (genvar column = 0; column < 4; column++) begin : g_lengths
    rke_gather_queue #(
      .WIDTH(SEGMENT_LENGTH_BITS),
      .DEPTH(2)
    ) u_lengths (
      .clk(clk),
      .rst_n(rst_n),
      .clear(clear),
      .push(len_valid[column] & len_ready[column]),
      .push_data(len_bytes[column]),
      .pop(take_row & column_string[column]),
      .count(pending_count[column]),
      .head(pending_head[column])
    );
  end

  // ---------------------------------------------------------------------------
  // row take: lengths, pair sums and each column's ring position

  logic [ROW_QUEUE_BITS-1:0] row_count;
  logic row_stage_valid;
  logic [SEGMENT_LENGTH_BITS-1:0] stage_first;
  logic [SEGMENT_LENGTH_BITS-1:0] stage_third;
  logic [13:0] stage_low_pair;
  logic [13:0] stage_high_pair;
  logic [3:0][7:0] stage_start;
  logic [3:0][7:0] base;
  logic [3:0][SEGMENT_LENGTH_BITS-1:0] segment;

  // A row is taken only while the row queue has room for it and the row
  // in the stage, whatever the walker does this cycle.
  assign take_row = run & lengths_ready & (32'(row_count) + 32'(row_stage_valid) < ROW_DEPTH);

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      if (column_string[column]) begin
        segment[column] = pending_head[column];
      end else begin
        segment[column] = SEGMENT_LENGTH_BITS'(column_length[column]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      row_stage_valid <= 1'b0;
      base <= '0;
    end else begin
      row_stage_valid <= take_row;
      if (take_row) begin
        for (int column = 0; column < 4; column++) begin
          base[column] <= base[column] + 8'(segment[column]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_row) begin
      stage_first <= segment[0];
      stage_third <= segment[2];
      stage_low_pair <= 14'(segment[0]) + 14'(segment[1]);
      stage_high_pair <= 14'(segment[2]) + 14'(segment[3]);
      stage_start <= base;
    end
  end

  // ---------------------------------------------------------------------------
  // row queue: segment ends in the key, last beat, ring origins

  row_t row_in;
  row_t row_head;
  logic row_pop;

  always_comb begin
    logic [14:0] third_end;
    logic [14:0] key_length;
    third_end = 15'(stage_low_pair) + 15'(stage_third);
    key_length = 15'(stage_low_pair) + 15'(stage_high_pair);
    row_in.first_end = stage_first;
    row_in.second_end = stage_low_pair;
    row_in.third_end = third_end;
    row_in.key_length = key_length;
    row_in.last_beat = 8'((key_length - 15'd1) >> 6);
    row_in.origin[0] = stage_start[0];
    row_in.origin[1] = stage_start[1] - 8'(stage_first);
    row_in.origin[2] = stage_start[2] - 8'(stage_low_pair);
    row_in.origin[3] = stage_start[3] - 8'(third_end);
  end

  rke_gather_queue #(
    .WIDTH($bits(row_t)),
    .DEPTH(ROW_DEPTH)
  ) u_rows (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .push(row_stage_valid),
    .push_data(row_in),
    .pop(row_pop),
    .count(row_count),
    .head(row_head)
  );

  // ---------------------------------------------------------------------------
  // beat walker

  logic [PLAN_QUEUE_BITS-1:0] plan_count;
  logic [7:0] beat;
  logic emit;
  plan_t plan_in;
  plan_t plan_head;

  // a plan is made only while the plan queue has room, whatever the decision does
  assign emit = (row_count != '0) & (32'(plan_count) < PLAN_DEPTH);
  assign row_pop = emit & (beat == row_head.last_beat);

  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      beat <= '0;
    end else if (row_pop) begin
      beat <= '0;
    end else if (emit) begin
      beat <= beat + 8'd1;
    end
  end

  // Column c's bytes are key bytes start to end - 1. The beat holds key
  // bytes 64 beat to 64 beat + 63, and a position's lane is clamped to the
  // beat, which needs only its high part against the beat. A lane is then 0,
  // the position's low bits or 64.
  //
  // A column's take is its end lane less its start lane. The differences
  // with the start's low bits are formed from the row alone, so the compares
  // with the beat only select the take: the end lane itself for a start
  // before the beat, the end lane less 64 (bit 6 flipped) for one after it.
  always_comb begin
    logic [4:0][14:0] edges;
    logic [4:0] passed;
    logic [4:0] in_beat;
    logic [4:0][6:0] lane;
    edges[0] = '0;
    edges[1] = 15'(row_head.first_end);
    edges[2] = 15'(row_head.second_end);
    edges[3] = row_head.third_end;
    edges[4] = row_head.key_length;
    for (int edge_index = 0; edge_index < 5; edge_index++) begin
      passed[edge_index] = edges[edge_index][14:6] < {1'b0, beat};
      in_beat[edge_index] = edges[edge_index][14:6] == {1'b0, beat};
      if (passed[edge_index]) begin
        lane[edge_index] = 7'd0;
      end else if (in_beat[edge_index]) begin
        lane[edge_index] = 7'(edges[edge_index][5:0]);
      end else begin
        lane[edge_index] = 7'(BEAT_BYTES);
      end
    end
    for (int column = 0; column < 4; column++) begin
      logic [6:0] start_low;
      logic [6:0] end_low;
      start_low = 7'(edges[column][5:0]);
      end_low = 7'(edges[column + 1][5:0]);
      plan_in.high[column] = lane[column + 1];
      if (passed[column]) begin
        plan_in.take[column] = lane[column + 1];
      end else if (!in_beat[column]) begin
        plan_in.take[column] = lane[column + 1] ^ 7'(BEAT_BYTES);
      end else if (passed[column + 1]) begin
        plan_in.take[column] = 7'd0 - start_low;
      end else if (in_beat[column + 1]) begin
        plan_in.take[column] = end_low - start_low;
      end else begin
        plan_in.take[column] = 7'(BEAT_BYTES) - start_low;
      end
      plan_in.first[column] = (beat == 8'd0) & column_enable[column] & (plan_in.take[column] == 7'd0);
      plan_in.rotation[column] = row_head.origin[column] + {beat[1:0], 6'd0};
    end
    plan_in.bytes = plan_in.high[3];
    plan_in.row_end = beat == row_head.last_beat;
    plan_in.key_length = row_head.key_length;
  end

  rke_gather_queue #(
    .WIDTH($bits(plan_t)),
    .DEPTH(PLAN_DEPTH)
  ) u_plans (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .push(emit),
    .push_data(plan_in),
    .pop(pop),
    .count(plan_count),
    .head(plan_head)
  );

  assign plan_valid = plan_count != '0;
  assign plan_take = plan_head.take;
  assign plan_first = plan_head.first;
  assign plan_rotation = plan_head.rotation;
  // a column's lanes start where the column before it ends
  assign plan_low = {plan_head.high[2:0], 7'd0};
  assign plan_high = plan_head.high;
  assign plan_bytes = plan_head.bytes;
  assign plan_row_end = plan_head.row_end;
  assign plan_key_length = plan_head.key_length;

endmodule
