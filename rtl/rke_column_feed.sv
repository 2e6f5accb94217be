// The feed takes the ingress chunks and checks each against its place in the slice. A fixed-width
// chunk arrives with the validity bits of its rows beside it, since the ingress keeps a fixed-width
// column's validity bitmap, so a validity beat never takes a feed cycle. A string column's bitmap
// arrives as two validity chunks and is kept here for the string encoder. The queue holds one beat,
// two chunks, entry 0 first: fixed-width chunks as the whole segments that the fixed encoder expands
// them into on the way in, string chunks raw with a zero flag per byte.
module rke_column_feed
  import rke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic column_enable,
  input  logic nullable,
  input  logic is_string,
  input  logic [1:0] width_log2,
  input  logic halted_next,
  input  logic nullable_next,
  input  logic string_next,

  // fixed-width segments of the arriving chunk
  output logic [CHUNK_BYTES-1:0] row_valid,
  input  logic [2*CHUNK_BYTES*8-1:0] segment_data,
  input  logic [$clog2(2*CHUNK_BYTES+1)-1:0] segment_length,

  input  logic feed_valid,
  output logic feed_ready,
  input  logic [CHUNK_BYTES*8-1:0] feed_data,
  input  logic [CHUNK_BYTES-1:0] feed_validity,
  input  logic [CHUNK_COUNT_BITS-1:0] feed_bytes,
  input  logic [1:0] feed_kind,
  input  logic feed_beat_end,
  input  logic feed_slice_end,
  input  logic feed_batch_end,
  input  logic feed_ahead,

  // chunk queue
  output logic [1:0] chunk_valid,
  output logic [CHUNK_BYTES*8-1:0] chunk_data0,
  output logic [LANES*8-1:0] chunk_head1,
  output logic [$clog2(2*CHUNK_BYTES+1)-1:0] chunk_length0,
  output logic [$clog2(2*CHUNK_BYTES+1)-1:0] chunk_length1,
  output logic [CHUNK_BYTES-1:0] chunk_zeros0,
  output logic [LANES-1:0] chunk_zeros_head1,
  output logic [1:0] chunk_kind0,
  output logic [1:0] chunk_kind1,
  output logic chunk_slice_end0,
  output logic [1:0] chunk_batch_end,
  input  logic [1:0] chunk_consume,
  input  logic chunk_advance,
  input  logic chunk_draw,
  input  logic chunk_merge,
  input  logic [LANES*8-1:0] chunk_merge_data,
  input  logic [SEG_COUNT_BITS-1:0] chunk_merge_bytes,

  // string validity, handed over whole
  output logic [SLICE_ROWS-1:0] pending_validity,
  output logic pending_full,
  input  logic pending_take,

  output logic fault_kind
);

  localparam int EXPANDED_BYTES = 2 * CHUNK_BYTES;
  localparam int LENGTH_BITS = $clog2(EXPANDED_BYTES + 1);
  localparam int VALIDITY_CHUNKS = BEAT_BYTES / CHUNK_BYTES;
  localparam int VALIDITY_PART_BITS = CHUNK_BYTES * 8;
  localparam int SLICE_COUNT_BITS = $clog2(SLICE_ROWS + 2);

  // slice position
  logic slice_validity_seen;
  logic [$clog2(VALIDITY_CHUNKS+1)-1:0] validity_chunks;
  logic slice_data_seen;
  logic slice_bytes_seen;
  logic [SLICE_COUNT_BITS-1:0] slice_count;
  logic expect_validity;
  logic validity_next;
  logic validity_second;
  logic stopped;

  assign expect_validity = nullable && is_string && !slice_validity_seen;

  // queue state
  logic [1:0] entry_valid;
  logic accept;
  logic chunk_ok;
  logic to_queue;

  // A validity chunk, only ever a string column's, can only come at the slice start or after the
  // first half of the bitmap, so it is taken without a queue entry. It waits for the encoder to take
  // the previous bitmap. Fixed-width chunks are taken only when the encoder will reach them within a cycle, or
  // within three with feed_ahead, so a beat waits in the ingress slot and not behind a full queue,
  // which keeps the latency budget.
  assign validity_next = expect_validity || validity_second;

  assign accept = feed_valid && feed_ready;

  // kind checks

  assign validity_second = validity_chunks != '0;

  // A chunk of the wrong kind for the column or the slice position, or with a byte count that is no
  // multiple of the width, never enters the queue and stops the feed at once, so nothing of it
  // reaches the output. The row limit is checked a cycle later and only raises the fault.
  logic kind_fits;
  logic width_fits;

  always_comb begin
    case (width_log2)
      2'd1: width_fits = !feed_bytes[0];
      2'd2: width_fits = feed_bytes[1:0] == 2'b00;
      2'd3: width_fits = feed_bytes[2:0] == 3'b000;
      default: width_fits = 1'b1;
    endcase
    if (!column_enable || validity_next) begin
      kind_fits = 1'b0;
    end else if (is_string) begin
      kind_fits = feed_kind == KIND_BYTES || (feed_kind == KIND_OFFSETS && !slice_bytes_seen);
    end else begin
      kind_fits = feed_kind == KIND_VALUES && width_fits;
    end
  end

  assign to_queue = accept && kind_fits;

  logic stopped_next;

  always_comb begin
    stopped_next = stopped;
    if (!rst_n) begin
      stopped_next = 1'b0;
    end else if (accept && feed_kind != KIND_VALIDITY && !kind_fits) begin
      stopped_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stopped <= stopped_next;
  end

  // The check of a chunk runs a cycle after it is taken, on a copy of the chunk's fields and of
  // the slice position it met. The slice's row count is kept at the check, a chunk behind.
  logic check_valid;
  logic [1:0] check_kind;
  logic [CHUNK_COUNT_BITS-1:0] check_bytes;
  logic check_beat_end;
  logic check_slice_end;
  logic check_expect_validity;
  logic [$clog2(VALIDITY_CHUNKS+1)-1:0] check_validity_chunks;
  logic check_data_seen;
  logic check_bytes_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      fault_kind <= 1'b0;
    end else begin
      check_valid <= accept;
      fault_kind <= check_valid && !chunk_ok;
    end
  end


  always_ff @(posedge clk) begin
    if (accept) begin
      check_kind <= feed_kind;
      check_bytes <= feed_bytes;
      check_beat_end <= feed_beat_end;
      check_slice_end <= feed_slice_end;
      check_expect_validity <= expect_validity;
      check_validity_chunks <= validity_chunks;
      check_data_seen <= slice_data_seen;
      check_bytes_seen <= slice_bytes_seen;
    end
  end

  logic [SLICE_COUNT_BITS-1:0] check_chunk_count;
  logic check_width_fault;

  always_comb begin
    check_chunk_count = '0;
    check_width_fault = 1'b0;
    if (check_kind == KIND_OFFSETS) begin
      check_chunk_count = SLICE_COUNT_BITS'(check_bytes >> 2);
      check_width_fault = check_bytes[1:0] != 2'b00;
    end else if (check_kind == KIND_VALUES) begin
      check_chunk_count = SLICE_COUNT_BITS'(check_bytes >> width_log2);
      case (width_log2)
        2'd1: check_width_fault = check_bytes[0];
        2'd2: check_width_fault = check_bytes[1:0] != 2'b00;
        2'd3: check_width_fault = check_bytes[2:0] != 3'b000;
        default: check_width_fault = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_count <= '0;
    end else if (check_valid) begin
      slice_count <= check_slice_end ? '0 : slice_count + check_chunk_count;
    end
  end

  always_comb begin
    chunk_ok = 1'b0;
    if (!column_enable) begin
      chunk_ok = 1'b0;
    end else if (check_validity_chunks != '0) begin
      chunk_ok = check_kind == KIND_VALIDITY && !check_slice_end;
      chunk_ok = chunk_ok && check_beat_end == (int'(check_validity_chunks) == VALIDITY_CHUNKS - 1);
    end else begin
      case (check_kind)
        KIND_VALIDITY: chunk_ok = check_expect_validity && !check_data_seen && !check_beat_end && !check_slice_end;
        KIND_VALUES: chunk_ok = !is_string && !check_expect_validity && !check_width_fault && slice_count + check_chunk_count <= SLICE_COUNT_BITS'(SLICE_ROWS);
        KIND_OFFSETS: chunk_ok = is_string && !check_expect_validity && !check_bytes_seen && !check_width_fault && slice_count + check_chunk_count <= SLICE_COUNT_BITS'(SLICE_ROWS + 1);
        default: chunk_ok = is_string && check_data_seen;
      endcase
    end
  end

  logic validity_seen_next;
  logic [$clog2(VALIDITY_CHUNKS+1)-1:0] validity_chunks_next;

  always_comb begin
    validity_seen_next = slice_validity_seen;
    validity_chunks_next = validity_chunks;
    if (!rst_n) begin
      validity_seen_next = 1'b0;
      validity_chunks_next = '0;
    end else if (accept) begin
      if (feed_slice_end) begin
        validity_seen_next = 1'b0;
      end else if (feed_kind == KIND_VALIDITY) begin
        validity_seen_next = feed_beat_end;
        validity_chunks_next = feed_beat_end ? '0 : validity_chunks + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    slice_validity_seen <= validity_seen_next;
    validity_chunks <= validity_chunks_next;
    if (!rst_n) begin
      slice_data_seen <= 1'b0;
      slice_bytes_seen <= 1'b0;
    end else if (accept) begin
      if (feed_slice_end) begin
        slice_data_seen <= 1'b0;
        slice_bytes_seen <= 1'b0;
      end else if (feed_kind != KIND_VALIDITY) begin
        slice_data_seen <= 1'b1;
        slice_bytes_seen <= slice_bytes_seen || feed_kind == KIND_BYTES;
      end
    end
  end

  // a string column's validity bitmap
  logic [SLICE_ROWS-1:0] validity;

  for (genvar part = 0; part < VALIDITY_CHUNKS; part++) begin : g_validity
    logic load;
    logic gated_clk;

    assign load = accept && feed_kind == KIND_VALIDITY && validity_chunks == part;

    logic [VALIDITY_PART_BITS-1:0] bits;

    rke_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= feed_data;
    end

    assign validity[part*VALIDITY_PART_BITS +: VALIDITY_PART_BITS] = bits;
  end

  assign pending_validity = validity;

  logic pending_full_next;

  always_comb begin
    pending_full_next = pending_full;
    if (!rst_n) begin
      pending_full_next = 1'b0;
    end else if (accept && feed_kind == KIND_VALIDITY && feed_beat_end && is_string) begin
      pending_full_next = 1'b1;
    end else if (pending_take) begin
      pending_full_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    pending_full <= pending_full_next;
  end

  // validity of the chunk's rows, for the fixed-width expansion
  assign row_valid = nullable ? feed_validity : '1;

  // entry contents
  logic [EXPANDED_BYTES*8-1:0] entry_data_in;
  logic [LENGTH_BITS-1:0] entry_length_in;
  logic [CHUNK_BYTES-1:0] entry_zeros_in;

  always_comb begin
    for (int i = 0; i < CHUNK_BYTES; i++) begin
      entry_zeros_in[i] = feed_data[i*8 +: 8] == 8'h00;
    end
  end

  // raw string chunks, or the fixed encoder's segments
  always_comb begin
    entry_data_in = {{CHUNK_BYTES*8{1'b0}}, feed_data & {CHUNK_BYTES*8{is_string}}} | (segment_data & {EXPANDED_BYTES*8{!is_string}});
    entry_length_in = is_string ? LENGTH_BITS'(feed_bytes) : segment_length;
  end

  // queue
  logic move;
  logic [$clog2(LANES+1)-1:0] chunk_used;
  logic gated_clk1;
  logic [EXPANDED_BYTES*8-1:0] data0;
  logic [EXPANDED_BYTES*8-1:0] data1;
  logic [LENGTH_BITS-1:0] length0;
  logic [LENGTH_BITS-1:0] length1;
  logic [CHUNK_BYTES-1:0] zeros0;
  logic [CHUNK_BYTES-1:0] zeros1;
  logic [1:0] kind0;
  logic [1:0] kind1;
  logic slice_end0;
  logic slice_end1;
  logic batch_end0;
  logic batch_end1;

  // Chunks arrive in entry 1 and move on to entry 0 once entry 0 is used up, or empty and a word has
  // been drawn from entry 1 alone. A fixed-width word that ran into entry 1 took what entry 0 lacked
  // of a word, so entry 1 moves in less that many bytes (none after a batch's last chunk, or for
  // strings, whose encoder keeps its own byte pointer). A partial word that waits with all of entry 1
  // in it is merged into entry 0 instead, and entry 1 is free for the chunk that completes it.
  assign move = entry_valid[1] && !chunk_consume[1] && (chunk_consume[0] || (!entry_valid[0] && (is_string || chunk_draw)));

  always_comb begin
    if (is_string || (entry_valid[0] && batch_end0)) begin
      chunk_used = '0;
    end else if (!entry_valid[0]) begin
      chunk_used = $clog2(LANES+1)'(LANES);
    end else begin
      chunk_used = $clog2(LANES+1)'($clog2(LANES)'(LENGTH_BITS'(LANES) - length0));
    end
  end

  logic [1:0] entry_valid_next;
  logic entry0_kept;
  logic [LENGTH_BITS-1:0] length0_kept;
  logic [LENGTH_BITS-1:0] length0_next;

  assign entry0_kept = move || (entry_valid[0] && !chunk_consume[0]);

  always_comb begin
    if (!rst_n) begin
      entry_valid_next = 2'b00;
    end else begin
      entry_valid_next[0] = entry0_kept || chunk_merge;
      entry_valid_next[1] = to_queue || (entry_valid[1] && !move && !chunk_consume[1]);
    end
  end

  always_ff @(posedge clk) begin
    entry_valid <= entry_valid_next;
  end

  // Entry 1 only ever loads a new chunk, behind a clock gate. Entry 0 moves on nearly every cycle
  // of a fixed-width column and takes plain enables.
  rke_clock_gate u_gate1 (
    .clk(clk),
    .enable(to_queue),
    .scan_en(scan_en),
    .gated_clk(gated_clk1)
  );

  // For fixed-width columns entry 0 is kept aligned to its next unread byte: it moves down a word
  // after each word. A merged entry is shorter than a word, so its bytes above the word are unused.
  always_ff @(posedge clk) begin
    if (move || chunk_merge) begin
      zeros0 <= zeros1;
      kind0 <= kind1;
      slice_end0 <= slice_end1;
      batch_end0 <= batch_end1;
    end
    if (move) begin
      data0 <= data1 >> {chunk_used, 3'b000};
    end else if (chunk_advance) begin
      data0 <= data0 >> (LANES * 8);
    end else if (chunk_merge) begin
      data0[LANES*8-1:0] <= chunk_merge_data;
    end
  end

  always_comb begin
    length0_kept = length0;
    if (move) begin
      length0_kept = length1 - LENGTH_BITS'(chunk_used);
    end else if (chunk_advance) begin
      length0_kept = length0 - LENGTH_BITS'(LANES);
    end
  end

  assign length0_next = chunk_merge ? LENGTH_BITS'(chunk_merge_bytes) : length0_kept;

  always_ff @(posedge clk) begin
    length0 <= length0_next;
  end

  // Ready is registered from the next state of everything it depends on, so
  // the ingress sees it straight from a register. A validity chunk is taken
  // when the string column's previous bitmap has gone; any other chunk when
  // entry 1 will be free and, for fixed-width columns, entry 0 will hold
  // less than two words, which a merged entry always does. Nothing is taken
  // while the partition is in reset, nor in the first cycle after.
  // With feed_ahead a chunk is taken while entry 0 holds less than four
  // words.
  logic validity_expected;
  logic [LENGTH_BITS-1:0] entry0_room;

  assign validity_expected = (nullable_next && string_next && !validity_seen_next) || validity_chunks_next != '0;
  assign entry0_room = feed_ahead ? LENGTH_BITS'(4 * LANES) : LENGTH_BITS'(2 * LANES);

  always_ff @(posedge clk) begin
    if (!rst_n || halted_next || stopped_next) begin
      feed_ready <= 1'b0;
    end else if (validity_expected) begin
      feed_ready <= !(string_next && pending_full_next);
    end else begin
      feed_ready <= !entry_valid_next[1] && (string_next || chunk_merge || !entry0_kept || length0_kept < entry0_room);
    end
  end

  always_ff @(posedge gated_clk1) begin
    data1 <= entry_data_in;
    length1 <= entry_length_in;
    zeros1 <= entry_zeros_in;
    kind1 <= feed_kind;
    slice_end1 <= feed_slice_end;
    batch_end1 <= feed_batch_end;
  end

  assign chunk_valid = entry_valid;
  assign chunk_data0 = data0[CHUNK_BYTES*8-1:0];
  assign chunk_head1 = data1[LANES*8-1:0];
  assign chunk_length0 = length0;
  assign chunk_length1 = length1;
  assign chunk_zeros0 = zeros0;
  assign chunk_kind0 = kind0;
  assign chunk_zeros_head1 = zeros1[LANES-1:0];
  assign chunk_kind1 = kind1;
  assign chunk_slice_end0 = slice_end0;
  assign chunk_batch_end = {batch_end1, batch_end0};

endmodule
