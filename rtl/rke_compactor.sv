// The compactor packs the escape stage's slots (marker, each data byte with its escape slot, the
// terminator) into a contiguous byte run. The first two stages count the empty slots below each slot
// (within groups of eight, then across groups), the next two move every byte down by that count, one
// power of two at a time, and the last appends the run at the fill pointer and sends LANES-byte words. Only the fill pointer is a one-cycle loop; the
// shift amount of the append is that pointer less the word that leaves.
module rke_compactor
  import rke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic advance,
  output logic accept_ok,

  input  logic in_valid,
  input  logic [(2*LANES+3)*8-1:0] in_slots,
  input  logic [2*LANES+2:0] in_mask,
  input  logic in_last,
  input  logic in_flag,

  output logic word_valid,
  output logic [LANES*8-1:0] word_data,
  output logic [SEG_COUNT_BITS-1:0] word_bytes,
  output logic word_last,
  output logic word_flag,
  input  logic word_ready,
  input  logic word_partial_ok
);

  localparam int SLOTS = 2 * LANES + 3;
  localparam int SLOT_BITS = $clog2(SLOTS + 1);
  localparam int LEVELS = $clog2(SLOTS);
  localparam int ACC_BYTES = LANES + SLOTS;
  localparam int FILL_BITS = $clog2(ACC_BYTES + 1);
  localparam int GROUPS = (SLOTS + 7) / 8;
  localparam int SPLIT = LEVELS / 2;

  // clock only in a string column, and in reset
  logic pipeline_clk;

  rke_clock_gate u_pipeline_gate (
    .clk(clk),
    .enable(enable || !rst_n),
    .scan_en(scan_en),
    .gated_clk(pipeline_clk)
  );

  // empty slots below each slot within its group of eight, and each group's empty slots
  logic [3:0] group_below [SLOTS];
  logic [3:0] group_total [GROUPS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_total[group] = '0;
      for (int place = 0; place < 8; place++) begin
        if (group * 8 + place < SLOTS) begin
          group_below[group*8+place] = group_total[group];
          group_total[group] = group_total[group] + 4'(!in_mask[group*8+place]);
        end
      end
    end
  end

  // group stage
  logic group_valid;
  logic [SLOTS*8-1:0] group_slots;
  logic [SLOTS-1:0] group_mask;
  logic [3:0] group_below_q [SLOTS];
  logic [3:0] group_total_q [GROUPS];
  logic group_last;
  logic group_flag;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (advance) begin
      group_valid <= in_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (advance && in_valid) begin
      group_slots <= in_slots;
      group_mask <= in_mask;
      group_below_q <= group_below;
      group_total_q <= group_total;
      group_last <= in_last;
      group_flag <= in_flag;
    end
  end

  // each group's base, added to the count within the group
  logic [SLOT_BITS-1:0] group_base [GROUPS+1];
  logic [SLOT_BITS-1:0] displacement [SLOTS];

  always_comb begin
    group_base[0] = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_base[group+1] = group_base[group] + SLOT_BITS'(group_total_q[group]);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      displacement[slot] = group_base[slot/8] + SLOT_BITS'(group_below_q[slot]);
    end
  end

  // count stage
  logic count_valid;
  logic [SLOTS*8-1:0] count_slots;
  logic [SLOTS-1:0] count_mask;
  logic [SLOT_BITS-1:0] count_shift [SLOTS];
  logic [SLOT_BITS-1:0] count_bytes;
  logic count_last;
  logic count_flag;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else if (advance) begin
      count_valid <= group_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (advance && group_valid) begin
      count_slots <= group_slots;
      count_mask <= group_mask;
      count_shift <= displacement;
      count_bytes <= SLOT_BITS'(SLOTS) - group_base[GROUPS];
      count_last <= group_last;
      count_flag <= group_flag;
    end
  end

  // Bytes move down by their displacement, low bit first, the low levels in one stage and the high
  // ones in the next. Displacements never fall along the run, so two bytes never meet in one slot.
  logic [7:0] low_data [SPLIT+1][SLOTS];
  logic low_valid [SPLIT+1][SLOTS];
  logic [SLOT_BITS-1:0] low_shift [SPLIT+1][SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      low_data[0][slot] = count_slots[slot*8 +: 8];
      low_valid[0][slot] = count_mask[slot];
      low_shift[0][slot] = count_shift[slot];
    end
    for (int level = 0; level < SPLIT; level++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        low_data[level+1][slot] = low_data[level][slot];
        low_valid[level+1][slot] = low_valid[level][slot] && !low_shift[level][slot][level];
        low_shift[level+1][slot] = low_shift[level][slot];
        if (slot + (1 << level) < SLOTS) begin
          if (low_valid[level][slot+(1<<level)] && low_shift[level][slot+(1<<level)][level]) begin
            low_data[level+1][slot] = low_data[level][slot+(1<<level)];
            low_valid[level+1][slot] = 1'b1;
            low_shift[level+1][slot] = low_shift[level][slot+(1<<level)];
          end
        end
      end
    end
  end

  // half-shifted stage
  logic moved_valid;
  logic [7:0] moved_data [SLOTS];
  logic [SLOTS-1:0] moved_mask;
  logic [SLOT_BITS-1:0] moved_shift [SLOTS];
  logic [SLOT_BITS-1:0] moved_bytes;
  logic moved_last;
  logic moved_flag;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      moved_valid <= 1'b0;
    end else if (advance) begin
      moved_valid <= count_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (advance && count_valid) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        moved_data[slot] <= low_data[SPLIT][slot];
        moved_mask[slot] <= low_valid[SPLIT][slot];
        moved_shift[slot] <= low_shift[SPLIT][slot];
      end
      moved_bytes <= count_bytes;
      moved_last <= count_last;
      moved_flag <= count_flag;
    end
  end

  logic [7:0] network_data [SPLIT:LEVELS][SLOTS];
  logic network_valid [SPLIT:LEVELS][SLOTS];
  logic [SLOT_BITS-1:0] network_shift [SPLIT:LEVELS][SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      network_data[SPLIT][slot] = moved_data[slot];
      network_valid[SPLIT][slot] = moved_mask[slot];
      network_shift[SPLIT][slot] = moved_shift[slot];
    end
    for (int level = SPLIT; level < LEVELS; level++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        network_data[level+1][slot] = network_data[level][slot];
        network_valid[level+1][slot] = network_valid[level][slot] && !network_shift[level][slot][level];
        network_shift[level+1][slot] = network_shift[level][slot];
        if (slot + (1 << level) < SLOTS) begin
          if (network_valid[level][slot+(1<<level)] && network_shift[level][slot+(1<<level)][level]) begin
            network_data[level+1][slot] = network_data[level][slot+(1<<level)];
            network_valid[level+1][slot] = 1'b1;
            network_shift[level+1][slot] = network_shift[level][slot+(1<<level)];
          end
        end
      end
    end
  end

  // shift stage
  logic run_valid;
  logic [SLOTS*8-1:0] run_data;
  logic [SLOT_BITS-1:0] run_bytes;
  logic run_last;
  logic run_flag;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end else if (advance) begin
      run_valid <= moved_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (advance && moved_valid) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        run_data[slot*8 +: 8] <= network_data[LEVELS][slot];
      end
      run_bytes <= moved_bytes;
      run_last <= moved_last;
      run_flag <= moved_flag;
    end
  end

  // append at the fill pointer
  logic [ACC_BYTES*8-1:0] acc_data;
  logic [FILL_BITS-1:0] fill;
  logic last_pending;
  logic flag_pending;
  logic full_word;
  logic last_word;
  logic partial_word;
  logic emit;
  logic emit_full;
  logic emit_last;
  logic [FILL_BITS-1:0] fill_rest;
  logic append;
  logic fits_kept;
  logic fits_after_word;
  logic fits;

  assign full_word = fill > FILL_BITS'(LANES) || (fill == FILL_BITS'(LANES) && !last_pending);
  assign last_word = last_pending && fill <= FILL_BITS'(LANES);
  assign partial_word = !last_pending && fill != '0 && fill < FILL_BITS'(LANES);
  assign word_valid = full_word || ((last_word || partial_word) && word_partial_ok);
  assign emit = word_valid && word_ready;
  assign emit_full = emit && full_word;
  assign emit_last = emit && last_word;

  always_comb begin
    if (emit_full) begin
      fill_rest = fill - FILL_BITS'(LANES);
    end else if (emit) begin
      fill_rest = '0;
    end else begin
      fill_rest = fill;
    end
  end

  // The room checks for each emit case run beside the emit decision.
  assign fits_kept = (FILL_BITS+1)'(fill) + (FILL_BITS+1)'(run_bytes) <= (FILL_BITS+1)'(ACC_BYTES);
  assign fits_after_word = (FILL_BITS+1)'(fill) + (FILL_BITS+1)'(run_bytes) <= (FILL_BITS+1)'(ACC_BYTES + LANES);
  assign fits = emit_full ? fits_after_word : emit || fits_kept;
  assign accept_ok = !run_valid || ((!last_pending || emit_last) && fits);
  assign append = advance && run_valid;

  // The run is placed at the fill pointer and at the pointer less a word, both from registers, and
  // the word that leaves only picks between them.
  logic [ACC_BYTES-1:0] below_fill;
  logic [(ACC_BYTES+LANES)*8-1:0] at_fill;
  logic [ACC_BYTES*8-1:0] at_fill_less_word;
  logic [ACC_BYTES*8-1:0] run_padded;

  // the run may pass the end of the buffer by up to a word when a word leaves
  assign run_padded = {{LANES*8{1'b0}}, run_data};
  assign at_fill = {{LANES*8{1'b0}}, run_padded} << {fill, 3'b000};
  assign at_fill_less_word = at_fill[(ACC_BYTES+LANES)*8-1:LANES*8];

  always_ff @(posedge pipeline_clk) begin
    for (int position = 0; position < ACC_BYTES; position++) begin
      if (emit_full) begin
        if (position + LANES < ACC_BYTES && below_fill[(position+LANES)%ACC_BYTES]) begin
          acc_data[position*8 +: 8] <= acc_data[(position+LANES)*8 % (ACC_BYTES*8) +: 8];
        end else if (append) begin
          acc_data[position*8 +: 8] <= at_fill_less_word[position*8 +: 8];
        end
      end else if (emit) begin
        if (append) begin
          acc_data[position*8 +: 8] <= run_padded[position*8 +: 8];
        end
      end else if (!below_fill[position] && append) begin
        acc_data[position*8 +: 8] <= at_fill[position*8 +: 8];
      end
    end
  end

  logic [FILL_BITS-1:0] fill_next;

  assign fill_next = fill_rest + (append ? FILL_BITS'(run_bytes) : '0);

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      below_fill <= '0;
    end else begin
      for (int position = 0; position < ACC_BYTES; position++) begin
        below_fill[position] <= FILL_BITS'(position) < fill_next;
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      fill <= '0;
      last_pending <= 1'b0;
      flag_pending <= 1'b0;
    end else begin
      fill <= fill_next;
      if (append && run_last) begin
        last_pending <= 1'b1;
        flag_pending <= run_flag;
      end else if (emit_last) begin
        last_pending <= 1'b0;
        flag_pending <= 1'b0;
      end
    end
  end

  assign word_data = acc_data[LANES*8-1:0];
  assign word_bytes = full_word ? SEG_COUNT_BITS'(LANES) : SEG_COUNT_BITS'(fill);
  assign word_last = last_word;
  assign word_flag = flag_pending && last_word;

endmodule
