// Input stream front end of the block.
// A beat is taken into the input register, then admitted into the beat slot
// of its column once that slot is empty or hands over its last chunk, and the
// slot feeds the partition one chunk of 2 x LANES bytes at a time. in_tready
// is a register set only when the input register will be empty or its beat
// is sure to be admitted in the next cycle, so a taken beat never waits for
// a slot that might stay full. The unit also tracks batch ends, applies a
// commit at a batch start, checks the sender's lead and halts on faults.
module rke_ingress
  import rke_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic reset_early_n,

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
  input  logic batch_done,
  input  logic halted,

  // partition feeds
  output logic [3:0] feed_valid,
  input  logic [3:0] feed_ready,
  output logic [3:0][CHUNK_BYTES*8-1:0] feed_data,
  output logic [3:0][CHUNK_COUNT_BITS-1:0] feed_bytes,
  output logic [3:0][1:0] feed_kind,
  output logic [3:0] feed_beat_end,
  output logic [3:0] feed_slice_end,
  output logic [3:0] feed_batch_end,

  // status events
  output logic lead_fault,
  output logic kind_fault
);

  localparam int CHUNKS = (BEAT_BYTES + CHUNK_BYTES - 1) / CHUNK_BYTES;
  localparam int PADDED_BYTES = CHUNKS * CHUNK_BYTES;
  localparam int REMAINING_BITS = $clog2(CHUNKS);
  localparam int OUTSTANDING_BITS = 5;
  localparam int OUTSTANDING_LIMIT = 16;
  localparam int PAIRS = 6;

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
  logic [BEAT_BYTES-1:0] head_keep_q;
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

  // control state
  column_config_t [3:0] active_q;
  logic admit_enable_q;
  logic halted_q;
  logic batch_open_q;
  logic [3:0] column_done_q;
  logic [OUTSTANDING_BITS-1:0] outstanding_q;
  commit_state_t commit_state_q;
  logic signed [3:0] lead_difference_q [PAIRS];
  logic lead_fault_q;
  logic kind_fault_q;

  // handshakes
  logic take;
  logic [3:0] enabled;
  logic head_enabled;
  logic head_admit;
  logic head_drop;
  logic head_leave;
  logic [3:0] slot_taken;
  logic [3:0] slot_freeing;
  logic [3:0] slot_accept;
  logic [3:0] slot_load;

  // admitted beat
  logic [PADDED_BYTES-1:0] head_keep_padded;
  logic [PADDED_BYTES*8-1:0] head_data_padded;
  logic [CHUNKS-1:0][CHUNK_COUNT_BITS-1:0] head_chunk_bytes;
  logic [REMAINING_BITS-1:0] head_remaining;
  logic head_batch_end;
  logic [3:0] done_after;
  logic batch_complete;
  logic slice_complete;
  logic head_lead;

  // next state
  logic apply;
  commit_state_t commit_state_next;
  logic batch_open_next;
  logic halted_next;
  logic commit_hold_next;
  logic outstanding_open;
  logic admit_enable_next;
  logic head_valid_next;
  logic [1:0] head_dest_next;
  logic [3:0] slot_empty_next;
  logic ready_next;

  // bytes set in one chunk of a contiguous keep
  function automatic logic [CHUNK_COUNT_BITS-1:0] count_bytes(input logic [CHUNK_BYTES-1:0] keep);
    logic [CHUNK_COUNT_BITS-1:0] count;
    count = '0;
    for (int i = 0; i < CHUNK_BYTES; i++) begin
      count = count + CHUNK_COUNT_BITS'(keep[i]);
    end
    return count;
  endfunction

  // handshakes
  assign take = in_tvalid && in_ready_q;

  for (genvar c = 0; c < 4; c++) begin : g_enabled
    assign enabled[c] = active_q[c].enable;
  end

  assign head_enabled = enabled[head_dest_q];
  assign head_admit = head_valid_q && admit_enable_q && head_enabled && slot_accept[head_dest_q];
  assign head_drop = head_valid_q && admit_enable_q && !head_enabled;
  assign head_leave = head_admit || head_drop;

  for (genvar c = 0; c < 4; c++) begin : g_slot_handshake
    assign slot_taken[c] = slot_valid_q[c] && feed_ready[c];
    assign slot_freeing[c] = slot_taken[c] && slot_remaining_q[c] == '0;
    assign slot_accept[c] = !slot_valid_q[c] || slot_freeing[c];
    assign slot_load[c] = head_admit && head_dest_q == 2'(c);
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

  always_ff @(posedge clk) begin
    if (take) begin
      head_data_q <= in_tdata;
      head_keep_q <= in_tkeep;
      head_last_q <= in_tlast;
      head_dest_q <= in_tdest;
      head_user_q <= in_tuser;
    end
  end

  // chunks of the admitted beat, a validity beat always fills every chunk
  assign head_keep_padded = PADDED_BYTES'(head_user_q[1:0] == KIND_VALIDITY ? {BEAT_BYTES{1'b1}} : head_keep_q);
  assign head_data_padded = (PADDED_BYTES*8)'(head_data_q);

  always_comb begin
    head_remaining = '0;
    for (int j = 0; j < CHUNKS; j++) begin
      head_chunk_bytes[j] = count_bytes(head_keep_padded[j*CHUNK_BYTES +: CHUNK_BYTES]);
    end
    for (int j = 1; j < CHUNKS; j++) begin
      head_remaining = head_remaining + REMAINING_BITS'(head_keep_padded[j*CHUNK_BYTES]);
    end
  end

  // beat slots, the current chunk always sits at the bottom
  for (genvar c = 0; c < 4; c++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_valid_q[c] <= 1'b0;
      end else if (slot_load[c]) begin
        slot_valid_q[c] <= 1'b1;
      end else if (slot_freeing[c]) begin
        slot_valid_q[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_load[c]) begin
        slot_data_q[c] <= head_data_padded;
        slot_bytes_q[c] <= head_chunk_bytes;
        slot_remaining_q[c] <= head_remaining;
        slot_kind_q[c] <= head_user_q[1:0];
        slot_last_q[c] <= head_last_q;
        slot_batch_end_q[c] <= head_batch_end;
      end else if (slot_taken[c] && slot_remaining_q[c] != '0) begin
        slot_data_q[c] <= slot_data_q[c] >> (CHUNK_BYTES * 8);
        slot_bytes_q[c] <= slot_bytes_q[c] >> CHUNK_COUNT_BITS;
        slot_remaining_q[c] <= slot_remaining_q[c] - 1'b1;
      end
    end

    assign feed_valid[c] = slot_valid_q[c];
    assign feed_data[c] = slot_data_q[c][CHUNK_BYTES*8-1:0];
    assign feed_bytes[c] = slot_bytes_q[c][0];
    assign feed_kind[c] = slot_kind_q[c];
    assign feed_beat_end[c] = slot_remaining_q[c] == '0;
    assign feed_slice_end[c] = slot_remaining_q[c] == '0 && slot_last_q[c];
    assign feed_batch_end[c] = slot_remaining_q[c] == '0 && slot_batch_end_q[c];
  end

  // batch tracking
  assign head_batch_end = head_last_q && head_user_q[2];
  assign done_after = column_done_q | (4'(head_batch_end) << head_dest_q);
  assign batch_complete = head_admit && head_batch_end && (done_after | ~enabled) == 4'b1111;
  assign slice_complete = head_admit && head_last_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      batch_open_q <= 1'b0;
      column_done_q <= '0;
    end else begin
      batch_open_q <= batch_open_next;
      if (batch_complete) begin
        column_done_q <= '0;
      end else if (head_admit) begin
        column_done_q <= done_after;
      end
    end
  end

  assign batch_open_next = batch_complete ? 1'b0 : (batch_open_q || head_admit);

  // batches admitted and not yet out of the gather
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding_q <= '0;
    end else if (batch_complete && !batch_done) begin
      outstanding_q <= outstanding_q + 1'b1;
    end else if (batch_done && !batch_complete) begin
      outstanding_q <= outstanding_q - 1'b1;
    end
  end

  // lead check, slices completed by one column against another
  always_comb begin
    head_lead = 1'b0;
    for (int p = 0; p < PAIRS; p++) begin
      if (head_dest_q == PAIR_FIRST[p] && enabled[PAIR_SECOND[p]] && !column_done_q[PAIR_SECOND[p]] && lead_difference_q[p] >= 4'sd2) begin
        head_lead = 1'b1;
      end
      if (head_dest_q == PAIR_SECOND[p] && enabled[PAIR_FIRST[p]] && !column_done_q[PAIR_FIRST[p]] && lead_difference_q[p] <= -4'sd2) begin
        head_lead = 1'b1;
      end
    end
  end

  // the differences saturate, since a lead past seven is flagged long before
  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (!reset_n || batch_complete) begin
        lead_difference_q[p] <= '0;
      end else if (slice_complete && head_dest_q == PAIR_FIRST[p] && lead_difference_q[p] != 4'sd7) begin
        lead_difference_q[p] <= lead_difference_q[p] + 4'sd1;
      end else if (slice_complete && head_dest_q == PAIR_SECOND[p] && lead_difference_q[p] != -4'sd7) begin
        lead_difference_q[p] <= lead_difference_q[p] - 4'sd1;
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
  assign apply = commit_state_q == COMMIT_IDLE && commit_pending && !batch_open_q && !head_admit && outstanding_q == '0;

  always_comb begin
    commit_state_next = commit_state_q;
    if (apply) begin
      commit_state_next = COMMIT_LAYOUT;
    end else if (commit_state_q == COMMIT_LAYOUT && layout_ready) begin
      commit_state_next = COMMIT_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_state_q <= COMMIT_IDLE;
      active_q <= '0;
    end else begin
      commit_state_q <= commit_state_next;
      if (apply) begin
        active_q <= pending_config;
      end
    end
  end

  assign commit_done = apply;
  assign active_config = active_q;

  // admission for the next cycle
  assign halted_next = halted_q || halted || head_drop;
  assign commit_hold_next = !batch_open_next && ((commit_pending && !apply) || commit_state_next != COMMIT_IDLE);
  assign outstanding_open = batch_open_next || outstanding_q < OUTSTANDING_BITS'(OUTSTANDING_LIMIT);
  assign admit_enable_next = !halted_next && !commit_hold_next && staging_room && offsets_room && outstanding_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      halted_q <= 1'b0;
      admit_enable_q <= 1'b0;
    end else begin
      halted_q <= halted_next;
      admit_enable_q <= admit_enable_next;
    end
  end

  // in_tready: the input register is empty next cycle or its beat surely leaves
  assign head_valid_next = take || (head_valid_q && !head_leave);
  assign head_dest_next = take ? in_tdest : head_dest_q;

  for (genvar c = 0; c < 4; c++) begin : g_slot_next
    assign slot_empty_next[c] = slot_accept[c] && !slot_load[c];
  end

  assign ready_next = !halted_next && (!head_valid_next || (admit_enable_next && (!enabled[head_dest_next] || slot_empty_next[head_dest_next])));

  // the early reset drops in_tready in the cycle before the top reset starts
  always_ff @(posedge clk) begin
    if (!reset_early_n || !reset_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= ready_next;
    end
  end

  assign in_tready = in_ready_q;

endmodule
