// Merges the four partitions' segment streams into keys packed in 64-byte beats.
// With only fixed-width columns enabled, each cycle a decision takes whole rows
// from the column windows, whose bytes land on lanes fixed by the configuration.
// Per-column expand networks place the chunk's bytes, and the packer joins the
// chunks into key beats. With a string column enabled, the string path takes
// the segment and length streams instead.
module rke_gather
  import rke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // active configuration, stable while the gather holds a batch
  input  column_config_t [3:0] column_config,
  output logic layout_ready,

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

  // key beats to the staging
  output logic beat_valid,
  input  logic beat_ready,
  output logic [BEAT_BYTES*8-1:0] beat_data,
  output logic [$clog2(BEAT_BYTES+1)-1:0] beat_bytes,
  output logic beat_last,
  output logic beat_user,

  // rows ended in each chunk, to the offsets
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

  // A column gives at most ELEMENTS bytes to a chunk, and a fixed-width
  // chunk holds at most MAX_ROWS rows in CHUNK_LANES bytes.
  localparam int ELEMENTS = 20;
  localparam int CHUNK_LANES = 80;
  localparam int MAX_ROWS = 8;

  // A window's take is 1 to MAX_ROWS fixed-width rows
  localparam int CHOICES = MAX_ROWS;

  logic halted;
  logic fault;

  // fixed-width path outputs, joined with the string path's at the ports
  logic [3:0] window_seg_ready;
  logic fixed_beat_valid;
  logic [BEAT_BYTES*8-1:0] fixed_beat_data;
  logic [$clog2(BEAT_BYTES+1)-1:0] fixed_beat_bytes;
  logic fixed_beat_last;
  logic fixed_beat_user;
  logic fixed_row_valid;
  logic fixed_batch_done;
  logic fixed_truncated;
  logic fixed_overflow;
  logic fixed_idle;
  logic fixed_fault_rows;
  logic all_ended;
  logic all_empty;
  logic running;
  logic fixed_running;

  // ---------------------------------------------------------------------------
  // layout tables

  logic tables_ready;
  logic build_active;
  logic [3:0] column_enable;
  logic [3:0] column_string;
  logic [3:0][3:0] column_length;
  logic [3:0][3:0] fault_length;
  logic [5:0] key_length;
  logic row_layout;
  logic any_enabled;
  logic [MAX_ROWS:1] rows_allowed;
  logic [3:0][MAX_ROWS:1][5:0] rows_need;
  logic [MAX_ROWS:1][6:0] rows_bytes;
  logic table_load;
  logic [3:0][5:0] table_shift;
  logic table_keep_load;
  logic [3:0][5:0] table_keep_count;

  rke_gather_layout #(
    .ELEMENTS(ELEMENTS),
    .CHUNK_LANES(CHUNK_LANES),
    .MAX_ROWS(MAX_ROWS)
  ) u_layout (
    .clk(clk),
    .rst_n(rst_n),
    .column_config(column_config),
    .layout_ready(layout_ready),
    .tables_ready(tables_ready),
    .build_active(build_active),
    .column_enable(column_enable),
    .column_string(column_string),
    .column_length(column_length),
    .fault_length(fault_length),
    .key_length(key_length),
    .row_layout(row_layout),
    .any_enabled(any_enabled),
    .rows_allowed(rows_allowed),
    .rows_need(rows_need),
    .rows_bytes(rows_bytes),
    .table_load(table_load),
    .table_shift(table_shift),
    .keep_load(table_keep_load),
    .keep_count(table_keep_count)
  );

  // ---------------------------------------------------------------------------
  // column windows and expand networks

  logic batch_clear;
  logic [3:0] window_enable;
  logic [3:0][MAX_ROWS-1:0][5:0] window_take;
  logic [CHOICES-1:0] window_choice;
  logic fixed_go;
  logic [3:0][6:0] available;
  logic [3:0] ended;
  logic [3:0] column_truncated;
  logic [3:0][ELEMENTS-1:0][7:0] elements;
  logic [3:0][CHUNK_LANES-1:0][7:0] column_lanes;
  logic [3:0][ELEMENTS-1:0] table_keep;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      for (int element = 0; element < ELEMENTS; element++) begin
        table_keep[column][element] = 6'(element) < table_keep_count[column];
      end
    end
  end

  // the string path owns the segment streams in the row layout
  assign window_enable = column_enable & {4{tables_ready & !halted & !row_layout}};

  for (genvar column = 0; column < 4; column++) begin : g_column
    rke_gather_window #(
      .ELEMENTS(ELEMENTS),
      .CHOICES(CHOICES)
    ) u_window (
      .clk(clk),
      .rst_n(rst_n),
      .enable(window_enable[column]),
      .batch_clear(batch_clear),
      .seg_valid(seg_valid[column]),
      .seg_ready(window_seg_ready[column]),
      .seg_data(seg_data[column]),
      .seg_bytes(seg_bytes[column]),
      .seg_last(seg_last[column]),
      .seg_flag(seg_flag[column]),
      .row_take(window_take[column]),
      .take(fixed_go),
      .choice(window_choice),
      .available(available[column]),
      .ended(ended[column]),
      .truncated(column_truncated[column]),
      .elements(elements[column])
    );

    rke_gather_expand #(
      .ELEMENTS(ELEMENTS),
      .CHUNK_LANES(CHUNK_LANES)
    ) u_expand (
      .clk(clk),
      .table_load(table_load),
      .table_shift(table_shift[column]),
      .keep_load(table_keep_load),
      .keep_mask(table_keep[column]),
      .elements(elements[column]),
      .lanes(column_lanes[column])
    );
  end

  // ---------------------------------------------------------------------------
  // chunk decision

  logic packer_accept;
  logic [MAX_ROWS:1] rows_pick;
  logic [MAX_ROWS:1] rows_drain;
  logic empty_go;
  logic go;
  logic chunk_is_last;

  // the packer's count of held bytes, kept beside the decision
  logic packer_ready;
  logic packer_pending;
  logic packer_waited;
  logic packer_flowing;
  logic packer_send_partial;
  logic [7:0] packer_total;
  logic packer_flush_now;
  logic packer_full;
  logic packer_hold_flush;
  logic [7:0] packer_kept_next;
  logic [MAX_ROWS:1][7:0] packer_option_total;
  logic [7:0] packer_total_next;

  // chunk register
  logic chunk_valid;
  logic [CHUNK_LANES-1:0][7:0] chunk_data;
  logic [6:0] chunk_bytes;
  logic chunk_last;
  logic chunk_truncated;
  logic [5:0] chunk_rows;
  logic [14:0] chunk_row_length;

  // The decision takes its go-ahead from registers of its own, so the
  // table and layout flags stay out of the window loop. A
  // fault stops it two cycles later, and no chunk can be taken meanwhile,
  // because the fault means that some column lacks the bytes of every take.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      fixed_running <= 1'b0;
    end else begin
      running <= tables_ready & !halted & offsets_room;
      fixed_running <= tables_ready & !halted & offsets_room & !row_layout & any_enabled;
    end
  end

  always_comb begin
    all_empty = 1'b1;
    for (int column = 0; column < 4; column++) begin
      if (column_enable[column] & (available[column] != 7'd0)) begin
        all_empty = 1'b0;
      end
    end
  end

  // The decision reads the batch end of every column from one register,
  // loaded with the windows' end flags as they will be after this cycle.
  // The configuration changes only while the decision is idle, and the
  // register follows it a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_ended <= 1'b0;
    end else begin
      logic ends;
      ends = any_enabled & !batch_clear;
      for (int column = 0; column < 4; column++) begin
        if (column_enable[column] & !ended[column] & !(seg_valid[column] & window_seg_ready[column] & seg_last[column])) begin
          ends = 1'b0;
        end
      end
      all_ended <= ends;
    end
  end

  // one decision for the windows, the chunk register and the packer
  rke_gather_choice #(
    .MAX_ROWS(MAX_ROWS)
  ) u_choice (
    .fixed_running(fixed_running),
    .available(available),
    .rows_allowed(rows_allowed),
    .rows_need(rows_need),
    .accept(packer_accept),
    .fixed_go(fixed_go),
    .rows_pick(rows_pick),
    .rows_drain(rows_drain)
  );

  // an empty batch gives one chunk of no bytes
  assign empty_go = running & all_ended & all_empty & packer_accept;
  assign go = fixed_go | empty_go;

  // The chunk that empties every window after all columns have ended
  // completes the batch.
  always_comb begin
    chunk_is_last = 1'b0;
    if (fixed_go) begin
      for (int rows = 1; rows <= MAX_ROWS; rows++) begin
        if (rows_pick[rows] & rows_drain[rows]) begin
          chunk_is_last = all_ended;
        end
      end
    end else if (empty_go) begin
      chunk_is_last = 1'b1;
    end
  end

  assign batch_clear = go & chunk_is_last;

  // The gather keeps its own copy of the packer's count, the bytes held
  // and the chunk in the chunk register together, beside the decision. The
  // copy takes the same steps as the packer and loads the sum for the chunk
  // that the decision takes, formed for every chunk ahead of the choice, so
  // the packer's room for the next chunk is a test of registers. A flush
  // that cannot leave keeps the next chunk out, and so do 64 bytes kept,
  // or 128 while a beat leaves.
  assign packer_flush_now = (chunk_valid & chunk_last) | packer_pending;
  assign packer_full = packer_total >= 8'(BEAT_BYTES);
  assign packer_hold_flush = packer_flush_now & !(packer_ready & (packer_total <= 8'(BEAT_BYTES)));
  assign packer_accept = !packer_hold_flush & (!packer_full | (packer_ready & (packer_total < 8'(2 * BEAT_BYTES))));

  assign packer_send_partial = packer_flush_now | packer_waited | (chunk_valid & packer_flowing);

  always_comb begin
    packer_kept_next = packer_total;
    if (packer_ready & packer_full) begin
      packer_kept_next = packer_total - 8'(BEAT_BYTES);
    end else if (packer_ready & packer_send_partial) begin
      packer_kept_next = 8'd0;
    end
  end

  // Each chunk's sum is formed from the register for the three outcomes of
  // this cycle's beat, which the registered ready and flags only select.
  always_comb begin
    for (int rows = 1; rows <= MAX_ROWS; rows++) begin
      logic [7:0] sum;
      sum = packer_total + 8'(rows_bytes[rows]);
      if (packer_ready & packer_full) begin
        packer_option_total[rows] = sum - 8'(BEAT_BYTES);
      end else if (packer_ready & packer_send_partial) begin
        packer_option_total[rows] = 8'(rows_bytes[rows]);
      end else begin
        packer_option_total[rows] = sum;
      end
    end
    packer_total_next = packer_kept_next;
    if (fixed_go) begin
      packer_total_next = 8'd0;
      for (int rows = 1; rows <= MAX_ROWS; rows++) begin
        if (rows_pick[rows]) begin
          packer_total_next = packer_total_next | packer_option_total[rows];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packer_ready <= 1'b0;
      packer_pending <= 1'b0;
      packer_waited <= 1'b0;
      packer_flowing <= 1'b0;
      packer_total <= '0;
    end else begin
      packer_ready <= beat_ready;
      packer_pending <= packer_hold_flush;
      packer_waited <= packer_kept_next != 8'd0;
      packer_flowing <= packer_ready & (packer_full | packer_send_partial);
      packer_total <= packer_total_next;
    end
  end

  // the takes that each window works out ahead of the decision
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      for (int rows = 1; rows <= MAX_ROWS; rows++) begin
        window_take[column][rows - 1] = rows_need[column][rows];
      end
    end
  end

  // The pick goes to the windows as it is, and each window applies the
  // go-ahead in its last select.
  always_comb begin
    for (int rows = 1; rows <= MAX_ROWS; rows++) begin
      window_choice[rows - 1] = rows_pick[rows];
    end
  end

  // ---------------------------------------------------------------------------
  // chunk register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= go;
    end
  end

  // The packer reads the data only with a valid chunk, so it loads every cycle
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < CHUNK_LANES; lane++) begin
      chunk_data[lane] <= column_lanes[0][lane] | column_lanes[1][lane] | column_lanes[2][lane] | column_lanes[3][lane];
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      logic [6:0] bytes;
      logic [5:0] rows;
      bytes = 7'd0;
      rows = 6'd0;
      for (int count = 1; count <= MAX_ROWS; count++) begin
        if (fixed_go & rows_pick[count]) begin
          bytes = bytes | rows_bytes[count];
          rows = rows | 6'(count);
        end
      end
      chunk_bytes <= bytes;
      chunk_rows <= rows;
      chunk_last <= chunk_is_last;
      chunk_truncated <= chunk_is_last & (|(column_truncated & column_enable));
      chunk_row_length <= 15'(key_length);
    end
  end

  assign fixed_row_valid = chunk_valid & ((chunk_rows != 6'd0) | chunk_last);

  // ---------------------------------------------------------------------------
  // packer

  logic chunk_user;

  rke_gather_packer #(
    .CHUNK_LANES(CHUNK_LANES)
  ) u_packer (
    .clk(clk),
    .rst_n(rst_n),
    .chunk_valid(chunk_valid),
    .chunk_data(chunk_data),
    .chunk_bytes(chunk_bytes),
    .chunk_flush(chunk_last),
    .chunk_last(chunk_last),
    .chunk_user(chunk_user),
    .beat_ready(beat_ready),
    .beat_valid(fixed_beat_valid),
    .beat_data(fixed_beat_data),
    .beat_bytes(fixed_beat_bytes),
    .beat_last(fixed_beat_last),
    .beat_user(fixed_beat_user)
  );

  // ---------------------------------------------------------------------------
  // faults and batch flags

  logic [32:0] batch_bytes;
  logic [32:0] batch_sum;
  logic batch_high_ones;
  logic batch_low_carry;
  logic batch_high_ones_less;
  logic chunk_overflow;

  // A column that has ended without the bytes of the row being taken, while
  // another column still has bytes, has fewer rows than the others.
  always_comb begin
    logic short_column;
    logic bytes_held;
    short_column = 1'b0;
    bytes_held = 1'b0;
    for (int column = 0; column < 4; column++) begin
      if (column_enable[column] & (available[column] != 7'd0)) begin
        bytes_held = 1'b1;
      end
      if (column_enable[column] & ended[column] & (available[column] < 7'(fault_length[column]))) begin
        short_column = 1'b1;
      end
    end
    fault = tables_ready & !halted & any_enabled & short_column & bytes_held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halted <= 1'b0;
      fixed_fault_rows <= 1'b0;
      batch_bytes <= '0;
      batch_high_ones <= 1'b0;
      fixed_truncated <= 1'b0;
      fixed_overflow <= 1'b0;
    end else begin
      fixed_fault_rows <= fault;
      if (fault) begin
        halted <= 1'b1;
      end
      if (chunk_valid) begin
        batch_bytes <= chunk_last ? 33'd0 : batch_sum;
        batch_high_ones <= !chunk_last & (batch_low_carry ? batch_high_ones_less : (&batch_bytes[31:7]));
      end
      fixed_truncated <= fixed_batch_done & chunk_truncated;
      fixed_overflow <= fixed_batch_done & chunk_overflow;
    end
  end

  // Key bytes of the batch so far, counted from the chunk register. A chunk
  // adds at most 80 bytes, so the sum passes 2^32 only from a count whose
  // bits 31 to 7 are all ones, which a register keeps.
  assign batch_sum = {batch_bytes[32:7] + 26'(batch_low_carry), 7'(batch_bytes[6:0] + chunk_bytes)};
  assign batch_high_ones_less = (&batch_bytes[31:8]) & !batch_bytes[7];
  assign batch_low_carry = 8'(batch_bytes[6:0]) + 8'(chunk_bytes) > 8'd127;
  assign chunk_overflow = chunk_last & (batch_bytes[32] | (batch_high_ones & batch_low_carry));
  assign chunk_user = chunk_truncated | chunk_overflow;

  // The batch is done once its last chunk reaches the packer, which sends
  // that chunk's bytes before any byte of a later batch.
  assign fixed_batch_done = chunk_valid & chunk_last;

  // ---------------------------------------------------------------------------
  // string path

  logic [3:0] string_seg_ready;
  logic [3:0] string_len_ready;
  logic string_beat_valid;
  logic [BEAT_BYTES-1:0] string_beat_select;
  logic [BEAT_BYTES*8-1:0] string_beat_data;
  logic [$clog2(BEAT_BYTES+1)-1:0] string_beat_bytes;
  logic string_beat_last;
  logic string_beat_user;
  logic string_row_valid;
  logic [5:0] string_row_count;
  logic [14:0] string_row_length;
  logic string_row_batch_end;
  logic string_batch_done;
  logic string_fault_rows;
  logic string_truncated;
  logic string_overflow;
  logic rows_from_string;

  // A string batch starts only once the packer has sent every fixed-width byte
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fixed_idle <= 1'b0;
    end else begin
      fixed_idle <= !packer_hold_flush & (packer_kept_next == 8'd0) & !go;
    end
  end

  rke_gather_string u_string (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tables_ready(tables_ready),
    .build_active(build_active),
    .row_layout(row_layout),
    .any_enabled(any_enabled),
    .column_enable(column_enable),
    .column_string(column_string),
    .column_length(column_length),
    .fixed_idle(fixed_idle),
    .seg_valid(seg_valid),
    .seg_ready(string_seg_ready),
    .seg_data(seg_data),
    .seg_bytes(seg_bytes),
    .seg_last(seg_last),
    .seg_flag(seg_flag),
    .len_valid(len_valid),
    .len_ready(string_len_ready),
    .len_bytes(len_bytes),
    .beat_valid(string_beat_valid),
    .beat_select(string_beat_select),
    .beat_ready(beat_ready),
    .beat_data(string_beat_data),
    .beat_bytes(string_beat_bytes),
    .beat_last(string_beat_last),
    .beat_user(string_beat_user),
    .row_valid(string_row_valid),
    .row_count(string_row_count),
    .row_length(string_row_length),
    .row_batch_end(string_row_batch_end),
    .offsets_room(offsets_room),
    .batch_done(string_batch_done),
    .fault_rows(string_fault_rows),
    .truncated(string_truncated),
    .overflow(string_overflow)
  );

  // ---------------------------------------------------------------------------
  // ports of both paths

  assign seg_ready = window_seg_ready | string_seg_ready;
  assign len_ready = string_len_ready;

  // The paths never offer a beat or a row in the same cycle
  always_comb begin
    for (int lane = 0; lane < BEAT_BYTES; lane++) begin
      beat_data[8*lane +: 8] = string_beat_select[lane] ? string_beat_data[8*lane +: 8] : fixed_beat_data[8*lane +: 8];
    end
  end

  assign beat_valid = fixed_beat_valid | string_beat_valid;
  assign beat_bytes = string_beat_select[0] ? string_beat_bytes : fixed_beat_bytes;
  assign beat_last = string_beat_select[0] ? string_beat_last : fixed_beat_last;
  assign beat_user = string_beat_select[0] ? string_beat_user : fixed_beat_user;

  // The rows of one layout have all left before the layout changes, so a
  // copy of the layout flag selects them.
  always_ff @(posedge clk) begin
    rows_from_string <= row_layout;
  end

  assign row_valid = fixed_row_valid | string_row_valid;
  assign row_count = rows_from_string ? string_row_count : chunk_rows;
  assign row_length = rows_from_string ? string_row_length : chunk_row_length;
  assign row_batch_end = rows_from_string ? string_row_batch_end : chunk_last;

  assign batch_done = fixed_batch_done | string_batch_done;
  assign fault_rows = fixed_fault_rows | string_fault_rows;
  assign truncated = fixed_truncated | string_truncated;
  assign overflow = fixed_overflow | string_overflow;

endmodule
