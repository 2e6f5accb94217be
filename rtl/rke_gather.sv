// Merges the four partitions' segment streams into keys packed in 64-byte beats.
// Each column keeps a byte window, and an expand network per column moves its
// unsent bytes to their beat lanes, so the beat is the OR of four networks.
// Fixed-width keys leave as a full beat at any key phase or as the complete rows
// on hand, with the next phase's lane shifts and byte needs built a cycle ahead
// from tables made at a configuration change. With a string column the gather
// builds one row at a time from the segment lengths.
module rke_gather
  import rke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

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

  // rows ended in each beat, to the offsets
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

  // A column can give a whole beat to a string row, and at most
  // FIXED_ELEMENTS bytes to a fixed-width beat, which then ends at most
  // MAX_ROWS rows. A single fixed-width column has no gaps between its rows,
  // so its full beat takes 64 bytes and ends up to 32 rows.
  localparam int ELEMENTS = BEAT_BYTES;
  localparam int FIXED_ELEMENTS = 20;
  localparam int MAX_ROWS = 8;
  localparam int BUILD_STEPS = FIXED_ELEMENTS + 9;

  logic halted;
  logic all_ended;
  logic all_empty;
  logic running;
  logic fixed_running;
  logic row_running;

  // ---------------------------------------------------------------------------
  // layout tables

  column_config_t [3:0] built_config;
  logic built_valid;
  logic tables_ready;
  logic build_active;
  logic build_busy;
  logic [6:0] build_step;

  logic [3:0] column_enable;
  logic [3:0] column_string;
  logic row_layout;
  logic single_column;
  logic any_enabled;
  logic [3:0][3:0] column_length;
  logic [3:0][5:0] column_start;
  logic [5:0] key_length;
  logic [3:0][5:0] column_gap;

  // column c's u-th byte from a row start lands u + table[u] past that row start
  logic [3:0][FIXED_ELEMENTS-1:0][6:0] lane_table;
  logic [3:0][MAX_ROWS:1][6:0] times_length;
  logic [MAX_ROWS:0][7:0] times_key;

  // a full beat from phase p ends step_rows rows and moves to p + step_rest,
  // or one row more and one key less when that passes the key length
  logic [6:0] step_rest;
  logic [5:0] step_rows;
  logic [3:0][6:0] step_length;
  logic [3:0][6:0] step_length_more;

  logic [3:0][7:0] table_accumulator;
  logic [3:0][3:0] table_offset;
  logic [3:0][6:0] length_accumulator;
  logic [7:0] key_accumulator;

  function automatic logic [3:0] segment_length(input logic enable, input logic [3:0] column_type);
    if (!enable | type_is_string(column_type)) begin
      return 4'd0;
    end
    return 4'd1 + (4'd1 << type_width_log2(column_type));
  endfunction

  assign layout_ready = built_valid & !build_busy & (column_config == built_config);

  // Internal logic waits on a registered copy, off the configuration inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tables_ready <= 1'b0;
    end else begin
      tables_ready <= layout_ready;
    end
  end

  // The build sequence runs on build_busy. build_active is its copy for the
  // table registers, so their wide enable stays off the ready path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      built_valid <= 1'b0;
      build_busy <= 1'b0;
      build_active <= 1'b0;
      build_step <= '0;
      built_config <= '0;
    end else if (!build_busy & (!built_valid | (column_config != built_config))) begin
      build_busy <= 1'b1;
      build_active <= 1'b1;
      build_step <= '0;
      built_config <= column_config;
    end else if (build_busy) begin
      build_step <= build_step + 7'd1;
      if (build_step == 7'(BUILD_STEPS + 1)) begin
        build_busy <= 1'b0;
        build_active <= 1'b0;
        built_valid <= 1'b1;
      end
    end
  end

  // static decode, loaded at the first build step
  always_ff @(posedge clk) begin
    if (build_active & (build_step == 7'd0)) begin
      logic [5:0] start;
      start = 6'd0;
      for (int column = 0; column < 4; column++) begin
        column_enable[column] <= built_config[column].enable;
        column_string[column] <= built_config[column].enable & type_is_string(built_config[column].column_type);
        column_length[column] <= segment_length(built_config[column].enable, built_config[column].column_type);
        column_start[column] <= start;
        start = start + 6'(segment_length(built_config[column].enable, built_config[column].column_type));
      end
      key_length <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (build_active) begin
      row_layout <= |column_string;
      any_enabled <= |column_enable;
      single_column <= !(|column_string) & ($countones(column_enable) == 1);
    end
  end

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_gap[column] = key_length - 6'(column_length[column]);
    end
  end

  // tables shift in one entry a step, serially
  always_ff @(posedge clk) begin
    if (build_active & (build_step == 7'd0)) begin
      for (int column = 0; column < 4; column++) begin
        table_offset[column] <= '0;
        length_accumulator[column] <= '0;
      end
      key_accumulator <= '0;
      step_rest <= 7'd64;
      step_rows <= '0;
    end else if (build_active & (build_step <= 7'(BUILD_STEPS))) begin
      if ((key_length != 6'd0) & (8'(step_rest) >= 8'(key_length) * 8'd4)) begin
        step_rest <= step_rest - 7'(key_length) * 7'd4;
        step_rows <= step_rows + 6'd4;
      end else if ((key_length != 6'd0) & (step_rest >= 7'(key_length))) begin
        step_rest <= step_rest - 7'(key_length);
        step_rows <= step_rows + 6'd1;
      end
      for (int column = 0; column < 4; column++) begin
        logic [7:0] value;
        value = (build_step == 7'd1) ? 8'(column_start[column]) : table_accumulator[column];
        if (build_step <= 7'(FIXED_ELEMENTS)) begin
          lane_table[column][FIXED_ELEMENTS-1] <= value[7] ? 7'd127 : value[6:0];
          for (int entry = 0; entry < FIXED_ELEMENTS - 1; entry++) begin
            lane_table[column][entry] <= lane_table[column][entry + 1];
          end
        end
        if (table_offset[column] + 4'd1 >= column_length[column]) begin
          table_offset[column] <= '0;
          table_accumulator[column] <= (value[7] | (value + 8'(column_gap[column]) > 8'd127)) ? 8'd128 : value + 8'(column_gap[column]);
        end else begin
          table_offset[column] <= table_offset[column] + 4'd1;
          table_accumulator[column] <= value;
        end
        if (build_step <= 7'(MAX_ROWS)) begin
          logic [7:0] length_sum;
          length_sum = 8'(length_accumulator[column]) + 8'(column_length[column]);
          length_accumulator[column] <= length_sum[7] ? 7'd127 : length_sum[6:0];
          times_length[column][MAX_ROWS] <= length_sum[7] ? 7'd127 : length_sum[6:0];
          for (int rows = 1; rows < MAX_ROWS; rows++) begin
            times_length[column][rows] <= times_length[column][rows + 1];
          end
        end
      end
      if (build_step <= 7'(MAX_ROWS + 1)) begin
        key_accumulator <= (key_accumulator + 8'(key_length) < key_accumulator) ? 8'd255 : key_accumulator + 8'(key_length);
        times_key[MAX_ROWS] <= key_accumulator;
        for (int rows = 0; rows < MAX_ROWS; rows++) begin
          times_key[rows] <= times_key[rows + 1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // fixed-width phase parameters

  // The record of a phase carries the phases that three full beats in a row
  // reach, the sent bytes per column at the next two, and what the lane
  // shifts of the phase after a full beat need: per column the residue at
  // which a row gap starts, and the lane offsets without and with that gap.
  typedef struct packed {
    logic [5:0] phase;
    logic [5:0] next_phase;
    logic [5:0] second_phase;
    logic [5:0] third_phase;
    logic [3:0][3:0] next_sent;
    logic [3:0][3:0] second_sent;
    logic [3:0][3:0] next_threshold;
    logic [3:0][7:0] next_offset;
    logic [3:0][7:0] next_gap_offset;
    logic [5:0] full_rows;
    logic full_allowed;
    logic [MAX_ROWS:1] rows_allowed;
    logic [3:0][6:0] full_need;
    logic [3:0][MAX_ROWS:1][6:0] row_need;
  } phase_t;

  function automatic logic [3:0] sent_at(input logic [5:0] phase, input logic [5:0] start, input logic [3:0] length);
    if (phase <= start) begin
      return 4'd0;
    end
    if (phase - start >= 6'(length)) begin
      return length;
    end
    return 4'(phase - start);
  endfunction

  // Record of the phase after a full beat. Its phase and sent counts are
  // already in the record before it, so only the third phase ahead and the
  // bytes sent there are new. The phase moves back past zero exactly when
  // the beat ends one row more.
  function automatic phase_t phase_after(
    input phase_t previous,
    input logic [3:0][5:0] starts,
    input logic [3:0][3:0] lengths,
    input logic [3:0][5:0] gaps,
    input logic [5:0] key,
    input logic [6:0] rest,
    input logic [5:0] step,
    input logic single,
    input logic [3:0][6:0] step_lengths,
    input logic [3:0][6:0] step_lengths_more,
    input logic [3:0][MAX_ROWS:1][6:0] length_multiples
  );
    phase_t result;
    logic [6:0] sum;
    logic wrap;
    logic [5:0] rows;
    logic [7:0] need;
    sum = 7'(previous.third_phase) + rest;
    wrap = previous.second_phase < previous.next_phase;
    rows = step + 6'(wrap);
    result.phase = previous.next_phase;
    result.next_phase = previous.second_phase;
    result.second_phase = previous.third_phase;
    result.third_phase = (sum >= 7'(key)) ? 6'(sum - 7'(key)) : 6'(sum);
    result.next_sent = previous.second_sent;
    result.full_rows = rows;
    result.full_allowed = (rows != 6'd0) & (rows <= (single ? 6'(BEAT_BYTES / 2) : 6'(MAX_ROWS)));
    for (int count = 1; count <= MAX_ROWS; count++) begin
      result.rows_allowed[count] = (6'(count) <= rows);
    end
    for (int column = 0; column < 4; column++) begin
      result.second_sent[column] = sent_at(previous.third_phase, starts[column], lengths[column]);
      result.next_threshold[column] = lengths[column] - previous.second_sent[column];
      result.next_offset[column] = 8'(previous.second_sent[column]) - 8'(previous.second_phase);
      result.next_gap_offset[column] = 8'(previous.second_sent[column]) - 8'(previous.second_phase) + 8'(gaps[column]);
      need = 8'(wrap ? step_lengths_more[column] : step_lengths[column]) + 8'(previous.second_sent[column])
           - 8'(previous.next_sent[column]);
      result.full_need[column] = 7'(need);
      if (single) begin
        result.full_need[column] = (lengths[column] != 4'd0) ? 7'd64 : 7'd0;
      end else if (need > 8'(FIXED_ELEMENTS)) begin
        result.full_allowed = 1'b0;
      end
      for (int count = 1; count <= MAX_ROWS; count++) begin
        result.row_need[column][count] = length_multiples[column][count] - 7'(previous.next_sent[column]);
        if (result.row_need[column][count] > 7'(FIXED_ELEMENTS)) begin
          result.rows_allowed[count] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  phase_t current_phase;
  phase_t full_candidate;
  phase_t zero_candidate;
  logic [3:0][FIXED_ELEMENTS-1:0][6:0] shift;
  logic [3:0][FIXED_ELEMENTS-1:0][6:0] full_shift;
  logic [3:0][FIXED_ELEMENTS-1:0][6:0] zero_shift;
  logic [3:0][FIXED_ELEMENTS-1:0][6:0] current_phase_shift;
  logic [3:0][6:0] common_shift;

  // The phase after a full beat is computed every cycle. During a table build
  // the phase record is cleared, and the same logic then steps it twice from
  // zero once the step constants are final, so that at the build's end it
  // gives the record of phase zero, which is then held.
  assign full_candidate = phase_after(current_phase, column_start, column_length, column_gap, key_length, step_rest, step_rows,
                                      single_column, step_length, step_length_more, times_length);

  always_ff @(posedge clk) begin
    if (build_active & (build_step == 7'(BUILD_STEPS))) begin
      for (int column = 0; column < 4; column++) begin
        step_length[column] <= 7'd127;
        step_length_more[column] <= 7'd127;
        for (int count = 1; count <= MAX_ROWS; count++) begin
          if (step_rows == 6'(count)) begin
            step_length[column] <= times_length[column][count];
          end
          if (step_rows + 6'd1 == 6'(count)) begin
            step_length_more[column] <= times_length[column][count];
          end
        end
      end
    end
    if (build_active & (build_step == 7'(BUILD_STEPS + 1))) begin
      zero_candidate <= full_candidate;
    end
  end

  // Lane shifts of the next phase. With s bytes of the row sent, byte k lands
  // where table entry k + s says, which is entry k, one row gap further once
  // the residue of k reaches the column length less s.
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      for (int element = 0; element < FIXED_ELEMENTS; element++) begin
        logic [6:0] entry;
        logic [7:0] sum;
        logic [3:0] residue;
        logic gap;
        entry = lane_table[column][element];
        case (column_length[column])
          4'd2: residue = 4'(element % 2);
          4'd3: residue = 4'(element % 3);
          4'd5: residue = 4'(element % 5);
          4'd9: residue = 4'(element % 9);
          default: residue = 4'd0;
        endcase
        gap = residue >= current_phase.next_threshold[column];
        sum = 8'(entry) + (gap ? current_phase.next_gap_offset[column] : current_phase.next_offset[column]);
        full_shift[column][element] = (sum[7] | (entry == 7'd127)) ? 7'd127 : sum[6:0];
        zero_shift[column][element] = lane_table[column][element];
      end
    end
  end
  // ---------------------------------------------------------------------------
  // column windows

  logic [3:0] window_enable;
  logic batch_clear;
  logic [3:0][6:0] consume;
  logic [3:0][6:0] window_used;
  logic [3:0][3:0] window_first;
  logic [3:0][6:0] available;
  logic [3:0] ended;
  logic [3:0] column_truncated;
  logic [3:0][ELEMENTS-1:0][7:0] elements;
  logic [3:0][ELEMENTS-1:0] keep;
  logic [3:0][63:0][7:0] column_lanes;

  for (genvar column = 0; column < 4; column++) begin : g_column
    rke_gather_window #(
      .ELEMENTS(ELEMENTS)
    ) u_window (
      .clk(clk),
      .rst_n(rst_n),
      .enable(window_enable[column]),
      .batch_clear(batch_clear),
      .seg_valid(seg_valid[column]),
      .seg_ready(seg_ready[column]),
      .seg_data(seg_data[column]),
      .seg_bytes(seg_bytes[column]),
      .seg_last(seg_last[column]),
      .seg_flag(seg_flag[column]),
      .consume(consume[column]),
      .used(window_used[column]),
      .first(window_first[column]),
      .available(available[column]),
      .ended(ended[column]),
      .truncated(column_truncated[column]),
      .elements(elements[column])
    );

    rke_gather_expand #(
      .ELEMENTS(ELEMENTS),
      .GENERAL(FIXED_ELEMENTS)
    ) u_expand (
      .elements(elements[column]),
      .shift(shift[column]),
      .common_shift(common_shift[column]),
      .keep(keep[column]),
      .lanes(column_lanes[column])
    );
  end

  // ---------------------------------------------------------------------------
  // row layout: one row at a time

  // Each string column queues two lengths, so one can be taken every cycle
  // with a ready that only counts them.
  logic [3:0][1:0][SEGMENT_LENGTH_BITS-1:0] pending_length;
  logic [3:0][1:0] pending_count;
  logic pending_ready;

  // the next row, its segments placed, while the current one is sent
  logic next_valid;
  logic [3:0][14:0] next_start;
  logic [3:0][14:0] next_end;
  logic [14:0] next_total;
  logic next_load;

  // the current row and its beat
  logic row_active;
  logic [3:0][14:0] row_start_at;
  logic [3:0][14:0] row_end_at;
  logic [14:0] row_total;
  logic [14:0] row_next_phase;
  logic [3:0][6:0] row_take;
  logic [6:0] row_beat_bytes;
  logic row_beat_end;
  logic [3:0][6:0] keep_limit;
  logic [3:0][6:0] row_shift;

  logic row_go;
  logic row_drains;
  logic [1:0] row_wait;
  logic row_start;
  logic row_chain;
  logic row_continue;
  logic row_load;
  logic row_more;

  typedef struct packed {
    logic [3:0][6:0] take;
    logic [3:0][6:0] shift;
    logic [6:0] bytes;
    logic last;
  } row_beat_t;

  row_beat_t continue_beat;
  row_beat_t first_beat;
  row_beat_t load_beat;

  // A beat at row offset phase takes from each column the bytes of its
  // segment inside [phase, phase + 64), placed from the segment's first lane.
  function automatic row_beat_t row_beat_at(
    input logic [14:0] phase,
    input logic [3:0][14:0] starts,
    input logic [3:0][14:0] ends,
    input logic [14:0] total
  );
    row_beat_t result;
    logic [14:0] phase_end;
    phase_end = phase + 15'd64;
    for (int column = 0; column < 4; column++) begin
      logic [14:0] begin_at;
      logic [14:0] stop_at;
      begin_at = (starts[column] > phase) ? starts[column] : phase;
      stop_at = (ends[column] < phase_end) ? ends[column] : phase_end;
      result.take[column] = (stop_at > begin_at) ? 7'(stop_at - begin_at) : 7'd0;
      result.shift[column] = (stop_at > begin_at) ? 7'(begin_at - phase) : 7'd127;
    end
    result.bytes = (total - phase >= 15'd64) ? 7'd64 : 7'(total - phase);
    result.last = (total - phase <= 15'd64);
    return result;
  endfunction

  assign first_beat = row_beat_at(15'd0, next_start, next_end, next_total);

  always_comb begin
    pending_ready = 1'b1;
    for (int column = 0; column < 4; column++) begin
      len_ready[column] = column_string[column] & tables_ready & (pending_count[column] != 2'd2);
      if (column_string[column] & (pending_count[column] == 2'd0)) begin
        pending_ready = 1'b0;
      end
    end
  end

  // Every row has a byte in each column, so a row starts only once each
  // window holds a byte past the beat before. A length that arrives early
  // from the next batch then cannot start a row.
  always_comb begin
    logic bytes_ahead;
    logic bytes_present;
    bytes_ahead = 1'b1;
    bytes_present = 1'b1;
    for (int column = 0; column < 4; column++) begin
      if (column_enable[column] & (available[column] <= row_take[column])) begin
        bytes_ahead = 1'b0;
      end
      if (column_enable[column] & (available[column] == 7'd0)) begin
        bytes_present = 1'b0;
      end
    end
    row_more = bytes_ahead;
    row_start = row_layout & !row_active & tables_ready & !halted & next_valid & bytes_present;
  end

  assign row_chain = row_go & row_beat_end & next_valid & row_more;
  assign row_continue = row_go & !row_beat_end;
  assign row_load = row_start | row_chain;
  assign load_beat = row_load ? first_beat : continue_beat;
  assign next_load = pending_ready & (!next_valid | row_load);

  // length queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= '0;
    end else begin
      for (int column = 0; column < 4; column++) begin
        logic push;
        logic pop;
        push = len_valid[column] & len_ready[column];
        pop = next_load & column_string[column];
        if (push & !pop) begin
          pending_count[column] <= pending_count[column] + 2'd1;
        end else if (pop & !push) begin
          pending_count[column] <= pending_count[column] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      logic push;
      logic pop;
      push = len_valid[column] & len_ready[column];
      pop = next_load & column_string[column];
      if (pop) begin
        pending_length[column][0] <= pending_length[column][1];
      end
      if (push) begin
        if (pending_count[column] == 2'd0 | (pending_count[column] == 2'd1 & pop)) begin
          pending_length[column][0] <= len_bytes[column];
        end else begin
          pending_length[column][1] <= len_bytes[column];
        end
      end
    end
  end

  // next row: segment starts and ends from the queued lengths
  always_ff @(posedge clk) begin
    if (!rst_n | build_active) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= 1'b1;
    end else if (row_load) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      logic [14:0] start;
      start = 15'd0;
      for (int column = 0; column < 4; column++) begin
        logic [14:0] length;
        length = column_string[column] ? 15'(pending_length[column][0]) : 15'(column_length[column]);
        next_start[column] <= start;
        next_end[column] <= start + length;
        start = start + length;
      end
      next_total <= start;
    end
  end

  // current row and its beat
  always_ff @(posedge clk) begin
    if (!rst_n | build_active) begin
      row_active <= 1'b0;
    end else if (row_load) begin
      row_active <= 1'b1;
    end else if (row_go & row_beat_end) begin
      row_active <= 1'b0;
    end
  end

  // The next beat of the row is prepared as the current one is taken
  always_ff @(posedge clk) begin
    if (row_load) begin
      row_start_at <= next_start;
      row_end_at <= next_end;
      row_total <= next_total;
      row_next_phase <= 15'd64;
      continue_beat <= row_beat_at(15'd64, next_start, next_end, next_total);
    end else if (row_continue) begin
      row_next_phase <= row_next_phase + 15'd64;
      continue_beat <= row_beat_at(row_next_phase + 15'd64, row_start_at, row_end_at, row_total);
    end
    if (row_load | row_continue) begin
      row_take <= load_beat.take;
      row_beat_bytes <= load_beat.bytes;
      row_beat_end <= load_beat.last;
    end
  end

  // ---------------------------------------------------------------------------
  // beat decision

  logic full_ok;
  logic [MAX_ROWS:1] rows_ok;
  logic [MAX_ROWS:1] rows_last;
  logic [MAX_ROWS:1] rows_pick;
  logic [5:0] partial_rows;
  logic [7:0] partial_end;
  logic fixed_go;
  logic empty_go;
  logic go;
  logic [6:0] beat_length;
  logic [5:0] beat_rows;
  logic beat_is_last;
  logic [32:0] batch_bytes;
  logic [32:0] batch_sum;
  logic fault;

  // The staging takes every beat offered while its ready was high the cycle
  // before, so the decision sees only registered flow control. The decision,
  // once for each layout, and each window take their go-ahead from registers
  // of their own, loaded with the tables' state and the fault of this cycle,
  // so the table, layout and fault flags stay out of the window loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      fixed_running <= 1'b0;
      row_running <= 1'b0;
      window_enable <= '0;
    end else begin
      running <= layout_ready & !halted & !fault & beat_ready & offsets_room;
      fixed_running <= layout_ready & !halted & !fault & beat_ready & offsets_room & !row_layout & any_enabled;
      row_running <= layout_ready & !halted & !fault & beat_ready & offsets_room & row_layout;
      window_enable <= column_enable & {4{layout_ready & !halted & !fault}};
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
  // loaded with the windows' end flags as they will be after this cycle, so
  // the four flags stay off its paths. The configuration changes only while
  // the decision is idle, and the register follows it a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_ended <= 1'b0;
    end else begin
      logic ends;
      ends = any_enabled & !batch_clear;
      for (int column = 0; column < 4; column++) begin
        if (column_enable[column] & !ended[column] & !(seg_valid[column] & seg_ready[column] & seg_last[column])) begin
          ends = 1'b0;
        end
      end
      all_ended <= ends;
    end
  end

  // Needs are compared with what each window holds. The row counts a beat may
  // take are already limited by the phase record.
  always_comb begin
    full_ok = current_phase.full_allowed;
    for (int column = 0; column < 4; column++) begin
      if (available[column] < 7'(current_phase.full_need[column])) begin
        full_ok = 1'b0;
      end
    end
    for (int count = 1; count <= MAX_ROWS; count++) begin
      rows_ok[count] = current_phase.rows_allowed[count];
      for (int column = 0; column < 4; column++) begin
        if (available[column] < current_phase.row_need[column][count]) begin
          rows_ok[count] = 1'b0;
        end
      end
    end

    // needs grow with the row count, so the last row count that fits is where
    // the run of fitting counts ends
    partial_rows = 6'd0;
    partial_end = 8'd0;
    for (int count = 1; count <= MAX_ROWS; count++) begin
      rows_last[count] = rows_ok[count] & ((count == MAX_ROWS) ? 1'b1 : !rows_ok[(count % MAX_ROWS) + 1]);
      rows_pick[count] = !full_ok & rows_last[count];
      partial_rows = partial_rows | (rows_last[count] ? 6'(count) : 6'd0);
      partial_end = partial_end | (rows_last[count] ? times_key[count] : 8'd0);
    end
  end

  assign fixed_go = fixed_running & (full_ok | rows_ok[1]);
  assign empty_go = running & all_ended & all_empty & (row_layout ? !row_active : (current_phase.phase == 6'd0));

  always_comb begin
    row_drains = row_beat_end & !all_ended;
    row_go = row_running & row_active;
    for (int column = 0; column < 4; column++) begin
      if (available[column] < row_take[column]) begin
        row_go = 1'b0;
      end
      if (column_enable[column] & (available[column] != row_take[column])) begin
        row_drains = 1'b0;
      end
    end
    row_go = row_go & (!row_drains | (row_wait == 2'd3));
  end

  // A partition may mark its batch end in a word of no bytes that follows the
  // last bytes, so a row's last beat that empties every window before all
  // columns have ended waits up to three cycles for that word, and the beat
  // that completes a batch then carries its end.
  always_ff @(posedge clk) begin
    if (!rst_n | row_go | !row_active) begin
      row_wait <= '0;
    end else if (row_drains & (row_wait != 2'd3)) begin
      row_wait <= row_wait + 2'd1;
    end
  end

  assign go = fixed_go | row_go | empty_go;

  // Bytes taken from each window, and the window's new start with them. The
  // starts of every choice are summed from registers, so the beat decision
  // only selects one.
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      logic taken;
      consume[column] = 7'd0;
      window_used[column] = 7'd0;
      taken = 1'b0;
      if (fixed_go & full_ok) begin
        consume[column] = current_phase.full_need[column];
        window_used[column] = 7'(window_first[column]) + current_phase.full_need[column];
        taken = 1'b1;
      end
      for (int count = 1; count <= MAX_ROWS; count++) begin
        if (fixed_go & rows_pick[count]) begin
          consume[column] = consume[column] | current_phase.row_need[column][count];
          window_used[column] = window_used[column] | (7'(window_first[column]) + current_phase.row_need[column][count]);
          taken = 1'b1;
        end
      end
      if (row_go) begin
        consume[column] = consume[column] | row_take[column];
        window_used[column] = window_used[column] | (7'(window_first[column]) + row_take[column]);
        taken = 1'b1;
      end
      if (!taken) begin
        window_used[column] = 7'(window_first[column]);
      end
    end
  end

  always_comb begin
    beat_length = 7'd0;
    beat_rows = 6'd0;
    if (fixed_go) begin
      beat_length = full_ok ? 7'd64 : 7'(partial_end - 8'(current_phase.phase));
      beat_rows = full_ok ? 6'(current_phase.full_rows) : 6'(partial_rows);
    end else if (row_go) begin
      beat_length = row_beat_bytes;
      beat_rows = 6'(row_beat_end);
    end
    beat_is_last = all_ended & (fixed_go | row_go | empty_go);
    for (int column = 0; column < 4; column++) begin
      if (column_enable[column] & (available[column] != 7'(consume[column]))) begin
        beat_is_last = 1'b0;
      end
    end
    if (row_go & !row_beat_end) begin
      beat_is_last = 1'b0;
    end
  end

  assign batch_clear = go & beat_is_last;

  // Lane shifts of the beat come straight from registers. A column keeps its
  // elements below a registered limit: the take of a string row's beat, or
  // the fixed-width elements of an enabled column.
  assign shift = current_phase_shift;
  assign common_shift = row_shift;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      for (int element = 0; element < ELEMENTS; element++) begin
        keep[column][element] = 7'(element) < keep_limit[column];
      end
    end
  end

  // phase state: the next phase after a full beat, zero after a partial one.
  // A batch's last beat ends a row, so its next phase is zero either way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_phase <= '0;
      current_phase_shift <= '0;
      keep_limit <= '0;
      row_shift <= '0;
    end else if (row_layout) begin
      if (row_load | row_continue) begin
        for (int column = 0; column < 4; column++) begin
          row_shift[column] <= load_beat.shift[column];
          for (int element = 0; element < FIXED_ELEMENTS; element++) begin
            current_phase_shift[column][element] <= load_beat.shift[column];
          end
          keep_limit[column] <= load_beat.take[column];
        end
      end
    end else if (build_active) begin
      current_phase <= (build_step >= 7'(BUILD_STEPS - 1)) ? full_candidate : '0;
    end else if (!tables_ready) begin
      current_phase <= zero_candidate;
      current_phase_shift <= zero_shift;
      for (int column = 0; column < 4; column++) begin
        keep_limit[column] <= !column_enable[column] ? 7'd0 : single_column ? 7'(ELEMENTS) : 7'(FIXED_ELEMENTS);
        row_shift[column] <= '0;
      end
    end else if (fixed_go) begin
      current_phase <= full_ok ? full_candidate : zero_candidate;
      current_phase_shift <= full_ok ? full_shift : zero_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // faults and batch flags

  always_comb begin
    logic short_column;
    logic bytes_elsewhere;
    short_column = 1'b0;
    bytes_elsewhere = 1'b0;
    for (int column = 0; column < 4; column++) begin
      if (column_enable[column] & (available[column] != 7'd0)) begin
        bytes_elsewhere = 1'b1;
      end
      if (column_enable[column] & ended[column]) begin
        if (!row_layout & (available[column] < current_phase.row_need[column][1])) begin
          short_column = 1'b1;
        end
        if (row_layout & row_active & (available[column] < row_take[column])) begin
          short_column = 1'b1;
        end
      end
    end
    fault = tables_ready & !halted & any_enabled & ((short_column & bytes_elsewhere)
          | (all_ended & all_empty & (row_layout ? row_active : (current_phase.phase != 6'd0))));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halted <= 1'b0;
      fault_rows <= 1'b0;
      batch_bytes <= '0;
    end else begin
      fault_rows <= fault;
      if (fault) begin
        halted <= 1'b1;
      end
      if (beat_valid) begin
        batch_bytes <= beat_last ? 33'd0 : batch_sum;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // beat register

  // Lanes past the byte count may hold the next beat's bytes; the staging
  // clears them when the beat reaches the key stream
  logic [BEAT_BYTES-1:0][7:0] merged;
  logic beat_truncated;
  logic beat_overflow;
  logic [14:0] beat_row_length;

  always_comb begin
    for (int lane = 0; lane < BEAT_BYTES; lane++) begin
      merged[lane] = 8'd0;
      for (int column = 0; column < 4; column++) begin
        merged[lane] = merged[lane] | column_lanes[column][lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= go;
    end
  end

  // The staging reads the data only with a valid beat, so it loads every cycle
  always_ff @(posedge clk) begin
    beat_data <= merged;
  end

  always_ff @(posedge clk) begin
    if (go) begin
      beat_bytes <= beat_length;
      beat_last <= beat_is_last;
      beat_truncated <= beat_is_last & (|(column_truncated & column_enable));
      row_count <= beat_rows;
      beat_row_length <= row_layout ? row_total : 15'(key_length);
    end
  end

  // key bytes of the batch so far, counted from the beat register
  assign batch_sum = batch_bytes + 33'(beat_bytes);
  assign beat_overflow = beat_last & batch_sum[32];
  assign beat_user = beat_truncated | beat_overflow;
  assign row_length = beat_row_length;
  assign row_batch_end = beat_last;
  assign row_valid = beat_valid & ((row_count != 6'd0) | beat_last);
  assign batch_done = beat_valid & beat_last;
  assign truncated = batch_done & beat_truncated;
  assign overflow = batch_done & beat_overflow;

endmodule
