// Input stream front end of the block. A beat is taken into the input
// register and moves into its column's queue of two beats, whose slot feeds
// the partition one chunk of 2 x LANES bytes at a time. A fixed-width
// column's validity beat goes into the column's bitmap register instead, and
// each values beat takes its rows' bits from there, so the bits travel beside
// the chunks and a validity beat never takes a feed cycle. in_tready is a
// register, raised only when the input register will be free and, for
// fixed-width columns, when the partition that the sender's order picks next
// is about to finish its work and the offset and key streams keep up with the
// rows, so a taken beat starts on time and its rows leave without waiting
// inside. The unit also tracks batch ends, applies a commit at a batch start,
// checks the sender's lead and a fixed-width column's slice order, and halts
// on faults.
module rke_ingress
  import rke_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic reset_early_n,
  input  logic scan_en,

  // input stream
  input  logic [BEAT_BYTES*8-1:0] in_tdata,
  input  logic [BEAT_BYTES-1:0] in_tkeep,
  input  logic in_tvalid,
  output logic in_tready,
  input  logic in_tlast,
  input  logic [1:0] in_tdest,
  input  logic [2:0] in_tuser,

  // configuration
  input  column_config_t [3:0] pending_config,
  input  logic commit_pending,
  output logic commit_done,
  output column_config_t [3:0] active_config,
  input  logic layout_ready,

  // output side
  input  logic staging_room,
  input  logic offsets_room,
  input  logic [10:0] offsets_backlog,
  input  logic [2:0] offsets_produced,
  input  logic batch_done,
  input  logic halted,

  // partition feeds
  output logic [3:0] feed_valid,
  input  logic [3:0] feed_ready,
  output logic [3:0][CHUNK_BYTES*8-1:0] feed_data,
  output logic [3:0][CHUNK_BYTES-1:0] feed_validity,
  output logic [3:0][CHUNK_COUNT_BITS-1:0] feed_bytes,
  output logic [3:0][1:0] feed_kind,
  output logic [3:0] feed_beat_end,
  output logic [3:0] feed_slice_end,
  output logic [3:0] feed_batch_end,
  output logic [3:0] feed_ahead,

  // status events
  output logic lead_fault,
  output logic kind_fault
);

  localparam int CHUNKS = (BEAT_BYTES + CHUNK_BYTES - 1) / CHUNK_BYTES;
  localparam int PADDED_BYTES = CHUNKS * CHUNK_BYTES;
  localparam int REMAINING_BITS = $clog2(CHUNKS);
  localparam int GROUP_BYTES = 8;
  localparam int GROUPS = PADDED_BYTES / GROUP_BYTES;
  localparam int CHUNK_GROUPS = CHUNK_BYTES / GROUP_BYTES;
  localparam int GROUP_COUNT_BITS = $clog2(GROUP_BYTES + 1);
  localparam int OUTSTANDING_BITS = 5;
  localparam int OUTSTANDING_LIMIT = 16;
  localparam int PAIRS = 6;
  localparam int ROW_BITS = 13;
  localparam int WORK_BITS = 10;
  localparam int PACE_BYTES = 6 * LANES;
  localparam int SLICE_START_BYTES = 2 * LANES;
  localparam int BATCH_END_WORK = 3 * LANES;
  localparam int HANDOFF_BITS = $clog2(2 * CHUNK_BYTES + BATCH_END_WORK + 1);
  localparam int DRAIN_BITS = $clog2(LANES + 1);
  localparam int CORRECTION_BITS = $clog2(2 * BEAT_BYTES + 1) + 1;
  localparam int WORK_LOW_BITS = WORK_BITS / 2;
  localparam int PACE_SUM_BITS = WORK_BITS + 2;
  localparam int FAST_BITS = 16;
  localparam int PAIR_STEP_BITS = 8;
  localparam int RATE_LIMIT = 1024 - 160 - 2 * BEAT_BYTES;
  localparam int RATE_BITS = ROW_BITS + 1;
  // Below 16 lanes a beat is more cycles of encoding, and 16 cycles of it in
  // hand would not cover a slice start's validity beats.
  localparam int KEY_CYCLES = LANES < 16 ? 20 : 16;

  // column pairs of the lead check
  localparam logic [1:0] PAIR_FIRST [PAIRS] = '{2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd2};
  localparam logic [1:0] PAIR_SECOND [PAIRS] = '{2'd1, 2'd2, 2'd3, 2'd2, 2'd3, 2'd3};

  typedef enum logic {
    COMMIT_IDLE,
    COMMIT_LAYOUT
  } commit_state_t;

  // input register
  logic in_ready_q;
  logic head_valid_q;
  logic [BEAT_BYTES*8-1:0] head_data_q;
  logic [GROUPS-1:0][GROUP_COUNT_BITS-1:0] head_group_bytes_q;
  logic [CHUNKS-1:0] head_chunk_first_q;
  logic head_last_q;
  logic [1:0] head_dest_q;
  logic [2:0] head_user_q;

  // beat slots
  logic [3:0] slot_valid_q;
  logic [3:0][PADDED_BYTES*8-1:0] slot_data_q;
  logic [3:0][CHUNKS-1:0][CHUNK_COUNT_BITS-1:0] slot_bytes_q;
  logic [3:0][REMAINING_BITS-1:0] slot_remaining_q;
  logic [3:0][1:0] slot_kind_q;
  logic [3:0] slot_last_q;
  logic [3:0] slot_batch_end_q;
  logic [3:0][BEAT_BYTES-1:0] slot_bits_q;
  logic [3:0] behind_valid_q;
  logic [3:0][PADDED_BYTES*8-1:0] behind_data_q;
  logic [3:0][CHUNKS-1:0][CHUNK_COUNT_BITS-1:0] behind_bytes_q;
  logic [3:0][REMAINING_BITS-1:0] behind_remaining_q;
  logic [3:0][1:0] behind_kind_q;
  logic [3:0] behind_last_q;
  logic [3:0] behind_batch_end_q;
  logic [3:0][BEAT_BYTES-1:0] behind_bits_q;

  // fixed-width validity bitmaps
  logic [3:0][BEAT_BYTES*8-1:0] bitmap_q;
  logic [3:0] column_string_q;
  logic [3:0] bitmap_due_q;
  logic head_order_fault;

  // control state
  column_config_t [3:0] active_q;
  logic admit_enable_q;
  logic halted_q;
  logic batch_open_q;
  logic [3:0] column_done_q;
  logic head_admitted_q;
  logic [OUTSTANDING_BITS-1:0] outstanding_admitted_q;
  logic [OUTSTANDING_BITS-1:0] outstanding_held_q;
  commit_state_t commit_state_q;
  logic signed [3:0] lead_difference_q [PAIRS];
  logic signed [3:0] lead_difference_admitted_q [PAIRS];
  logic lead_fault_q;
  logic kind_fault_q;

  // handshakes
  logic take;
  logic [3:0] enabled;
  logic head_enabled;
  logic head_offer;
  logic head_admit_taken;
  logic head_admit_held;
  logic head_admit;
  logic head_drop;
  logic head_leave;
  logic [3:0] slot_taken;
  logic [3:0] slot_free_taken;
  logic [3:0] behind_room;
  logic [3:0] validity_next_q;
  logic all_wide_q;
  logic [3:0] feed_ahead_q;
  logic [3:0] slot_accept;
  logic [3:0] slot_accept_taken;
  logic [3:0] slot_accept_held;

  // admitted beat
  logic [PADDED_BYTES-1:0] in_keep_padded;
  logic head_validity;
  logic head_bitmap;
  logic [3:0] slot_offer;
  logic [PADDED_BYTES*8-1:0] head_data_padded;
  logic [CHUNKS-1:0][CHUNK_COUNT_BITS-1:0] head_chunk_bytes;
  logic [REMAINING_BITS-1:0] head_remaining;
  logic head_batch_end;
  logic [3:0] done_after;
  logic batch_complete_admitted;
  logic head_lead;

  // next state
  logic apply_held;
  logic apply;
  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic signed [3:0] lead_difference [PAIRS];
  logic signed [3:0] lead_difference_admitted [PAIRS];
  logic [OUTSTANDING_BITS-1:0] outstanding_admitted;
  logic [OUTSTANDING_BITS-1:0] outstanding_held;
  logic halted_next;
  logic [1:0] admit_enable_laid;
  logic [1:0] admit_enable_wait;
  logic admit_enable_next;
  logic [3:0] queue_room_taken;
  logic [3:0] queue_room_held;
  logic [3:0] queue_room_next;
  logic head_slot_open;
  logic ready_open;

  // pacing by the sender's order
  logic [3:0] take_done_q;
  logic [3:0][WORK_BITS-1:0] work;
  logic [3:0][WORK_BITS-1:0] encoding_rest_q;
  logic [3:0][HANDOFF_BITS-1:0] handoff_q;
  logic [3:0][WORK_BITS-1:0] handoff_less_q;
  logic [3:0] pace_base;
  logic [3:0] pace_plus;

  // Each pacing register is kept as its two candidates, for a values beat
  // or none taken in that column, beside the kind of take, so the input
  // beat's valid, column and kind only load two flags and the choice is made
  // from registers in the next cycle. A validity beat adds no work.
  logic [3:0] took_values_q;
  logic [3:0] took_neither_q;
  logic [3:0][WORK_BITS-1:0] work_values_q;
  logic [3:0][WORK_BITS-1:0] work_other_q;
  logic [3:0] pace_base_values_q;
  logic [3:0] pace_base_other_q;
  logic [3:0] pace_plus_values_q;
  logic [3:0] pace_plus_other_q;
  logic [ROW_BITS-1:0] row_difference_q [PAIRS];
  logic pace_off_q;
  logic [3:0][ROW_BITS-1:0] beat_row_bit_q;
  logic [3:0][ROW_BITS-1:0] beat_carry_q;
  logic [3:0][3:0] width_select_q;
  logic [3:0][WORK_BITS-1:0] beat_work_q;
  logic [3:0][WORK_BITS-1:0] pace_limit_q;
  logic [3:0][3:0][WORK_BITS-1:0] limit_tied_q;
  logic [3:0][PACE_SUM_BITS-1:0] threshold_end_q;
  logic [3:0] slice_end_open_q;
  logic [3:0] within_end;
  logic short_head;
  logic short_first_q;
  logic short_second_q;
  logic [3:0][1:0] tied_bitmaps;
  logic [3:0] head_tied_q;
  logic [3:0] behind_room_next;
  logic [3:0] pace_one_q;
  logic [3:0] pace_two_q;
  logic [3:0][WORK_BITS-1:0] threshold_one_q;
  logic [3:0][WORK_BITS-1:0] threshold_two_q;
  logic head_new_q;
  logic short_q;
  logic short_end_q;
  logic short_rows_q;
  logic [1:0] short_column_q;
  logic [1:0] short_width_q;
  logic [CHUNKS-1:0][CHUNK_COUNT_BITS-1:0] short_chunk_missing_q;
  logic [6:0] short_missing;
  logic [PAIRS-1:0] correct_first_q;
  logic [PAIRS-1:0] correct_second_q;
  logic [ROW_BITS-1:0] correct_row_count_q;
  logic [PAIR_STEP_BITS-1:0] pair_more_q [PAIRS];
  logic [PAIR_STEP_BITS-1:0] pair_less_q [PAIRS];
  logic [3:0][CORRECTION_BITS-1:0] work_correction_q;
  logic [3:0][1:0] width_log2;
  logic take_clear_q;
  logic [3:0] take_open;
  logic [ROW_BITS-1:0] row_corrected [PAIRS];
  logic [ROW_BITS-1:0] row_after_second [PAIRS];
  logic [ROW_BITS-1:0] row_after_first [PAIRS];
  logic [PAIRS-1:0] order_negative [3];
  logic [PAIRS-1:0] order_nonzero [3];
  logic [3:0] take_done_now;
  logic [3:0] take_end_others;
  logic take_values;
  logic take_batch_end;
  logic take_batch_complete;
  logic [3:0] take_column;
  logic [3:0] take_end;
  logic [CHUNKS-1:0][CHUNK_COUNT_BITS-1:0] head_kept;
  logic [CHUNKS-1:0][CHUNK_COUNT_BITS-1:0] chunk_full;
  logic [3:0][DRAIN_BITS-1:0] encoding_drain_q;
  logic [3:0][WORK_BITS-1:0] encoding_next;
  logic [3:0][WORK_BITS-1:0] encoding_less;
  logic [3:0] encoding_full;
  logic [3:0][WORK_BITS-1:0] work_idle;
  logic [3:0] idle_none;
  logic [3:0][WORK_BITS-1:0] work_after_values;
  logic [3:0] within_one;
  logic [3:0] within_two;
  logic [3:0] within_limit;
  logic [1:0] pick_none;
  logic [3:0][1:0] pick_after;
  logic [3:0] pace_after;
  logic [3:0] ready_take_values;
  logic [3:0] ready_take_other;
  logic ready_idle;

  // pacing by the offset stream
  logic [3:0] correct_column_q;
  logic [10:0] backlog_q;
  logic [2:0] produced_q;
  logic [3:0][RATE_BITS-1:0] rows_ahead_q;
  logic [3:0][RATE_BITS-1:0] rows_ahead_next;
  logic rate_hold_q;
  logic [3:0] rate_below;
  logic rate_open_q;

  // pacing by the key stream
  logic [1:0] width_widest_q;
  logic [RATE_BITS-1:0] key_limit_q;
  logic [3:0] key_open_q;

  // Bytes set in one group of eight keep bits, as a tree of full adders
  // four gates deep, since a chain of sums missed the input's budget.
  function automatic logic [GROUP_COUNT_BITS-1:0] count_bytes(input logic [GROUP_BYTES-1:0] keep);
    logic [2:0] ones;
    logic [2:0] twos;
    logic carry_two;
    logic carry_four;
    logic [GROUP_COUNT_BITS-1:0] count;
    ones[0] = keep[0] ^ keep[1] ^ keep[2];
    twos[0] = (keep[0] & keep[1]) | (keep[0] & keep[2]) | (keep[1] & keep[2]);
    ones[1] = keep[3] ^ keep[4] ^ keep[5];
    twos[1] = (keep[3] & keep[4]) | (keep[3] & keep[5]) | (keep[4] & keep[5]);
    ones[2] = keep[6] ^ keep[7];
    twos[2] = keep[6] & keep[7];
    carry_two = (ones[0] & ones[1]) | (ones[0] & ones[2]) | (ones[1] & ones[2]);
    carry_four = (twos[0] & twos[1]) | (twos[0] & twos[2]) | (twos[1] & twos[2]);
    count[0] = ^ones;
    count[1] = ^twos ^ carry_two;
    count[2] = carry_four ^ ((^twos) & carry_two);
    count[3] = carry_four & (^twos) & carry_two;
    return count;
  endfunction

  // Sums on the pacing paths have a parallel-prefix carry network.
  // Synthesis estimates time to spare on these paths and builds ripple
  // adders there, which miss the clock once placed.
  function automatic logic [FAST_BITS-1:0] add_fast(input logic [FAST_BITS-1:0] first,
                                                    input logic [FAST_BITS-1:0] second,
                                                    input logic carry_in);
    logic [FAST_BITS-1:0] propagate;
    logic [FAST_BITS-1:0] group_generate;
    logic [FAST_BITS-1:0] group_propagate;
    propagate = first ^ second;
    group_generate = first & second;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int span = 1; span < FAST_BITS; span = span * 2) begin
      group_generate = group_generate | (group_propagate & (group_generate << span));
      group_propagate = group_propagate & (group_propagate << span);
    end
    return propagate ^ {group_generate[FAST_BITS-2:0], carry_in};
  endfunction

  // three words through one carry-save row, with a carry into each row
  function automatic logic [FAST_BITS-1:0] add_three(input logic [FAST_BITS-1:0] first,
                                                     input logic [FAST_BITS-1:0] second,
                                                     input logic [FAST_BITS-1:0] third,
                                                     input logic save_carry_in,
                                                     input logic carry_in);
    logic [FAST_BITS-1:0] partial;
    logic [FAST_BITS-1:0] carries;
    partial = first ^ second ^ third;
    carries = (first & second) | (first & third) | (second & third);
    return add_fast(partial, {carries[FAST_BITS-2:0], save_carry_in}, carry_in);
  endfunction

  // Bytes kept in a chunk, as its group counts through carry-save rows and
  // one parallel-prefix sum. As plain sums, synthesis chained them into one
  // ripple adder, which missed the clock to the slots once placed.
  function automatic logic [CHUNK_COUNT_BITS-1:0] chunk_count(input logic [CHUNK_GROUPS-1:0][GROUP_COUNT_BITS-1:0] groups);
    logic [CHUNK_COUNT_BITS-1:0] partial;
    logic [CHUNK_COUNT_BITS-1:0] carries;
    logic [CHUNK_COUNT_BITS-1:0] added;
    logic [CHUNK_COUNT_BITS-1:0] saved;
    partial = CHUNK_COUNT_BITS'(groups[0]);
    carries = CHUNK_COUNT_BITS'(groups[1]);
    for (int g = 2; g < CHUNK_GROUPS; g++) begin
      added = CHUNK_COUNT_BITS'(groups[g]);
      saved = (partial & carries) | (partial & added) | (carries & added);
      partial = partial ^ carries ^ added;
      carries = saved << 1;
    end
    return CHUNK_COUNT_BITS'(add_fast(FAST_BITS'(partial), FAST_BITS'(carries), 1'b0));
  endfunction

  // First open column with the fewest rows, ties to the lower column. Each
  // pair's rows are compared by the sign and zero test of their difference,
  // the second column's rows less the first's.
  function automatic logic [1:0] next_column(input logic [PAIRS-1:0] negative,
                                             input logic [PAIRS-1:0] nonzero,
                                             input logic [3:0] open);
    logic [3:0] first;
    logic [1:0] column;
    first = open;
    for (int p = 0; p < PAIRS; p++) begin
      if (open[PAIR_FIRST[p]] && !negative[p]) begin
        first[PAIR_SECOND[p]] = 1'b0;
      end
      if (open[PAIR_SECOND[p]] && negative[p] && nonzero[p]) begin
        first[PAIR_FIRST[p]] = 1'b0;
      end
    end
    column = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (first[c]) begin
        column = 2'(c);
      end
    end
    return column;
  endfunction

  // handshakes
  assign take = in_tvalid && in_ready_q;

  for (genvar c = 0; c < 4; c++) begin : g_enabled
    assign enabled[c] = active_q[c].enable;
  end

  // The partitions' ready comes late, so the admission is formed for a
  // partition that takes its chunk and for one that does not, and every
  // register that the admission changes only picks between two next states.
  // A fixed-width column's validity beat goes to its bitmap register and is
  // admitted whenever it is offered. A beat out of a fixed-width column's
  // slice order is dropped like one for a disabled column.
  assign head_enabled = enabled[head_dest_q];
  assign head_bitmap = head_validity && !column_string_q[head_dest_q];
  assign head_offer = head_valid_q && admit_enable_q && head_enabled && !head_order_fault;
  assign head_admit_taken = head_offer && (head_bitmap || slot_accept_taken[head_dest_q]);
  assign head_admit_held = head_offer && (head_bitmap || slot_accept_held[head_dest_q]);
  assign head_admit = feed_ready[head_dest_q] ? head_admit_taken : head_admit_held;
  assign head_drop = head_valid_q && admit_enable_q && (!head_enabled || head_order_fault);
  assign head_leave = head_admit || head_drop;

  // While every enabled column is INT32 or wider, a column's queue takes the
  // head beat while its second place is empty or its slot sends the last
  // chunk of a beat. Otherwise the second place only takes the beat behind a
  // string column's validity beat, or a values beat taken at a slice start
  // while other columns at its row count still send their validity beats
  // (head_tied_q), so that it does not hold the input for them. The second
  // place is only ever filled behind a full slot.
  for (genvar c = 0; c < 4; c++) begin : g_slot_handshake
    assign slot_taken[c] = slot_valid_q[c] && feed_ready[c];
    assign slot_free_taken[c] = !slot_valid_q[c] || slot_remaining_q[c] == '0;
    assign behind_room[c] = !behind_valid_q[c] && slot_valid_q[c] && (all_wide_q || slot_kind_q[c] == KIND_VALIDITY || head_tied_q[c]);
    assign behind_room_next[c] = !behind_valid_q[c] && slot_valid_q[c] && (all_wide_q || slot_kind_q[c] == KIND_VALIDITY
                                                                          || (!column_string_q[c] && tied_bitmaps[c] != '0));
    assign slot_accept_taken[c] = slot_free_taken[c] ? !behind_valid_q[c] || all_wide_q : behind_room[c];
    assign slot_accept_held[c] = !slot_valid_q[c] || behind_room[c];
    assign slot_accept[c] = feed_ready[c] ? slot_accept_taken[c] : slot_accept_held[c];
  end

  // input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
    end else if (take) begin
      head_valid_q <= 1'b1;
    end else if (head_leave) begin
      head_valid_q <= 1'b0;
    end
  end

  // The data load on in_tready alone: the register is empty or leaving then,
  // and a cycle without in_tvalid loads nothing that is ever read. The keep
  // is held as byte counts of groups of eight, which the input has time for,
  // so the chunk and short-beat counts behind the register are short sums.
  assign in_keep_padded = PADDED_BYTES'(in_tkeep);

  always_ff @(posedge clk) begin
    if (in_ready_q) begin
      head_data_q <= in_tdata;
      for (int g = 0; g < GROUPS; g++) begin
        head_group_bytes_q[g] <= count_bytes(in_keep_padded[g*GROUP_BYTES +: GROUP_BYTES]);
      end
      for (int j = 0; j < CHUNKS; j++) begin
        head_chunk_first_q[j] <= in_keep_padded[j*CHUNK_BYTES];
      end
      head_last_q <= in_tlast;
      head_dest_q <= in_tdest;
      head_user_q <= in_tuser;
    end
  end

  // the tie of each column at the take, before the beat's own rows are
  // counted, so the beat's column only selects it afterwards
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!reset_n) begin
        head_tied_q[c] <= 1'b0;
      end else if (in_ready_q) begin
        head_tied_q[c] <= !column_string_q[c] && tied_bitmaps[c] != '0;
      end
    end
  end

  // A fixed-width column's slice order, checked as the beat is offered: a
  // nullable column's slice starts with its validity beat, which never ends
  // a slice, and no other validity beat comes. The partition checks the
  // rest. A commit sets the order of the batch after it, ahead of its first
  // admission.
  assign head_order_fault = !column_string_q[head_dest_q] && (head_validity ? !bitmap_due_q[head_dest_q] || head_last_q
                                                                          : bitmap_due_q[head_dest_q]);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!reset_n) begin
        bitmap_due_q[c] <= 1'b0;
      end else if (apply) begin
        bitmap_due_q[c] <= pending_config[c].nullable;
      end else if (head_admit && head_dest_q == 2'(c)) begin
        bitmap_due_q[c] <= !head_validity && head_last_q && active_q[c].nullable;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      column_string_q[c] <= type_is_string(active_q[c].column_type);
    end
  end

  // chunks of the admitted beat, a string column's validity beat always fills
  // every chunk
  assign head_validity = head_user_q[1:0] == KIND_VALIDITY;
  assign head_data_padded = (PADDED_BYTES*8)'(head_data_q);

  always_comb begin
    head_remaining = '0;
    for (int j = 0; j < CHUNKS; j++) begin
      head_kept[j] = chunk_count(head_group_bytes_q[j*CHUNK_GROUPS +: CHUNK_GROUPS]);
      chunk_full[j] = '0;
      for (int g = j * CHUNK_GROUPS; g < (j + 1) * CHUNK_GROUPS; g++) begin
        chunk_full[j] = chunk_full[j] + CHUNK_COUNT_BITS'(g * GROUP_BYTES < BEAT_BYTES ? GROUP_BYTES : 0);
      end
      head_chunk_bytes[j] = head_validity ? chunk_full[j] : head_kept[j];
    end
    for (int j = 1; j < CHUNKS; j++) begin
      head_remaining = head_remaining + REMAINING_BITS'(head_validity || head_chunk_first_q[j]);
    end
  end

  // Beat queues. The slot holds the beat being fed with its current chunk at
  // the bottom, and the second place holds the next beat of the column. Each
  // holds the validity bits of its beat's rows, the current chunk's at the
  // bottom. The
  // slot refills from the second place, or from the input register when that
  // is empty, so feed_data comes straight from the slot's register. The
  // slot's contents change only while it is empty or its chunk is taken, so
  // the partition's late ready enables one clock gate per slot instead of
  // selecting every data bit.
  for (genvar c = 0; c < 4; c++) begin : g_slot
    logic offer;
    logic valid_taken;
    logic valid_held;
    logic [PADDED_BYTES*8-1:0] data_next;
    logic [CHUNKS-1:0][CHUNK_COUNT_BITS-1:0] bytes_next;
    logic [REMAINING_BITS-1:0] remaining_next;
    logic [1:0] kind_next;
    logic last_next;
    logic batch_end_next;
    logic [BEAT_BYTES-1:0] bits_next;
    logic [BEAT_BYTES-1:0] bits_q;
    logic [BEAT_BYTES-1:0] behind_bits;
    logic [BEAT_BYTES-1:0] chunk_bits_shifted;
    logic [BEAT_BYTES-1:0] beat_bits_shifted;
    logic [BEAT_BYTES*8-1:0] bitmap;
    logic bitmap_load;
    logic bitmap_shift_q;
    logic bitmap_clk;
    logic slot_load;
    logic slot_clk;
    logic behind_taken;
    logic behind_held;
    logic behind_load;
    logic behind_clk;
    logic [PADDED_BYTES*8-1:0] data_q;
    logic [CHUNKS-1:0][CHUNK_COUNT_BITS-1:0] bytes_q;
    logic [REMAINING_BITS-1:0] remaining_q;
    logic [1:0] kind_q;
    logic last_q;
    logic batch_end_q;
    logic [PADDED_BYTES*8-1:0] behind_data;
    logic [CHUNKS-1:0][CHUNK_COUNT_BITS-1:0] behind_bytes;
    logic [REMAINING_BITS-1:0] behind_remaining;
    logic [1:0] behind_kind;
    logic behind_last;
    logic behind_batch_end;

    assign offer = head_offer && head_dest_q == 2'(c) && !head_bitmap;
    assign slot_offer[c] = offer;

    // The validity bitmap loads with the column's validity beat and moves on
    // by a beat's rows in the cycle after each values beat is admitted, so
    // the partitions' late ready only loads a flag. Until it has moved, a
    // beat takes its bits from above the last beat's. A values beat is never
    // admitted before its slice's validity beat, and both wait in the one
    // input register, so the next slice's bitmap never meets the last one's
    // rows.
    assign bitmap_load = head_offer && head_dest_q == 2'(c) && head_bitmap;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bitmap_shift_q <= 1'b0;
      end else begin
        bitmap_shift_q <= head_admit && head_dest_q == 2'(c) && head_user_q[1:0] == KIND_VALUES;
      end
    end

    rke_clock_gate u_bitmap_gate (
      .clk(clk),
      .enable(bitmap_load || bitmap_shift_q),
      .scan_en(scan_en),
      .gated_clk(bitmap_clk)
    );

    always_ff @(posedge bitmap_clk) begin
      if (bitmap_load) begin
        bitmap <= head_data_q;
      end else begin
        case (width_log2[c])
          2'd0: bitmap <= bitmap >> BEAT_BYTES;
          2'd1: bitmap <= bitmap >> (BEAT_BYTES / 2);
          2'd2: bitmap <= bitmap >> (BEAT_BYTES / 4);
          default: bitmap <= bitmap >> (BEAT_BYTES / 8);
        endcase
      end
    end

    assign bitmap_q[c] = bitmap;

    always_comb begin
      case (width_log2[c])
        2'd0: chunk_bits_shifted = bits_q >> CHUNK_BYTES;
        2'd1: chunk_bits_shifted = bits_q >> (CHUNK_BYTES / 2);
        2'd2: chunk_bits_shifted = bits_q >> (CHUNK_BYTES / 4);
        default: chunk_bits_shifted = bits_q >> (CHUNK_BYTES / 8);
      endcase
    end

    always_comb begin
      if (!bitmap_shift_q) begin
        beat_bits_shifted = bitmap_q[c][BEAT_BYTES-1:0];
      end else begin
        case (width_log2[c])
          2'd0: beat_bits_shifted = bitmap_q[c][BEAT_BYTES +: BEAT_BYTES];
          2'd1: beat_bits_shifted = bitmap_q[c][BEAT_BYTES / 2 +: BEAT_BYTES];
          2'd2: beat_bits_shifted = bitmap_q[c][BEAT_BYTES / 4 +: BEAT_BYTES];
          default: beat_bits_shifted = bitmap_q[c][BEAT_BYTES / 8 +: BEAT_BYTES];
        endcase
      end
    end

    // the beat that enters the slot when it is free
    always_comb begin
      if (behind_valid_q[c]) begin
        data_next = behind_data_q[c];
        bytes_next = behind_bytes_q[c];
        remaining_next = behind_remaining_q[c];
        kind_next = behind_kind_q[c];
        last_next = behind_last_q[c];
        batch_end_next = behind_batch_end_q[c];
        bits_next = behind_bits_q[c];
      end else begin
        data_next = head_data_padded;
        bytes_next = head_chunk_bytes;
        remaining_next = head_remaining;
        kind_next = head_user_q[1:0];
        last_next = head_last_q;
        batch_end_next = head_batch_end;
        bits_next = beat_bits_shifted;
      end
    end

    assign valid_taken = !slot_free_taken[c] || behind_valid_q[c] || offer;
    assign valid_held = slot_valid_q[c] || offer;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_valid_q[c] <= 1'b0;
      end else begin
        slot_valid_q[c] <= feed_ready[c] ? valid_taken : valid_held;
      end
    end

    // An empty slot loads whatever is offered, since its valid stays low
    // when nothing is.
    assign slot_load = feed_ready[c] || !slot_valid_q[c];

    rke_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_load),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_free_taken[c]) begin
        data_q <= data_next;
        bytes_q <= bytes_next;
        remaining_q <= remaining_next;
        kind_q <= kind_next;
        last_q <= last_next;
        batch_end_q <= batch_end_next;
        bits_q <= bits_next;
      end else begin
        data_q <= data_q >> (CHUNK_BYTES * 8);
        bytes_q <= bytes_q >> CHUNK_COUNT_BITS;
        remaining_q <= remaining_q - 1'b1;
        bits_q <= chunk_bits_shifted;
      end
    end

    assign slot_data_q[c] = data_q;
    assign slot_bytes_q[c] = bytes_q;
    assign slot_remaining_q[c] = remaining_q;
    assign slot_kind_q[c] = kind_q;
    assign slot_last_q[c] = last_q;
    assign slot_batch_end_q[c] = batch_end_q;
    assign slot_bits_q[c] = bits_q;

    // second place
    assign behind_taken = slot_free_taken[c] ? behind_valid_q[c] && offer && all_wide_q
                                             : behind_valid_q[c] || (offer && behind_room[c]);
    assign behind_held = behind_valid_q[c] || (offer && behind_room[c]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        behind_valid_q[c] <= 1'b0;
      end else begin
        behind_valid_q[c] <= feed_ready[c] ? behind_taken : behind_held;
      end
    end

    // The second place loads whenever a beat is offered and it is empty or
    // moving on, so the late ready enables one clock gate and no data mux.
    // A beat that goes to the slot instead leaves the place marked empty.
    assign behind_load = offer && (!behind_valid_q[c] || (feed_ready[c] && slot_free_taken[c]));

    rke_clock_gate u_behind_gate (
      .clk(clk),
      .enable(behind_load),
      .scan_en(scan_en),
      .gated_clk(behind_clk)
    );

    always_ff @(posedge behind_clk) begin
      behind_data <= head_data_padded;
      behind_bytes <= head_chunk_bytes;
      behind_remaining <= head_remaining;
      behind_kind <= head_user_q[1:0];
      behind_last <= head_last_q;
      behind_batch_end <= head_batch_end;
      behind_bits <= beat_bits_shifted;
    end

    assign behind_data_q[c] = behind_data;
    assign behind_bytes_q[c] = behind_bytes;
    assign behind_remaining_q[c] = behind_remaining;
    assign behind_kind_q[c] = behind_kind;
    assign behind_last_q[c] = behind_last;
    assign behind_batch_end_q[c] = behind_batch_end;
    assign behind_bits_q[c] = behind_bits;

    assign feed_valid[c] = slot_valid_q[c];
    assign feed_data[c] = slot_data_q[c][CHUNK_BYTES*8-1:0];
    assign feed_validity[c] = slot_bits_q[c][CHUNK_BYTES-1:0];
    assign feed_bytes[c] = slot_bytes_q[c][0];
    assign feed_kind[c] = slot_kind_q[c];
    assign feed_beat_end[c] = slot_remaining_q[c] == '0;
    assign feed_slice_end[c] = slot_remaining_q[c] == '0 && slot_last_q[c];
    assign feed_batch_end[c] = slot_remaining_q[c] == '0 && slot_batch_end_q[c];
    assign feed_ahead[c] = feed_ahead_q[c];
  end

  // batch tracking
  assign head_batch_end = head_last_q && head_user_q[2];
  assign done_after = column_done_q | (4'(head_batch_end) << head_dest_q);
  assign batch_complete_admitted = head_batch_end && (done_after | ~enabled) == 4'b1111;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      batch_open_q <= 1'b0;
      column_done_q <= '0;
    end else if (head_admit) begin
      batch_open_q <= !batch_complete_admitted;
      column_done_q <= batch_complete_admitted ? '0 : done_after;
    end
  end

  // Batches admitted and not yet out of the gather. The count and the lead
  // differences keep both next values, for a head beat admitted and for one
  // not, and the admission picks between them a cycle later, so the late
  // ready of the partitions loads one flag instead of the counts.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_admitted_q <= 1'b0;
    end else begin
      head_admitted_q <= head_admit;
    end
  end

  assign outstanding = head_admitted_q ? outstanding_admitted_q : outstanding_held_q;

  always_comb begin
    outstanding_admitted = outstanding;
    outstanding_held = outstanding;
    if (batch_complete_admitted && !batch_done) begin
      outstanding_admitted = outstanding + 1'b1;
    end
    if (batch_done && !batch_complete_admitted) begin
      outstanding_admitted = outstanding - 1'b1;
    end
    if (batch_done) begin
      outstanding_held = outstanding - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding_admitted_q <= '0;
      outstanding_held_q <= '0;
    end else begin
      outstanding_admitted_q <= outstanding_admitted;
      outstanding_held_q <= outstanding_held;
    end
  end

  // lead check, slices completed by one column against another
  always_comb begin
    head_lead = 1'b0;
    for (int p = 0; p < PAIRS; p++) begin
      if (head_dest_q == PAIR_FIRST[p] && enabled[PAIR_SECOND[p]] && !column_done_q[PAIR_SECOND[p]] && lead_difference[p] >= 4'sd2) begin
        head_lead = 1'b1;
      end
      if (head_dest_q == PAIR_SECOND[p] && enabled[PAIR_FIRST[p]] && !column_done_q[PAIR_FIRST[p]] && lead_difference[p] <= -4'sd2) begin
        head_lead = 1'b1;
      end
    end
  end

  // the differences saturate, since a lead past seven is flagged long before
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      lead_difference[p] = head_admitted_q ? lead_difference_admitted_q[p] : lead_difference_q[p];
      lead_difference_admitted[p] = lead_difference[p];
      if (batch_complete_admitted) begin
        lead_difference_admitted[p] = '0;
      end else if (head_last_q && head_dest_q == PAIR_FIRST[p] && lead_difference[p] != 4'sd7) begin
        lead_difference_admitted[p] = lead_difference[p] + 4'sd1;
      end else if (head_last_q && head_dest_q == PAIR_SECOND[p] && lead_difference[p] != -4'sd7) begin
        lead_difference_admitted[p] = lead_difference[p] - 4'sd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (!reset_n) begin
        lead_difference_q[p] <= '0;
        lead_difference_admitted_q[p] <= '0;
      end else begin
        lead_difference_q[p] <= lead_difference[p];
        lead_difference_admitted_q[p] <= lead_difference_admitted[p];
      end
    end
  end

  // status events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lead_fault_q <= 1'b0;
      kind_fault_q <= 1'b0;
    end else begin
      lead_fault_q <= head_admit && head_lead;
      kind_fault_q <= head_drop;
    end
  end

  assign lead_fault = lead_fault_q;
  assign kind_fault = kind_fault_q;

  // commit at a batch start, once the earlier batches have left the gather
  assign apply_held = commit_state_q == COMMIT_IDLE && commit_pending && !batch_open_q && outstanding == '0;
  assign apply = apply_held && !head_admit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_state_q <= COMMIT_IDLE;
      active_q <= '0;
    end else begin
      if (apply) begin
        commit_state_q <= COMMIT_LAYOUT;
        active_q <= pending_config;
      end else if (layout_ready) begin
        commit_state_q <= COMMIT_IDLE;
      end
    end
  end

  assign commit_done = apply;
  assign active_config = active_q;

  // Admission for the next cycle, indexed by whether the head beat is
  // admitted. The gather's layout_ready also comes late, so each is formed
  // for a layout that is ready and for one that is not.
  assign halted_next = halted_q || halted || head_drop;

  always_comb begin
    for (int admitted = 0; admitted < 2; admitted++) begin
      logic batch_open_next;
      logic apply_next;
      logic layout_laid;
      logic layout_wait;
      logic hold_laid;
      logic hold_wait;
      logic outstanding_open;
      batch_open_next = admitted == 1 ? !batch_complete_admitted : batch_open_q;
      apply_next = admitted == 0 && apply_held;
      layout_laid = apply_next;
      layout_wait = apply_next || commit_state_q == COMMIT_LAYOUT;
      hold_laid = !batch_open_next && ((commit_pending && !apply_next) || layout_laid);
      hold_wait = !batch_open_next && ((commit_pending && !apply_next) || layout_wait);
      outstanding_open = batch_open_next || outstanding < OUTSTANDING_BITS'(OUTSTANDING_LIMIT);
      admit_enable_laid[admitted] = !halted_next && !hold_laid && staging_room && offsets_room && outstanding_open;
      admit_enable_wait[admitted] = !halted_next && !hold_wait && staging_room && offsets_room && outstanding_open;
    end
  end

  assign admit_enable_next = head_admit ? (layout_ready ? admit_enable_laid[1] : admit_enable_wait[1])
                           : (layout_ready ? admit_enable_laid[0] : admit_enable_wait[0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      halted_q <= 1'b0;
      admit_enable_q <= 1'b0;
    end else begin
      halted_q <= halted_next;
      admit_enable_q <= admit_enable_next;
    end
  end

  // Pacing. A fixed-width beat is taken only when the partition that the
  // sender's order picks next has at most PACE_BYTES of encoding left, so the
  // beat starts as the one before it finishes instead of queueing behind it.
  // Rows and work are counted at the take as for a full beat, and a short
  // beat is corrected from the input register three cycles later.
  // A batch's last beat counts BATCH_END_WORK more, added at its correction
  // and handed over with its last chunk. The gather takes no segment for two
  // cycles after a batch's last one, and the partition's last partial word
  // then waits until its segment buffer has drained, about three cycles in
  // all. Without it, back-to-back batches of one beat wait in the input
  // register and the slot after their take, which counts in their latency.
  // A validity beat adds no work and is taken without pacing.
  assign take_done_now = take_clear_q ? '0 : take_done_q;

  for (genvar c = 0; c < 4; c++) begin : g_pace_config
    assign width_log2[c] = type_width_log2(active_q[c].column_type);
    assign take_end_others[c] = &(take_done_now | ~enabled | (4'b0001 << c));
  end

  // Per-column constants, registered since the active configuration only
  // changes under a commit hold. A column whose beat holds at least its pace
  // of work paces one cycle tighter, or its next beat would be taken as soon
  // as the one before it.
  // While every enabled column has one width of INT32 or wider, every
  // column paces SLICE_START_BYTES looser for each nullable column enabled.
  // At a slice start every nullable column's validity beat then takes an
  // input cycle that the beats need, while the encoders run on. The extra work
  // keeps them busy through those cycles, the columns that send no validity
  // beat too, whose words would otherwise come late to the gather and leave
  // part-filled key beats. The input is busy in most cycles
  // then, so the pace rarely holds a beat. Beside a column of another width
  // the input is idle in many cycles, the slowest column's beats would be
  // taken as fast as the looser pace allows, and its rows would leave 21
  // cycles after their beat (27 beside INT8 columns), so those mixes keep
  // the plain pace. While every enabled column is INT32 or wider,
  // feed_ahead lets a nullable column's partition hold two words more.
  always_ff @(posedge clk) begin
    logic all_wide;
    logic one_width;
    all_wide = 1'b1;
    one_width = 1'b1;
    for (int d = 0; d < 4; d++) begin
      if (active_q[d].enable && (width_log2[d] < 2'd2 || type_is_string(active_q[d].column_type))) begin
        all_wide = 1'b0;
      end
      for (int e = 0; e < 4; e++) begin
        if (active_q[d].enable && active_q[e].enable && width_log2[d] != width_log2[e]) begin
          one_width = 1'b0;
        end
      end
    end
    all_wide_q <= all_wide;
    for (int c = 0; c < 4; c++) begin
      int pace;
      int beat_work;
      feed_ahead_q[c] <= active_q[c].nullable && all_wide;
      pace = PACE_BYTES;
      if (all_wide && one_width) begin
        for (int d = 0; d < 4; d++) begin
          if (active_q[d].enable && active_q[d].nullable) begin
            pace = pace + SLICE_START_BYTES;
          end
        end
      end
      beat_work = BEAT_BYTES + (BEAT_BYTES >> width_log2[c]);
      beat_row_bit_q[c] <= ROW_BITS'(BEAT_BYTES >> width_log2[c]);
      beat_carry_q[c] <= ~(ROW_BITS'(BEAT_BYTES >> width_log2[c]) - 1'b1);
      width_select_q[c] <= 4'b0001 << width_log2[c];
      beat_work_q[c] <= WORK_BITS'(beat_work);
      if (beat_work >= pace) begin
        pace_limit_q[c] <= WORK_BITS'(pace - LANES);
        pace_one_q[c] <= pace - LANES >= beat_work;
        threshold_one_q[c] <= WORK_BITS'(pace - LANES - beat_work);
      end else begin
        pace_limit_q[c] <= WORK_BITS'(pace);
        pace_one_q[c] <= 1'b1;
        threshold_one_q[c] <= WORK_BITS'(pace - beat_work);
      end
      pace_two_q[c] <= pace >= 2 * beat_work;
      threshold_two_q[c] <= WORK_BITS'(pace - 2 * beat_work);
    end
  end

  always_ff @(posedge clk) begin
    pace_off_q <= 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (enabled[c] && type_is_string(active_q[c].column_type)) begin
        pace_off_q <= 1'b1;
      end
    end
  end

  assign take_values = in_tuser[1:0] == KIND_VALUES;
  assign take_batch_end = in_tlast && in_tuser[2];
  assign take_batch_complete = take && take_batch_end && take_end_others[in_tdest];

  for (genvar c = 0; c < 4; c++) begin : g_take_column
    assign take_column[c] = take && take_values && in_tdest == 2'(c);
    assign take_end[c] = take && take_batch_end && in_tdest == 2'(c);
  end

  // Correction of a short values beat, three cycles after its take. The
  // missing bytes of each chunk are registered in the cycle after the take,
  // from the input register before it can reload, and added up and turned
  // into rows and work a cycle later.
  always_comb begin
    short_missing = '0;
    for (int j = 0; j < CHUNKS; j++) begin
      short_missing = short_missing + 7'(short_chunk_missing_q[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_new_q <= 1'b0;
      short_q <= 1'b0;
      short_end_q <= 1'b0;
      short_rows_q <= 1'b0;
      correct_first_q <= '0;
      correct_second_q <= '0;
    end else begin
      head_new_q <= take;
      short_q <= head_new_q && head_user_q[1:0] == KIND_VALUES;
      short_end_q <= head_new_q && head_user_q[1:0] == KIND_VALUES && head_batch_end;
      short_rows_q <= head_new_q && head_user_q[1:0] == KIND_VALUES && !head_batch_end;
      for (int p = 0; p < PAIRS; p++) begin
        correct_first_q[p] <= short_rows_q && short_column_q == PAIR_FIRST[p];
        correct_second_q[p] <= short_rows_q && short_column_q == PAIR_SECOND[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    short_column_q <= head_dest_q;
    short_width_q <= width_log2[head_dest_q];
    for (int j = 0; j < CHUNKS; j++) begin
      short_chunk_missing_q[j] <= chunk_full[j] - head_kept[j];
    end
    correct_row_count_q <= ROW_BITS'(short_missing >> short_width_q);
  end

  // What a beat of either column of a pair adds to the pair's difference,
  // with either column's correction of the same cycle, registered with the
  // correction flags, so the difference after a take is one sum. A column's
  // own correction can meet its next values beat, three cycles after a short
  // last beat of a slice, since the validity beat between them takes a
  // single cycle; a correction lost there left the rows counted in error
  // and the sender's order mispredicted for the rest of the batch.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      logic first_next;
      logic second_next;
      logic [PAIR_STEP_BITS-1:0] count_next;
      first_next = reset_n && short_rows_q && short_column_q == PAIR_FIRST[p];
      second_next = reset_n && short_rows_q && short_column_q == PAIR_SECOND[p];
      count_next = PAIR_STEP_BITS'(short_missing >> short_width_q);
      pair_more_q[p] <= (first_next && !second_next ? count_next : '0)
                      + PAIR_STEP_BITS'(BEAT_BYTES >> width_log2[PAIR_SECOND[p]])
                      - (second_next && !first_next ? count_next : '0);
      pair_less_q[p] <= (second_next && !first_next ? count_next : '0)
                      + PAIR_STEP_BITS'(BEAT_BYTES >> width_log2[PAIR_FIRST[p]])
                      - (first_next && !second_next ? count_next : '0);
    end
  end

  // The work correction, kept per column so the pacing reads it from a
  // register. It holds the work that a short beat lacks, less BATCH_END_WORK
  // for a batch's last beat.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!reset_n || !short_q || short_column_q != 2'(c)) begin
        work_correction_q[c] <= '0;
      end else begin
        work_correction_q[c] <= CORRECTION_BITS'(add_three(FAST_BITS'(short_missing), FAST_BITS'(short_missing >> short_width_q),
                                                           short_end_q ? FAST_BITS'(-BATCH_END_WORK) : '0, 1'b0, 1'b0));
      end
    end
  end

  // rows taken in the batch, cleared in the cycle after its last take
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take_clear_q <= 1'b0;
    end else begin
      take_clear_q <= take_batch_complete;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_take_done
    assign take_open[c] = enabled[c] && !take_done_now[c];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        took_values_q[c] <= 1'b0;
        took_neither_q[c] <= 1'b1;
        take_done_q[c] <= 1'b0;
      end else begin
        took_values_q[c] <= take_column[c];
        took_neither_q[c] <= !take_column[c];
        take_done_q[c] <= take_end[c] || (take_done_q[c] && !take_clear_q);
      end
    end
  end

  // a nullable column's validity beat comes next
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!reset_n) begin
        validity_next_q[c] <= 1'b0;
      end else if (apply) begin
        validity_next_q[c] <= pending_config[c].nullable;
      end else if (take && in_tdest == 2'(c)) begin
        validity_next_q[c] <= in_tuser[1:0] != KIND_VALIDITY && in_tlast && active_q[c].nullable;
      end
    end
  end

  // A short values beat counts as full in the row differences until its
  // correction three cycles on, so no tie is trusted while one is on its way.
  always_comb begin
    short_head = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (g * GROUP_BYTES < BEAT_BYTES && head_group_bytes_q[g] != GROUP_COUNT_BITS'(GROUP_BYTES)) begin
        short_head = 1'b1;
      end
    end
    short_head = short_head && head_new_q && head_user_q[1:0] == KIND_VALUES;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      short_first_q <= 1'b0;
      short_second_q <= 1'b0;
    end else begin
      short_first_q <= short_head;
      short_second_q <= short_first_q;
    end
  end

  // Slice starts. Open columns at the same row count as this one have not
  // sent its next rows, and those that are nullable send a validity beat
  // first, an input cycle each, before any of this column's next rows is
  // complete. So this column's next values beat may be taken with one
  // cycle's drain, LANES bytes, more work in hand for each of them, and the
  // rows still leave within the plain pace of their last beat. This takes
  // the validity beats' input cycles off the slowest column at a slice
  // start.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      tied_bitmaps[c] = '0;
      for (int p = 0; p < PAIRS; p++) begin
        if (PAIR_FIRST[p] == 2'(c) || PAIR_SECOND[p] == 2'(c)) begin
          logic [1:0] other;
          other = PAIR_FIRST[p] == 2'(c) ? PAIR_SECOND[p] : PAIR_FIRST[p];
          if (take_open[other] && validity_next_q[other] && row_difference_q[p] == '0) begin
            tied_bitmaps[c] = tied_bitmaps[c] + 2'd1;
          end
        end
      end
      if (take_clear_q || short_head || short_first_q || short_second_q) begin
        tied_bitmaps[c] = '0;
      end
    end
  end

  // The limit for each count of tied columns is kept apart, and the count
  // only selects among the compares, so the tie opens the pace in the cycle
  // that it forms.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 4; k++) begin
        limit_tied_q[c][k] <= pace_limit_q[c] + WORK_BITS'(k * LANES);
      end
    end
  end

  // The same allowance from the take of a nullable column's last values
  // beat of the slice, while other columns wait with their validity beats.
  // Its next values beat comes after its own validity beat, and from the tie
  // alone it would be taken two cycles late, so the other columns' first
  // beats of the slice, and the keys that need them, would come late too.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      logic [PACE_SUM_BITS-1:0] waiting;
      logic [PACE_SUM_BITS-1:0] threshold;
      waiting = '0;
      for (int d = 0; d < 4; d++) begin
        if (d != c && take_open[d] && validity_next_q[d]) begin
          waiting = waiting + PACE_SUM_BITS'(LANES);
        end
      end
      threshold = PACE_SUM_BITS'(pace_limit_q[c]) + waiting - PACE_SUM_BITS'(beat_work_q[c]);
      threshold_end_q[c] <= threshold;
      slice_end_open_q[c] <= waiting != '0 && !threshold[PACE_SUM_BITS-1] && active_q[c].nullable
                             && !column_string_q[c];
    end
  end

  // Rows taken in the batch, kept as the difference of each pair of columns,
  // the second column's rows less the first's. A values beat counts as full
  // at its take and drops a correction of its column in the same cycle.
  // Every difference counts as zero in the cycle after the batch's last take,
  // which only selects the results, off the sums.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [ROW_BITS-1:0] correction;
      logic [ROW_BITS-1:0] sum;
      correction = correct_first_q[p] || correct_second_q[p] ? correct_row_count_q : '0;
      correction = correct_second_q[p] ? ~correction : correction;
      sum = ROW_BITS'(add_fast(FAST_BITS'(row_difference_q[p]), FAST_BITS'(correction), correct_second_q[p]));
      if (take_clear_q) begin
        row_corrected[p] = '0;
        row_after_second[p] = beat_row_bit_q[PAIR_SECOND[p]];
        row_after_first[p] = beat_carry_q[PAIR_FIRST[p]];
      end else begin
        row_corrected[p] = sum;
        row_after_second[p] = ROW_BITS'(add_fast(FAST_BITS'(row_difference_q[p]), FAST_BITS'(pair_more_q[p]), 1'b0));
        row_after_first[p] = ROW_BITS'(add_fast(FAST_BITS'(row_difference_q[p]), FAST_BITS'(~ROW_BITS'(pair_less_q[p])), 1'b1));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (!reset_n) begin
        row_difference_q[p] <= '0;
      end else if (take_column[PAIR_SECOND[p]]) begin
        row_difference_q[p] <= row_after_second[p];
      end else if (take_column[PAIR_FIRST[p]]) begin
        row_difference_q[p] <= row_after_first[p];
      end else begin
        row_difference_q[p] <= row_corrected[p];
      end
    end
  end

  // Work of each partition, in segment bytes, from the take until the
  // encoder is estimated to be through it. Handed-over chunks leave at LANES
  // bytes a cycle, and a partition slower than that holds its chunks back in
  // the slot, where they still count in full.
  // The handoff is also kept less one cycle's drain, for the encoder's rest.
  for (genvar c = 0; c < 4; c++) begin : g_handoff
    logic [HANDOFF_BITS-1:0] handoff;

    always_comb begin
      if (!slot_taken[c]) begin
        handoff = '0;
      end else if (slot_kind_q[c] == KIND_VALIDITY) begin
        handoff = HANDOFF_BITS'(LANES);
      end else if (slot_kind_q[c] == KIND_VALUES) begin
        handoff = HANDOFF_BITS'(slot_bytes_q[c][0]) + HANDOFF_BITS'(slot_bytes_q[c][0] >> width_log2[c])
                + (feed_batch_end[c] ? HANDOFF_BITS'(BATCH_END_WORK) : '0);
      end else begin
        handoff = '0;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        handoff_q[c] <= '0;
        handoff_less_q[c] <= '0;
      end else begin
        handoff_q[c] <= handoff;
        handoff_less_q[c] <= WORK_BITS'(handoff) - WORK_BITS'(LANES);
      end
    end
  end

  // The encoder's drain in a cycle, at most LANES bytes, is registered with
  // the work left after it, so the pacing starts from a register and the next
  // total is one sum. Both sums are carry-select, since synthesis builds
  // ripple adders and this loop closes in one cycle. Each compare of the idle
  // work against a threshold is one sum of registers, whose sign gives the
  // answer, instead of a subtraction, a clamp and a compare in a row. The
  // work less drain and correction is one carry-save row that every sum
  // shares, with the two carries of the negations.
  function automatic logic [PACE_SUM_BITS-1:0] work_plus(input logic [PACE_SUM_BITS-1:0] partial,
                                                         input logic [PACE_SUM_BITS-1:0] carries,
                                                         input logic [PACE_SUM_BITS-1:0] added);
    return PACE_SUM_BITS'(add_three(FAST_BITS'(partial), FAST_BITS'(carries), FAST_BITS'(added), 1'b1, 1'b0));
  endfunction

  function automatic logic at_most(input logic [PACE_SUM_BITS-1:0] partial, input logic [PACE_SUM_BITS-1:0] carries,
                                   input logic [PACE_SUM_BITS-1:0] limit);
    logic [PACE_SUM_BITS-1:0] sum;
    sum = work_plus(partial, carries, ~limit);
    return sum[PACE_SUM_BITS-1];
  endfunction

  function automatic logic [WORK_BITS-1:0] add_work(input logic [WORK_BITS-1:0] first, input logic [WORK_BITS-1:0] second);
    logic [WORK_LOW_BITS:0] low;
    logic [WORK_BITS-WORK_LOW_BITS-1:0] high;
    logic [WORK_BITS-WORK_LOW_BITS-1:0] high_carry;
    low = (WORK_LOW_BITS+1)'(first[WORK_LOW_BITS-1:0]) + (WORK_LOW_BITS+1)'(second[WORK_LOW_BITS-1:0]);
    high = first[WORK_BITS-1:WORK_LOW_BITS] + second[WORK_BITS-1:WORK_LOW_BITS];
    high_carry = first[WORK_BITS-1:WORK_LOW_BITS] + second[WORK_BITS-1:WORK_LOW_BITS] + 1'b1;
    return {low[WORK_LOW_BITS] ? high_carry : high, low[WORK_LOW_BITS-1:0]};
  endfunction

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [PACE_SUM_BITS-1:0] work_partial;
      logic [PACE_SUM_BITS-1:0] work_carries;
      logic [PACE_SUM_BITS-1:0] work_generate;
      logic [PACE_SUM_BITS-1:0] idle_sum;
      logic [3:0] within_tied;
      encoding_next[c] = add_work(encoding_rest_q[c], WORK_BITS'(handoff_q[c]));
      encoding_less[c] = add_work(encoding_rest_q[c], handoff_less_q[c]);
      encoding_full[c] = encoding_next[c] > WORK_BITS'(LANES);
      work_partial = PACE_SUM_BITS'(work[c]) ^ ~PACE_SUM_BITS'(encoding_drain_q[c]) ^ ~PACE_SUM_BITS'($signed(work_correction_q[c]));
      work_generate = (PACE_SUM_BITS'(work[c]) & ~PACE_SUM_BITS'(encoding_drain_q[c]))
               | (PACE_SUM_BITS'(work[c]) & ~PACE_SUM_BITS'($signed(work_correction_q[c])))
               | (~PACE_SUM_BITS'(encoding_drain_q[c]) & ~PACE_SUM_BITS'($signed(work_correction_q[c])));
      work_carries = {work_generate[PACE_SUM_BITS-2:0], 1'b1};
      idle_sum = work_plus(work_partial, work_carries, '0);
      idle_none[c] = idle_sum[PACE_SUM_BITS-1];
      work_idle[c] = idle_none[c] ? '0 : idle_sum[WORK_BITS-1:0];
      work_after_values[c] = idle_none[c] ? beat_work_q[c]
                           : WORK_BITS'(work_plus(work_partial, work_carries, PACE_SUM_BITS'(beat_work_q[c])));
      within_one[c] = idle_none[c] | at_most(work_partial, work_carries, PACE_SUM_BITS'(threshold_one_q[c]));
      within_two[c] = idle_none[c] | at_most(work_partial, work_carries, PACE_SUM_BITS'(threshold_two_q[c]));
      for (int k = 0; k < 4; k++) begin
        within_tied[k] = at_most(work_partial, work_carries, PACE_SUM_BITS'(limit_tied_q[c][k]));
      end
      within_limit[c] = idle_none[c] | within_tied[tied_bitmaps[c]];
      within_end[c] = idle_none[c] | at_most(work_partial, work_carries, threshold_end_q[c]);
    end
  end

  // Pace bits for the next cycle, as candidates that the registered take
  // selects. The two take flags are one-hot and select without a decode.
  for (genvar c = 0; c < 4; c++) begin : g_pace_select
    always_comb begin
      work[c] = ({WORK_BITS{took_values_q[c]}} & work_values_q[c])
              | ({WORK_BITS{took_neither_q[c]}} & work_other_q[c]);
      pace_base[c] = (took_values_q[c] && pace_base_values_q[c])
                   || (took_neither_q[c] && pace_base_other_q[c]);
      pace_plus[c] = (took_values_q[c] && pace_plus_values_q[c])
                   || (took_neither_q[c] && pace_plus_other_q[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      encoding_rest_q <= '0;
      encoding_drain_q <= '0;
      work_values_q <= '0;
      work_other_q <= '0;
      pace_base_values_q <= '1;
      pace_base_other_q <= '1;
      pace_plus_values_q <= '0;
      pace_plus_other_q <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        encoding_rest_q[c] <= encoding_full[c] ? encoding_less[c] : '0;
        encoding_drain_q[c] <= encoding_full[c] ? DRAIN_BITS'(LANES) : DRAIN_BITS'(encoding_next[c]);
        work_values_q[c] <= work_after_values[c];
        pace_base_values_q[c] <= (pace_one_q[c] && within_one[c]) || (slice_end_open_q[c] && in_tlast && within_end[c]);
        pace_plus_values_q[c] <= pace_two_q[c] && within_two[c];
        work_other_q[c] <= work_idle[c];
        pace_base_other_q[c] <= within_limit[c];
        pace_plus_other_q[c] <= pace_one_q[c] && within_one[c];
      end
    end
  end

  // Pair orders for the picks, with the rows as they stand, after a beat of
  // the pair's second column and after one of its first. The sign and zero
  // test after a beat are tests of the difference's bits from the beat's bit
  // up, formed for each width and selected by the column's width, so every
  // order is a short reduction of registers. In the cycle after a batch's
  // last take they are those of zero differences.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [ROW_BITS-2:0] low;
      logic negative;
      logic [3:0] carry_out;
      logic [3:0] zero_after_second;
      logic [3:0] borrow_out;
      logic [3:0] zero_after_first;
      low = row_difference_q[p][ROW_BITS-2:0];
      negative = row_difference_q[p][ROW_BITS-1];
      for (int w = 0; w < 4; w++) begin
        logic [ROW_BITS-2:0] beat_bit;
        logic [ROW_BITS-2:0] carry_bits;
        beat_bit = (ROW_BITS-1)'(BEAT_BYTES >> w);
        carry_bits = ~(beat_bit - 1'b1);
        carry_out[w] = &(low | ~carry_bits);
        zero_after_second[w] = low == carry_bits;
        borrow_out[w] = (low & carry_bits) == '0;
        zero_after_first[w] = low == beat_bit;
      end
      order_negative[0][p] = !take_clear_q && negative;
      order_nonzero[0][p] = !take_clear_q && low != '0;
      order_negative[1][p] = !take_clear_q && (negative ^ (|(carry_out & width_select_q[PAIR_SECOND[p]])));
      order_nonzero[1][p] = take_clear_q || !(|(zero_after_second & width_select_q[PAIR_SECOND[p]]));
      order_negative[2][p] = take_clear_q || (negative ^ (|(borrow_out & width_select_q[PAIR_FIRST[p]])));
      order_nonzero[2][p] = take_clear_q || !(|(zero_after_first & width_select_q[PAIR_FIRST[p]]));
    end
  end

  // the column after the beat on the input, for each column it may be from
  always_comb begin
    pick_none = next_column(order_negative[0], order_nonzero[0], take_open);
    for (int d = 0; d < 4; d++) begin
      logic [PAIRS-1:0] negative;
      logic [PAIRS-1:0] nonzero;
      for (int p = 0; p < PAIRS; p++) begin
        if (PAIR_SECOND[p] == 2'(d)) begin
          negative[p] = order_negative[1][p];
          nonzero[p] = order_nonzero[1][p];
        end else if (PAIR_FIRST[p] == 2'(d)) begin
          negative[p] = order_negative[2][p];
          nonzero[p] = order_nonzero[2][p];
        end else begin
          negative[p] = order_negative[0][p];
          nonzero[p] = order_nonzero[0][p];
        end
      end
      pick_after[d] = next_column(negative, nonzero, take_open);
      pace_after[d] = pick_after[d] == 2'(d) ? pace_plus[d] || (in_tlast && active_q[d].nullable)
                                             : pace_base[pick_after[d]] || validity_next_q[pick_after[d]];
    end
  end

  // in_tready: admission is open and the input register is empty next cycle
  // or its beat surely leaves. Every case is prepared from registers, and the
  // beat on the input only selects among them.
  for (genvar c = 0; c < 4; c++) begin : g_slot_next
    logic offer;
    assign offer = slot_offer[c];
    assign queue_room_taken[c] = offer ? (!slot_valid_q[c] || (!behind_valid_q[c] && slot_remaining_q[c] == '0))
                                         && (all_wide_q || head_validity)
                                       : slot_free_taken[c] ? !behind_valid_q[c] || all_wide_q : behind_room_next[c];
    assign queue_room_held[c] = offer ? !slot_valid_q[c] && (all_wide_q || head_validity) : !slot_valid_q[c] || behind_room_next[c];
    assign queue_room_next[c] = feed_ready[c] ? queue_room_taken[c] : queue_room_held[c];
    assign ready_take_values[c] = (pace_off_q || pace_after[c]) && (!enabled[c] || queue_room_next[c]);
    // a fixed-width column's validity beat leaves for its bitmap and needs no queue room
    assign ready_take_other[c] = (pace_off_q || pace_base[c]) && (!enabled[c] || !column_string_q[c] || queue_room_next[c]);
  end

  // the input register is free next cycle when its beat leaves or may leave
  assign head_slot_open = !head_valid_q || !head_enabled || head_bitmap || head_order_fault || slot_accept[head_dest_q];
  assign ready_idle = (pace_off_q || pace_base[pick_none] || validity_next_q[pick_none]) && head_slot_open;

  always_comb begin
    if (!take) begin
      ready_open = ready_idle;
    end else if (take_values) begin
      ready_open = ready_take_values[in_tdest];
    end else begin
      ready_open = ready_take_other[in_tdest];
    end
  end

  // Pacing by the offset stream. Each column counts the rows that it has
  // taken less the offsets produced, which is at least the offsets unit's
  // backlog plus the rows on their way to it. The input closes while the
  // fewest of these reach RATE_LIMIT, so rows wait outside and the gather
  // never meets the unit's room limit. The limit leaves room for two beats
  // taken before the closing takes effect, of at most BEAT_BYTES rows each.
  // The row layout gives at most one row a cycle and is not paced, and the
  // counts start from the backlog while a layout is built.
  // The backlog and the produced offsets come from far across the top and
  // pass two registers each, so they stay in step.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      correct_column_q <= '0;
      backlog_q <= '0;
      produced_q <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        correct_column_q[c] <= short_q && short_column_q == 2'(c);
      end
      backlog_q <= offsets_backlog;
      produced_q <= offsets_produced;
    end
  end

  // A layout build takes no beat in its first or last cycle, so the hold may
  // follow it a cycle late, from a register of its own beside the counts.
  always_ff @(posedge clk) begin
    rate_hold_q <= pace_off_q || commit_state_q == COMMIT_LAYOUT;
  end

  // the rows taken, less the correction and the offsets produced, as one
  // carry-save row into the prefix sum, with the two negations' carries
  for (genvar c = 0; c < 4; c++) begin : g_rate
    always_comb begin
      logic [FAST_BITS-1:0] base;
      logic [FAST_BITS-1:0] taken;
      logic [FAST_BITS-1:0] corrected;
      logic [FAST_BITS-1:0] produced;
      logic [FAST_BITS-1:0] partial;
      logic [FAST_BITS-1:0] carries;
      taken = took_values_q[c] ? FAST_BITS'(beat_row_bit_q[c]) : '0;
      corrected = ~(correct_column_q[c] ? FAST_BITS'(correct_row_count_q) : '0);
      produced = ~FAST_BITS'(produced_q);
      base = rate_hold_q ? FAST_BITS'(backlog_q) : FAST_BITS'($signed(rows_ahead_q[c]));
      partial = base ^ taken ^ corrected;
      carries = (base & taken) | (base & corrected) | (taken & corrected);
      rows_ahead_next[c] = RATE_BITS'(add_three(partial, {carries[FAST_BITS-2:0], 1'b1}, produced, 1'b0, 1'b1));
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        rows_ahead_q[c] <= '0;
      end else begin
        rows_ahead_q[c] <= rows_ahead_next[c];
      end
    end

    // a count below zero only opens, so a fault never closes the input for good
    assign rate_below[c] = enabled[c] && $signed(rows_ahead_q[c]) < $signed(RATE_BITS'(RATE_LIMIT));
  end

  // Pacing by the key stream. A column's count less the offsets unit's
  // backlog is the rows that it has taken less the rows that have reached
  // the gather's chunk register. The input also closes while the fewest of
  // these are KEY_CYCLES of the widest column's encoding, so rows wait
  // outside whenever the gather falls behind the partitions. The limit in
  // rows is KEY_CYCLES x LANES bytes over the widest segment, by width.
  always_ff @(posedge clk) begin
    logic [1:0] widest;
    widest = '0;
    for (int c = 0; c < 4; c++) begin
      if (enabled[c] && width_log2[c] > widest) begin
        widest = width_log2[c];
      end
    end
    width_widest_q <= widest;
    case (width_widest_q)
      2'd0: key_limit_q <= RATE_BITS'((KEY_CYCLES * LANES + 1) / 2);
      2'd1: key_limit_q <= RATE_BITS'((KEY_CYCLES * LANES + 2) / 3);
      2'd2: key_limit_q <= RATE_BITS'((KEY_CYCLES * LANES + 4) / 5);
      default: key_limit_q <= RATE_BITS'((KEY_CYCLES * LANES + 8) / 9);
    endcase
  end

  // each column's count less the backlog and the limit, as one carry-save
  // row into the prefix sum, whose sign opens the column
  for (genvar c = 0; c < 4; c++) begin : g_key
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        key_open_q[c] <= 1'b1;
      end else begin
        logic [FAST_BITS-1:0] ahead;
        ahead = add_three(FAST_BITS'($signed(rows_ahead_q[c])), ~FAST_BITS'(backlog_q), ~FAST_BITS'(key_limit_q), 1'b1, 1'b1);
        key_open_q[c] <= enabled[c] && ahead[FAST_BITS-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rate_open_q <= 1'b0;
    end else begin
      rate_open_q <= pace_off_q || enabled == '0 || (rate_below != '0 && key_open_q != '0);
    end
  end

  // the early reset drops in_tready in the cycle before the top reset starts
  always_ff @(posedge clk) begin
    if (!reset_early_n || !reset_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= ready_open && admit_enable_next && rate_open_q;
    end
  end

  assign in_tready = in_ready_q;

endmodule
