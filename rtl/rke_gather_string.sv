// String path of the gather, used whenever a string column is enabled (the row
// layout). Each column's segment bytes wait in a ring of 256 bytes, and each
// cycle one beat of the current key may leave: up to 64 key bytes from the
// column in turn and the ones that follow it. Beat plans are made from the
// segment lengths ahead of the data, so the decision only compares each ring's
// count of bytes with the head plan. Every key starts a new beat.
module rke_gather_string
  import rke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // layout
  input  logic tables_ready,
  input  logic build_active,
  input  logic row_layout,
  input  logic any_enabled,
  input  logic [3:0] column_enable,
  input  logic [3:0] column_string,
  input  logic [3:0][3:0] column_length,

  // the fixed-width packer holds no bytes
  input  logic fixed_idle,

  // segment streams of the partitions
  input  logic [3:0] seg_valid,
  output logic [3:0] seg_ready,
  input  logic [3:0][LANES*8-1:0] seg_data,
  input  logic [3:0][SEG_COUNT_BITS-1:0] seg_bytes,
  input  logic [3:0] seg_last,
  input  logic [3:0] seg_flag,

  // string segment lengths of the partitions
  input  logic [3:0] len_valid,
  output logic [3:0] len_ready,
  input  logic [3:0][SEGMENT_LENGTH_BITS-1:0] len_bytes,

  // key beats, with a copy of the valid for each lane of the gather's output select
  output logic beat_valid,
  output logic [BEAT_BYTES-1:0] beat_select,
  input  logic beat_ready,
  output logic [BEAT_BYTES*8-1:0] beat_data,
  output logic [$clog2(BEAT_BYTES+1)-1:0] beat_bytes,
  output logic beat_last,
  output logic beat_user,

  // rows ended, to the offsets
  output logic row_valid,
  output logic [5:0] row_count,
  output logic [14:0] row_length,
  output logic row_batch_end,
  input  logic offsets_room,

  // batch events
  output logic batch_done,
  output logic fault_rows,
  output logic truncated,
  output logic overflow
);

  logic halted;
  logic active;
  logic plan_run;
  logic ring_clear;
  logic [3:0] ring_enable;

  // The layout reaches the rings and the plan through copies of their own.
  // It is static while the path runs.
  logic layout_rows;
  logic layout_any;
  logic [3:0] enable_copy;
  logic [3:0] string_copy;
  logic [3:0][3:0] length_copy;

  always_ff @(posedge clk) begin
    layout_rows <= row_layout;
    layout_any <= any_enabled;
    enable_copy <= column_enable;
    string_copy <= column_string;
    length_copy <= column_length;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      plan_run <= 1'b0;
      ring_enable <= '0;
      ring_clear <= 1'b1;
    end else begin
      active <= tables_ready & !halted & offsets_room & layout_rows & fixed_idle;
      plan_run <= tables_ready & !halted & layout_rows;
      ring_enable <= enable_copy & {4{tables_ready & !halted & layout_rows}};
      ring_clear <= build_active;
    end
  end

  // ---------------------------------------------------------------------------
  // beat plans

  logic row_go;
  logic empty_go;
  logic go;
  logic plan_valid;
  logic [3:0][6:0] plan_take;
  logic [3:0] plan_first;
  logic [3:0][7:0] plan_rotation;
  logic [3:0][6:0] plan_low;
  logic [3:0][6:0] plan_high;
  logic [6:0] plan_bytes;
  logic plan_row_end;
  logic [14:0] plan_key_length;

  rke_gather_plan u_plan (
    .clk(clk),
    .rst_n(rst_n),
    .clear(ring_clear),
    .run(plan_run),
    .lengths_enable(tables_ready),
    .column_enable(enable_copy),
    .column_string(string_copy),
    .column_length(length_copy),
    .len_valid(len_valid),
    .len_ready(len_ready),
    .len_bytes(len_bytes),
    .pop(row_go),
    .plan_valid(plan_valid),
    .plan_take(plan_take),
    .plan_first(plan_first),
    .plan_rotation(plan_rotation),
    .plan_low(plan_low),
    .plan_high(plan_high),
    .plan_bytes(plan_bytes),
    .plan_row_end(plan_row_end),
    .plan_key_length(plan_key_length)
  );

  // ---------------------------------------------------------------------------
  // column rings

  logic batch_clear;
  logic read_advance;
  logic [3:0][8:0] available;
  logic [3:0] ended;
  logic [3:0] ending;
  logic [3:0] column_truncated;
  logic [3:0][BEAT_BYTES-1:0][7:0] lanes;
  logic [3:0] ring_advance;

  for (genvar column = 0; column < 4; column++) begin : g_column
    rke_gather_ring u_ring (
      .clk(clk),
      .rst_n(rst_n),
      .clear(ring_clear),
      .scan_en(scan_en),
      .enable(ring_enable[column]),
      .batch_clear(batch_clear),
      .seg_valid(seg_valid[column]),
      .seg_ready(seg_ready[column]),
      .seg_data(seg_data[column]),
      .seg_bytes(seg_bytes[column]),
      .seg_last(seg_last[column]),
      .seg_flag(seg_flag[column]),
      .take(row_go),
      .take_bytes(plan_take[column]),
      .load(go),
      .load_rotation(plan_rotation[column]),
      .load_low(plan_low[column]),
      .load_high(plan_high[column]),
      .advance(ring_advance[column]),
      .available(available[column]),
      .ended(ended[column]),
      .ending(ending[column]),
      .truncated(column_truncated[column]),
      .lanes(lanes[column])
    );
  end

  // ---------------------------------------------------------------------------
  // decision

  logic all_ended;
  logic all_empty;
  logic row_fits;
  logic row_empties;
  logic row_drains;
  logic [1:0] row_wait;
  logic row_busy;
  logic read_valid;
  logic read_free;
  logic ready;
  logic [3:0] ring_ready;
  logic [3:0] ring_read_valid;
  logic chunk_is_last;
  logic fault;

  // A column holds the head plan's bytes, and a row's first beat also needs
  // a byte of the row in every column, so that lengths that come early from
  // the next batch cannot start a row.
  always_comb begin
    row_fits = 1'b1;
    row_empties = 1'b1;
    all_empty = 1'b1;
    for (int column = 0; column < 4; column++) begin
      if ((available[column] < 9'(plan_take[column])) | (plan_first[column] & (available[column] == 9'd0))) begin
        row_fits = 1'b0;
      end
      if (available[column] != 9'(plan_take[column])) begin
        row_empties = 1'b0;
      end
      if (available[column] != 9'd0) begin
        all_empty = 1'b0;
      end
    end
  end

  // The decision reads the batch end of every column from one register,
  // loaded with the rings' end flags as they will be after this cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_ended <= 1'b0;
    end else begin
      logic ends;
      ends = layout_any & layout_rows & !batch_clear;
      for (int column = 0; column < 4; column++) begin
        if (enable_copy[column] & !ended[column] & !ending[column]) begin
          ends = 1'b0;
        end
      end
      all_ended <= ends;
    end
  end

  // A row's last beat that would empty every ring before all columns have
  // ended waits up to three cycles, because a partition may mark its batch
  // end in a word of no bytes after its last bytes, and the beat that
  // completes a batch carries its end.
  assign row_drains = plan_row_end & row_empties & !all_ended;
  assign read_free = !read_valid | ready;
  assign row_go = active & plan_valid & row_fits & read_free & (!row_drains | (row_wait == 2'd3));

  // an empty batch gives one beat of no bytes
  assign empty_go = active & all_ended & all_empty & read_free & !row_busy;
  assign go = row_go | empty_go;
  assign chunk_is_last = row_go ? (all_ended & plan_row_end & row_empties) : empty_go;
  assign batch_clear = go & chunk_is_last;

  always_ff @(posedge clk) begin
    if (!rst_n | row_go | !plan_valid) begin
      row_wait <= '0;
    end else if (row_drains & (row_wait != 2'd3)) begin
      row_wait <= row_wait + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | ring_clear) begin
      row_busy <= 1'b0;
    end else if (row_go) begin
      row_busy <= !plan_row_end;
    end
  end

  // ---------------------------------------------------------------------------
  // rows to the offsets

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_batch_end <= 1'b0;
      row_count <= '0;
    end else begin
      row_valid <= batch_clear | (row_go & plan_row_end);
      row_batch_end <= batch_clear;
      row_count <= 6'(row_go & plan_row_end);
    end
  end

  always_ff @(posedge clk) begin
    if (row_go) begin
      row_length <= plan_key_length;
    end
  end

  // ---------------------------------------------------------------------------
  // read stage and beat register

  logic [6:0] read_bytes;
  logic read_last;
  logic read_truncated;
  logic read_overflow;
  logic [6:0] go_bytes;
  logic [3:0][BEAT_BYTES-1:0][7:0] beat_lanes;

  // The staging takes every beat offered while its beat_ready was high the
  // cycle before, so a beat leaves only on a registered copy of ready.
  // The rings take copies of their own of both flags.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      ring_ready <= '0;
    end else begin
      ready <= beat_ready;
      ring_ready <= {4{beat_ready}};
    end
  end

  assign read_advance = read_valid & ready;
  assign ring_advance = ring_read_valid & ring_ready;

  always_ff @(posedge clk) begin
    if (!rst_n | ring_clear) begin
      read_valid <= 1'b0;
      ring_read_valid <= '0;
    end else if (go) begin
      read_valid <= 1'b1;
      ring_read_valid <= '1;
    end else if (read_advance) begin
      read_valid <= 1'b0;
      ring_read_valid <= '0;
    end
  end

  logic [32:0] batch_bytes;
  logic batch_high_ones;
  logic batch_low_carry;

  always_ff @(posedge clk) begin
    if (go) begin
      read_bytes <= go_bytes;
      read_last <= chunk_is_last;
      read_truncated <= chunk_is_last & (|(column_truncated & enable_copy));
      read_overflow <= chunk_is_last & (batch_bytes[32] | (batch_high_ones & batch_low_carry));
    end
  end


  // ---------------------------------------------------------------------------
  // faults and batch flags

  logic [32:0] batch_sum;
  logic batch_high_ones_less;

  assign batch_done = read_advance & read_last;

  always_comb begin
    for (int lane = 0; lane < BEAT_BYTES; lane++) begin
      beat_data[8*lane +: 8] = beat_lanes[0][lane] | beat_lanes[1][lane] | beat_lanes[2][lane] | beat_lanes[3][lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_select <= '0;
    end else begin
      beat_valid <= read_advance;
      beat_select <= {BEAT_BYTES{read_advance}};
    end
  end

  // The gather's ports read the beat only with its valid, so it loads every
  // cycle. Each column has a beat register of its own beside its ring, and
  // the four merge by OR after them, which keeps the merge and the distance
  // between the rings out of the rotations' cycle.
  always_ff @(posedge clk) begin
    beat_lanes <= lanes;
    beat_bytes <= read_bytes;
    beat_last <= read_last;
    beat_user <= read_last & (read_truncated | read_overflow);
  end

  // A column that has ended without the bytes of the head plan, while
  // another column still has bytes, has fewer rows than the others. So has
  // a column that has ended with no bytes left between rows, because an
  // ended string column gives no length for a further plan.
  always_comb begin
    logic short_column;
    short_column = 1'b0;
    for (int column = 0; column < 4; column++) begin
      if (enable_copy[column] & ended[column] & plan_valid
          & ((available[column] < 9'(plan_take[column])) | (plan_first[column] & (available[column] == 9'd0)))) begin
        short_column = 1'b1;
      end
      if (enable_copy[column] & ended[column] & !row_busy & (available[column] == 9'd0)) begin
        short_column = 1'b1;
      end
    end
    fault = tables_ready & !halted & layout_any & layout_rows
          & ((short_column & !all_empty) | (all_ended & all_empty & row_busy));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halted <= 1'b0;
      fault_rows <= 1'b0;
      batch_bytes <= '0;
      batch_high_ones <= 1'b0;
      truncated <= 1'b0;
      overflow <= 1'b0;
    end else begin
      fault_rows <= fault;
      if (fault) begin
        halted <= 1'b1;
      end
      if (go) begin
        batch_bytes <= chunk_is_last ? 33'd0 : batch_sum;
        batch_high_ones <= !chunk_is_last & (batch_low_carry ? batch_high_ones_less : (&batch_bytes[31:7]));
      end
      truncated <= batch_done & read_truncated;
      overflow <= batch_done & read_overflow;
    end
  end

  // Key bytes of the batch so far, counted as beats are taken. A beat adds
  // at most 64 bytes, so the sum passes 2^32 only from a count whose bits 31
  // to 7 are all ones, which a register keeps.
  assign go_bytes = row_go ? plan_bytes : 7'd0;
  assign batch_sum = {batch_bytes[32:7] + 26'(batch_low_carry), 7'(batch_bytes[6:0] + go_bytes)};
  assign batch_high_ones_less = (&batch_bytes[31:8]) & !batch_bytes[7];
  assign batch_low_carry = 8'(batch_bytes[6:0]) + 8'(go_bytes) > 8'd127;

endmodule
