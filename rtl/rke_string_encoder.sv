// The string encoder turns a slice's offsets into 16-bit string lengths, four to a word, in the offset
// staging, and keeps the slice's row count and batch end in a descriptor. Each slice starts on a new
// word, and at most two slices are staged, so the next slice's offsets load while this one's bytes are
// encoded. The row stage then takes one row and up to LANES string bytes a cycle, and the escape stage
// lays out marker, bytes with their escape slots and terminator for the compactor, cutting the segment
// at 4,096 bytes and sending each row's segment length to the length FIFO. Rows that need no bytes
// (null or empty) at the front of a slice start as soon as their lengths are in, before the slice
// closes on its first bytes chunk, because the interleave rule counts them as delivered by their
// offsets alone and the other columns' segment buffers may be waiting on them.
module rke_string_encoder
  import rke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic nullable,
  input  logic descending,
  input  logic nulls_last,
  input  logic enable,
  input  logic halted,
  input  logic advance,

  // queue head
  input  logic chunk_valid0,
  input  logic [CHUNK_BYTES*8-1:0] chunk_data0,
  input  logic [$clog2(2*CHUNK_BYTES+1)-1:0] chunk_length0,
  input  logic [CHUNK_BYTES-1:0] chunk_zeros0,
  input  logic [1:0] chunk_kind0,
  input  logic chunk_slice_end0,
  input  logic chunk_batch_end0,
  input  logic chunk_valid1,
  input  logic [LANES*8-1:0] chunk_head1,
  input  logic [$clog2(2*CHUNK_BYTES+1)-1:0] chunk_length1,
  input  logic [LANES-1:0] chunk_zeros_head1,
  input  logic [1:0] chunk_kind1,
  input  logic chunk_batch_end1,
  output logic [1:0] chunk_consume,

  input  logic [SLICE_ROWS-1:0] pending_validity,
  input  logic pending_full,
  output logic pending_take,

  // slots to the compactor
  output logic slot_valid,
  output logic [(2*LANES+3)*8-1:0] slot_data,
  output logic [2*LANES+2:0] slot_mask,
  output logic slot_last,
  output logic slot_flag,

  output logic length_valid,
  output logic [SEGMENT_LENGTH_BITS-1:0] length_bytes,

  output logic fault_kind,
  output logic fault_offsets,
  output logic fault_long_string
);

  localparam int LENGTH_BITS = $clog2(2 * CHUNK_BYTES + 1);
  localparam int OFFSETS_PER_CHUNK = CHUNK_BYTES / 4;
  localparam int HALVES = OFFSETS_PER_CHUNK / 4;
  localparam int HALF_BITS = HALVES > 1 ? $clog2(HALVES) : 1;
  localparam int ROW_BITS = $clog2(SLICE_ROWS + 1);
  localparam int POINTER_BITS = $clog2(CHUNK_BYTES);
  localparam int SLOTS = 2 * LANES + 3;
  localparam int WINDOW_BITS = LANES * 8;
  localparam int ROOM_BITS = 12;
  localparam logic [ROOM_BITS-1:0] ROW_ROOM = ROOM_BITS'(MAX_SEGMENT_BYTES - 3);

  // The string pipeline's clock runs only in a string column, and in reset. The staging SRAM keeps
  // the free-running clock.
  logic pipeline_clk;

  rke_clock_gate u_pipeline_gate (
    .clk(clk),
    .enable(enable || !rst_n),
    .scan_en(scan_en),
    .gated_clk(pipeline_clk)
  );

  logic offsets_head;
  logic bytes_head;
  logic lengths_valid;
  logic [63:0] lengths_word;
  logic lengths_empty;
  logic lengths_pop;

  assign offsets_head = enable && chunk_valid0 && chunk_kind0 == KIND_OFFSETS;
  assign bytes_head = enable && chunk_valid0 && chunk_kind0 == KIND_BYTES;

  // descriptors
  logic [1:0] descriptor_count;
  logic [ROW_BITS-1:0] descriptor_rows [2];
  logic [1:0] descriptor_batch_end;
  logic [1:0] descriptor_no_bytes;
  logic descriptor_push;
  logic descriptor_pop;
  logic [ROW_BITS-1:0] slice_rows;
  logic slice_batch_end;

  // offset intake
  logic [HALF_BITS-1:0] half;
  logic [3:0] half_base;
  logic slice_open;
  logic close_pending;
  logic close_batch_end;
  logic have_previous;
  logic [31:0] previous_offset;
  logic [ROW_BITS-1:0] intake_rows;
  logic [15:0] pack [4];
  logic [2:0] pack_count;

  logic [3:0] chunk_offsets;
  logic [2:0] half_offsets;
  logic [31:0] offset [4];
  logic [32:0] difference [4];
  logic [3:0] length_present;
  logic [15:0] new_length [4];
  logic [2:0] new_count;
  logic [3:0] pack_total;
  logic word_complete;
  logic intake_step;
  logic close_step;
  logic staging_push;
  logic [63:0] staging_word;
  logic staging_ready;
  logic intake_pop;
  logic last_half;

  assign chunk_offsets = 4'(chunk_length0 >> 2);
  assign half_base = 4'({half, 2'b00});
  assign half_offsets = chunk_offsets - half_base >= 4'd4 ? 3'd4 : 3'(chunk_offsets - half_base);
  assign last_half = chunk_offsets <= half_base + 4'd4;

  // Differences are worked out for the whole chunk from its register and then picked by half.
  logic [32:0] inner_difference [1:OFFSETS_PER_CHUNK-1];
  logic [32:0] lead_difference [2**HALF_BITS];

  always_comb begin
    for (int j = 1; j < OFFSETS_PER_CHUNK; j++) begin
      inner_difference[j] = {1'b0, chunk_data0[j*32 +: 32]} - {1'b0, chunk_data0[(j-1)*32 +: 32]};
    end
    for (int h = 0; h < 2 ** HALF_BITS; h++) begin
      lead_difference[h] = {1'b0, chunk_data0[(h%HALVES)*128 +: 32]} - {1'b0, previous_offset};
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      offset[i] = chunk_data0[(int'(half_base)+i)*32 +: 32];
    end
    difference[0] = lead_difference[half];
    for (int i = 1; i < 4; i++) begin
      difference[i] = inner_difference[int'(half_base)+i];
    end
    for (int i = 0; i < 4; i++) begin
      length_present[i] = 3'(i) < half_offsets && (i != 0 || have_previous);
    end
  end

  // the slice's first offset gives no length
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      new_length[i] = have_previous ? difference[i][15:0] : (i < 3 ? difference[i+1][15:0] : 16'd0);
    end
    new_count = 3'(length_present[0]) + 3'(length_present[1]) + 3'(length_present[2]) + 3'(length_present[3]);
  end

  // lengths of one half chunk, registered ahead of packing
  logic lengths_ready;
  logic [15:0] ready_length [4];
  logic [2:0] ready_count;
  logic ready_close;
  logic ready_batch_end;
  logic pack_step;

  assign pack_total = 4'(pack_count) + 4'(ready_count);
  assign word_complete = pack_total >= 4'd4;

  // new lengths placed after the packed ones, spilling into a second word
  logic [127:0] placed;
  logic [63:0] pack_kept;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pack_kept[lane*16 +: 16] = 3'(lane) < pack_count ? pack[lane] : 16'd0;
    end
  end

  assign placed = {64'd0, pack_kept} | ({64'd0, ready_length[3], ready_length[2], ready_length[1], ready_length[0]} << {pack_count, 4'b0000});

  // An intake step takes one half chunk of offsets, and a pack step adds its lengths to the word.
  // A slice closes with its last word, partial or not, and its descriptor.
  assign pack_step = lengths_ready && !close_pending && (!word_complete || staging_ready);
  assign close_step = enable && (close_pending || (bytes_head && slice_open && !lengths_ready)) && descriptor_count != 2'd2 && (pack_count == '0 || staging_ready);
  assign intake_step = offsets_head && !close_pending && !(lengths_ready && ready_close) && (!lengths_ready || pack_step) && (slice_open || descriptor_count != 2'd2);
  assign intake_pop = intake_step && last_half;

  always_comb begin
    staging_push = 1'b0;
    staging_word = {pack[3], pack[2], pack[1], pack[0]};
    if (close_step) begin
      staging_push = pack_count != '0;
    end else if (pack_step && word_complete) begin
      staging_push = 1'b1;
      staging_word = placed[63:0];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      half <= '0;
      slice_open <= 1'b0;
      have_previous <= 1'b0;
      intake_rows <= '0;
      lengths_ready <= 1'b0;
    end else begin
      if (close_step) begin
        slice_open <= 1'b0;
        have_previous <= 1'b0;
        intake_rows <= '0;
      end else if (intake_step) begin
        half <= last_half ? '0 : half + 1'b1;
        slice_open <= 1'b1;
        have_previous <= have_previous || half_offsets != '0;
        intake_rows <= intake_rows + ROW_BITS'(new_count);
      end
      if (intake_step) begin
        lengths_ready <= 1'b1;
      end else if (pack_step) begin
        lengths_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (intake_step) begin
      if (half_offsets != '0) begin
        previous_offset <= offset[2'(half_offsets - 3'd1)];
      end
      ready_length <= new_length;
      ready_count <= new_count;
      ready_close <= last_half && chunk_slice_end0;
      ready_batch_end <= chunk_batch_end0;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
      close_batch_end <= 1'b0;
      pack_count <= '0;
    end else if (close_step) begin
      close_pending <= 1'b0;
      close_batch_end <= 1'b0;
      pack_count <= '0;
    end else if (pack_step) begin
      close_pending <= ready_close;
      close_batch_end <= ready_batch_end;
      pack_count <= word_complete ? 3'(pack_total - 4'd4) : 3'(pack_total);
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (pack_step) begin
      for (int lane = 0; lane < 4; lane++) begin
        pack[lane] <= word_complete ? placed[64+lane*16 +: 16] : placed[lane*16 +: 16];
      end
    end
  end

  assign descriptor_push = close_step;
  assign slice_rows = intake_rows;
  assign slice_batch_end = close_pending && close_batch_end;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      fault_offsets <= 1'b0;
      fault_long_string <= 1'b0;
    end else begin
      fault_offsets <= 1'b0;
      fault_long_string <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (intake_step && length_present[i]) begin
          if (difference[i][32]) begin
            fault_offsets <= 1'b1;
          end else if (difference[i][31:16] != '0) begin
            fault_long_string <= 1'b1;
          end
        end
      end
    end
  end

  rke_offset_staging u_staging (
    .clk(pipeline_clk),
    .sram_clk(clk),
    .rst_n(rst_n),
    .push_valid(staging_push),
    .push_ready(staging_ready),
    .push_data(staging_word),
    .head_valid(lengths_valid),
    .head_data(lengths_word),
    .empty(lengths_empty),
    .pop(lengths_pop)
  );

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      descriptor_count <= '0;
    end else begin
      descriptor_count <= descriptor_count + 2'(descriptor_push) - 2'(descriptor_pop);
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (descriptor_pop) begin
      descriptor_rows[0] <= descriptor_rows[1];
      descriptor_batch_end[0] <= descriptor_batch_end[1];
      descriptor_no_bytes[0] <= descriptor_no_bytes[1];
    end
    if (descriptor_push) begin
      if (descriptor_count - 2'(descriptor_pop) == 2'd0) begin
        descriptor_rows[0] <= slice_rows;
        descriptor_batch_end[0] <= slice_batch_end;
        descriptor_no_bytes[0] <= close_pending;
      end else begin
        descriptor_rows[1] <= slice_rows;
        descriptor_batch_end[1] <= slice_batch_end;
        descriptor_no_bytes[1] <= close_pending;
      end
    end
  end

  // row validity
  logic [SLICE_ROWS-1:0] active_validity;
  logic validity_loaded;
  logic validity_shift;
  logic validity_clk;

  assign pending_take = enable && nullable && !validity_loaded && pending_full;

  rke_clock_gate u_validity_gate (
    .clk(clk),
    .enable(pending_take || validity_shift),
    .scan_en(scan_en),
    .gated_clk(validity_clk)
  );

  always_ff @(posedge validity_clk) begin
    if (pending_take) begin
      active_validity <= pending_validity;
    end else begin
      active_validity <= active_validity >> 1;
    end
  end

  // row stage
  logic row_active;
  logic [15:0] row_remaining;
  logic [1:0] lane;
  logic [ROW_BITS-1:0] rows_done;
  logic [POINTER_BITS-1:0] byte_pointer;
  logic batch_end_seen;
  logic slice_ready;
  logic slice_done;
  logic start_row;
  logic in_row;
  logic row_null;
  logic [15:0] current_length;
  logic [LENGTH_BITS-1:0] chunk_rest;
  logic [LENGTH_BITS-1:0] second_room;
  logic [LENGTH_BITS-1:0] second_available;
  logic [SEG_COUNT_BITS-1:0] available;
  logic span;
  logic [LENGTH_BITS-1:0] taken_second;
  logic second_pop;
  logic [SEG_COUNT_BITS-1:0] take;
  logic row_end;
  logic last_row;
  logic batch_token;
  logic bytes_pop;
  logic bytes_ended;
  logic bytes_over;
  logic bytes_missing;
  logic bytes_left;
  logic kind_found;
  logic fault_reported;

  assign slice_ready = enable && descriptor_count != '0 && (validity_loaded || !nullable);
  assign slice_done = slice_ready && !row_active && rows_done == descriptor_rows[0];

  // open slice
  // While the slice still loads its offsets, only rows without bytes start. Their lengths come from
  // the staging, or from the packing word once the staging has run dry. After a fatal error the open
  // slice starts no more rows, so the outputs go idle.
  logic open_ready;
  logic head_in_pack;
  logic [15:0] head_length;
  logic open_start;

  assign open_ready = enable && !halted && descriptor_count == '0 && slice_open && (validity_loaded || !nullable);
  assign head_in_pack = open_ready && lengths_empty && 3'(lane) < pack_count;
  assign head_length = head_in_pack ? pack[lane] : lengths_word[lane*16 +: 16];
  assign open_start = open_ready && (lengths_valid || head_in_pack) && head_length == '0;

  assign start_row = !row_active && ((slice_ready && rows_done != descriptor_rows[0] && lengths_valid) || open_start);
  assign in_row = row_active || start_row;
  assign row_null = nullable && !active_validity[0];
  assign current_length = row_active ? row_remaining : head_length;
  assign chunk_rest = chunk_length0 - LENGTH_BITS'(byte_pointer);
  // A window runs on into the second chunk when that holds more bytes of the slice.
  assign span = bytes_head && chunk_rest < LENGTH_BITS'(LANES) && chunk_valid1 && chunk_kind1 == KIND_BYTES;
  assign second_room = LENGTH_BITS'(LANES) - chunk_rest;
  assign second_available = !span ? '0 : chunk_length1 < second_room ? chunk_length1 : second_room;
  assign available = !bytes_head ? '0 : chunk_rest >= LENGTH_BITS'(LANES) ? SEG_COUNT_BITS'(LANES) : SEG_COUNT_BITS'(chunk_rest + second_available);
  assign take = !in_row ? '0 : current_length < 16'(available) ? SEG_COUNT_BITS'(current_length) : available;
  assign row_end = in_row && current_length == 16'(take);
  assign last_row = descriptor_count != '0 && rows_done + 1'b1 == descriptor_rows[0];
  assign batch_token = slice_done && (descriptor_batch_end[0] || batch_end_seen);
  assign bytes_pop = advance && bytes_head && take != '0 && LENGTH_BITS'(take) >= chunk_rest;
  assign taken_second = LENGTH_BITS'(take) - chunk_rest;
  assign second_pop = bytes_pop && span && taken_second == chunk_length1;

  // A slice's bytes are over once its last bytes chunk has been taken, and from the start for a slice
  // that ends on its offsets. A window takes a chunk of the second entry whole only when it holds
  // fewer than LANES bytes, so that chunk is always the slice's last.
  assign bytes_over = bytes_ended || descriptor_no_bytes[0];
  assign bytes_missing = in_row && current_length != '0 && (bytes_over || (chunk_valid0 && chunk_kind0 != KIND_BYTES));
  assign bytes_left = slice_done && !bytes_over;
  assign kind_found = advance && (bytes_missing || bytes_left);

  assign chunk_consume = {second_pop, intake_pop || bytes_pop};
  assign lengths_pop = advance && row_end && (lane == 2'd3 || last_row);
  assign descriptor_pop = advance && slice_done;
  assign validity_shift = advance && row_end && nullable;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      validity_loaded <= 1'b0;
      row_active <= 1'b0;
      row_remaining <= '0;
      lane <= '0;
      rows_done <= '0;
      byte_pointer <= '0;
      batch_end_seen <= 1'b0;
      bytes_ended <= 1'b0;
      fault_reported <= 1'b0;
      fault_kind <= 1'b0;
    end else begin
      // A row that lacks bytes stays stuck, so the row stage reports it once. It reports nothing after
      // a fault of the offsets, whose lengths no longer match the bytes.
      fault_kind <= kind_found && !fault_reported;
      fault_reported <= fault_reported || kind_found || fault_offsets || fault_long_string;
      if (pending_take) begin
        validity_loaded <= 1'b1;
      end else if (descriptor_pop) begin
        validity_loaded <= 1'b0;
      end
      if (advance) begin
        if (slice_done) begin
          rows_done <= '0;
          lane <= '0;
          batch_end_seen <= 1'b0;
        end else if ((bytes_pop && chunk_batch_end0) || (second_pop && chunk_batch_end1)) begin
          batch_end_seen <= 1'b1;
        end
        if (slice_done) begin
          bytes_ended <= 1'b0;
        end else if ((bytes_pop && chunk_slice_end0) || second_pop) begin
          bytes_ended <= 1'b1;
        end
        if (in_row) begin
          row_active <= !row_end;
          row_remaining <= current_length - 16'(take);
        end
        if (row_end) begin
          rows_done <= rows_done + 1'b1;
          lane <= lane + 1'b1;
        end
        if (second_pop) begin
          byte_pointer <= '0;
        end else if (bytes_pop) begin
          byte_pointer <= POINTER_BITS'(taken_second);
        end else begin
          byte_pointer <= byte_pointer + POINTER_BITS'(take);
        end
      end
    end
  end

  // window register
  logic [LANES*8-1:0] window_shifted;
  logic [LANES-1:0] zeros_shifted;
  logic window_valid;
  logic [LANES*8-1:0] window_data;
  logic [LANES-1:0] window_zeros;
  logic [SEG_COUNT_BITS-1:0] window_take;
  logic window_start;
  logic window_end;
  logic window_null;
  logic window_last;

  logic [LANES*8-1:0] window_second;
  logic [LANES-1:0] zeros_second;
  logic [LANES*8-1:0] window_first;
  logic [LANES-1:0] zeros_first;

  assign window_first = WINDOW_BITS'(chunk_data0 >> {byte_pointer, 3'b000});
  assign zeros_first = LANES'(chunk_zeros0 >> byte_pointer);
  assign window_second = chunk_head1 << {chunk_rest[$clog2(LANES)-1:0], 3'b000};
  assign zeros_second = chunk_zeros_head1 << chunk_rest[$clog2(LANES)-1:0];

  always_comb begin
    for (int position = 0; position < LANES; position++) begin
      if (LENGTH_BITS'(position) < chunk_rest) begin
        window_shifted[position*8 +: 8] = window_first[position*8 +: 8];
        zeros_shifted[position] = zeros_first[position];
      end else begin
        window_shifted[position*8 +: 8] = window_second[position*8 +: 8];
        zeros_shifted[position] = zeros_second[position];
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (advance) begin
      window_valid <= start_row || take != '0 || row_end || batch_token;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      window_data <= window_shifted;
      window_zeros <= zeros_shifted;
      window_take <= take;
      window_start <= start_row;
      window_end <= row_end;
      window_null <= row_null;
      window_last <= batch_token;
    end
  end

  // tally stage
  // Bytes of the window up to each lane, escapes counted twice, are counted in a stage of their own,
  // so that the escape stage's room loop starts from registers.
  logic [5:0] prefix [5][LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      prefix[0][i] = 6'd1 + 6'(window_zeros[i]);
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < LANES; i++) begin
        if (i >= (1 << level)) begin
          prefix[level+1][i] = prefix[level][i] + prefix[level][i-(1<<level)];
        end else begin
          prefix[level+1][i] = prefix[level][i];
        end
      end
    end
  end

  logic tally_valid;
  logic [LANES*8-1:0] tally_data;
  logic [LANES-1:0] tally_zeros;
  logic [SEG_COUNT_BITS-1:0] tally_take;
  logic [5:0] tally_counts [LANES];
  logic tally_start;
  logic tally_end;
  logic tally_null;
  logic tally_last;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      tally_valid <= 1'b0;
    end else if (advance) begin
      tally_valid <= window_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      tally_data <= window_data;
      tally_zeros <= window_zeros;
      tally_take <= window_take;
      tally_counts <= prefix[4];
      tally_start <= window_start;
      tally_end <= window_end;
      tally_null <= window_null;
      tally_last <= window_last;
    end
  end

  // escape stage
  logic [ROOM_BITS-1:0] room;
  logic [ROOM_BITS-1:0] row_room;
  logic [ROOM_BITS-1:0] room_next;
  logic [LANES-1:0] taken;
  logic [LANES-1:0] accepted;
  logic [5:0] expanded_count;
  logic truncated;
  logic batch_truncated;
  logic row_open;
  logic row_cut;
  logic [7:0] invert;
  logic [7:0] marker;

  assign row_room = tally_start ? ROW_ROOM : room;
  assign row_open = tally_start || !row_cut;
  assign invert = {8{descending}};

  always_comb begin
    marker = nulls_last ? 8'hFE : 8'h01;
    if (tally_null) begin
      marker = nulls_last ? 8'hFF : 8'h00;
    end
  end

  // An escape pair is kept whole or dropped whole at the cut, and once a byte is dropped the rest of
  // the string is dropped too. Kept bytes are a prefix of the window, so the expanded count is the
  // running count at the last kept byte, or the whole window's while the row has room to spare.
  logic room_to_spare;
  logic [5:0] cut_count;
  logic [5:0] window_total;

  assign room_to_spare = row_room[ROOM_BITS-1:6] != '0;

  always_comb begin
    window_total = '0;
    for (int i = 0; i < LANES; i++) begin
      if (SEG_COUNT_BITS'(i + 1) == tally_take) begin
        window_total = tally_counts[i];
      end
    end
    cut_count = '0;
    for (int i = 0; i < LANES; i++) begin
      taken[i] = SEG_COUNT_BITS'(i) < tally_take && !tally_null;
      accepted[i] = taken[i] && row_open && (room_to_spare || tally_counts[i] <= row_room[5:0]);
    end
    for (int i = 0; i < LANES; i++) begin
      if (accepted[i] && (i == LANES - 1 || !accepted[(i+1)%LANES])) begin
        cut_count = cut_count | tally_counts[i];
      end
    end
    if (tally_null || !row_open) begin
      expanded_count = '0;
    end else if (room_to_spare) begin
      expanded_count = window_total;
    end else begin
      expanded_count = cut_count;
    end
  end

  assign truncated = |(taken & ~accepted);

  assign room_next = row_room - ROOM_BITS'(expanded_count);

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      room <= ROW_ROOM;
      row_cut <= 1'b0;
      batch_truncated <= 1'b0;
    end else if (advance && tally_valid) begin
      room <= room_next;
      row_cut <= !row_open || truncated;
      batch_truncated <= !tally_last && (batch_truncated || truncated);
    end
  end

  // The length leaves a cycle after its row's last slots, still well ahead of the segment's last
  // byte, worked out from the room that the row left.
  logic length_null;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      length_valid <= 1'b0;
    end else begin
      length_valid <= advance && tally_valid && tally_end;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (advance && tally_valid && tally_end) begin
      length_null <= tally_null;
    end
  end

  assign length_bytes = length_null ? SEGMENT_LENGTH_BITS'(1) : SEGMENT_LENGTH_BITS'(MAX_SEGMENT_BYTES) - SEGMENT_LENGTH_BITS'(room);

  // slot layout
  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (advance) begin
      slot_valid <= tally_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      slot_data[7:0] <= marker;
      slot_mask[0] <= tally_start;
      for (int i = 0; i < LANES; i++) begin
        slot_data[(1+2*i)*8 +: 8] <= tally_data[i*8 +: 8] ^ invert;
        slot_data[(2+2*i)*8 +: 8] <= ~invert;
        slot_mask[1+2*i] <= accepted[i];
        slot_mask[2+2*i] <= accepted[i] && tally_zeros[i];
      end
      slot_data[(SLOTS-2)*8 +: 8] <= invert;
      slot_data[(SLOTS-1)*8 +: 8] <= invert;
      slot_mask[SLOTS-2] <= tally_end && !tally_null;
      slot_mask[SLOTS-1] <= tally_end && !tally_null;
      slot_last <= tally_last;
      slot_flag <= batch_truncated || truncated;
    end
  end

endmodule
