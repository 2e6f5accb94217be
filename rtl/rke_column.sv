// One column encoder partition: feed, fixed-width and string encoders, compactor, segment and length buffers
// The scan inputs are stitched at scan insertion.
/* verilator lint_off UNUSEDSIGNAL */
module rke_column
  import rke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic scan_en,
  input  logic [COLUMN_SCAN_CHAINS-1:0] scan_in,
  output logic [COLUMN_SCAN_CHAINS-1:0] scan_out,

  input  column_config_t column_config,

  // chunks from the ingress beat slot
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

  // encoded segment bytes to the gather
  output logic seg_valid,
  input  logic seg_ready,
  output logic [LANES*8-1:0] seg_data,
  output logic [SEG_COUNT_BITS-1:0] seg_bytes,
  output logic seg_last,
  output logic seg_flag,

  // string segment lengths to the gather
  output logic len_valid,
  input  logic len_ready,
  output logic [SEGMENT_LENGTH_BITS-1:0] len_bytes,

  output logic [FAULT_BITS-1:0] fault
);
/* verilator lint_on UNUSEDSIGNAL */

  localparam int LENGTH_BITS = $clog2(2 * CHUNK_BYTES + 1);
  localparam int SLOTS = 2 * LANES + 3;

  logic is_string;
  logic halted;
  logic halted_next;
  column_config_t config_q;

  // The configuration only changes between batches, ahead of the first chunk, so a local copy keeps
  // the ingress's configuration wires off every path inside.
  logic feed_ahead_q;

  always_ff @(posedge clk) begin
    config_q <= column_config;
    feed_ahead_q <= feed_ahead;
  end

  // The column type's decodes are registered beside the copy, so no path starts with the decode.
  logic [1:0] width_log2;

  always_ff @(posedge clk) begin
    is_string <= type_is_string(column_config.column_type);
    width_log2 <= type_width_log2(column_config.column_type);
  end

  // scan chains are stitched at insertion
  assign scan_out = '0;

  // feed
  logic [1:0] chunk_valid;
  logic [CHUNK_BYTES*8-1:0] chunk_data0;
  logic [LANES*8-1:0] chunk_head1;
  logic [LENGTH_BITS-1:0] chunk_length0;
  logic [LENGTH_BITS-1:0] chunk_length1;
  logic [CHUNK_BYTES-1:0] chunk_zeros0;
  logic [1:0] chunk_kind0;
  logic [1:0] chunk_kind1;
  logic [LANES-1:0] chunk_zeros_head1;
  logic chunk_slice_end0;
  logic [1:0] chunk_batch_end;
  logic [1:0] chunk_consume;
  logic [1:0] fixed_consume;
  logic [CHUNK_BYTES-1:0] row_valid;
  logic [2*CHUNK_BYTES*8-1:0] segment_data;
  logic [LENGTH_BITS-1:0] segment_length;
  logic fixed_advance;
  logic fixed_draw;
  logic fixed_merge;
  logic [LANES*8-1:0] fixed_data;
  logic [SEG_COUNT_BITS-1:0] fixed_bytes;
  logic [1:0] string_consume;
  logic [SLICE_ROWS-1:0] pending_validity;
  logic pending_full;
  logic pending_take;
  logic feed_fault_kind;

  rke_column_feed u_feed (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .column_enable(config_q.enable),
    .nullable(config_q.nullable),
    .is_string(is_string),
    .width_log2(width_log2),
    .halted_next(halted_next),
    .nullable_next(column_config.nullable),
    .string_next(type_is_string(column_config.column_type)),
    .row_valid(row_valid),
    .segment_data(segment_data),
    .segment_length(segment_length),
    .feed_valid(feed_valid),
    .feed_ready(feed_ready),
    .feed_data(feed_data),
    .feed_validity(feed_validity),
    .feed_bytes(feed_bytes),
    .feed_kind(feed_kind),
    .feed_beat_end(feed_beat_end),
    .feed_slice_end(feed_slice_end),
    .feed_batch_end(feed_batch_end),
    .feed_ahead(feed_ahead_q),
    .chunk_valid(chunk_valid),
    .chunk_data0(chunk_data0),
    .chunk_head1(chunk_head1),
    .chunk_length0(chunk_length0),
    .chunk_length1(chunk_length1),
    .chunk_zeros0(chunk_zeros0),
    .chunk_zeros_head1(chunk_zeros_head1),
    .chunk_kind0(chunk_kind0),
    .chunk_kind1(chunk_kind1),
    .chunk_slice_end0(chunk_slice_end0),
    .chunk_batch_end(chunk_batch_end),
    .chunk_consume(chunk_consume),
    .chunk_advance(fixed_advance),
    .chunk_draw(fixed_draw),
    .chunk_merge(fixed_merge),
    .chunk_merge_data(fixed_data),
    .chunk_merge_bytes(fixed_bytes),
    .pending_validity(pending_validity),
    .pending_full(pending_full),
    .pending_take(pending_take),
    .fault_kind(feed_fault_kind)
  );

  assign chunk_consume = is_string ? string_consume : fixed_consume;

  // fixed-width path
  logic fixed_valid;
  logic fixed_last;
  logic buffer_ready;
  logic buffer_partial_ok;
  logic buffer_short_ok;

  rke_fixed_encoder u_fixed_encoder (
    .enable(!is_string),
    .column_type(config_q.column_type),
    .descending(config_q.descending),
    .nulls_last(config_q.nulls_last),
    .feed_data(feed_data),
    .feed_bytes(feed_bytes),
    .row_valid(row_valid),
    .segment_data(segment_data),
    .segment_length(segment_length),
    .chunk_valid(chunk_valid),
    .chunk_data0(chunk_data0[LANES*8-1:0]),
    .chunk_head1(chunk_head1),
    .chunk_length0(chunk_length0),
    .chunk_length1(chunk_length1),
    .chunk_batch_end(chunk_batch_end),
    .chunk_consume(fixed_consume),
    .chunk_advance(fixed_advance),
    .chunk_draw(fixed_draw),
    .chunk_merge(fixed_merge),
    .word_valid(fixed_valid),
    .word_data(fixed_data),
    .word_bytes(fixed_bytes),
    .word_last(fixed_last),
    .word_ready(buffer_ready),
    .word_partial_ok(buffer_partial_ok),
    .word_short_ok(buffer_short_ok)
  );

  // string path
  logic advance;
  logic compactor_ok;
  logic length_room;
  logic slot_valid;
  logic [SLOTS*8-1:0] slot_data;
  logic [SLOTS-1:0] slot_mask;
  logic slot_last;
  logic slot_flag;
  logic length_valid;
  logic [SEGMENT_LENGTH_BITS-1:0] length_bytes;
  logic string_fault_kind;
  logic string_fault_offsets;
  logic string_fault_long;

  // the whole string pipeline steps together
  assign advance = compactor_ok && length_room;

  rke_string_encoder u_string_encoder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .nullable(config_q.nullable),
    .descending(config_q.descending),
    .nulls_last(config_q.nulls_last),
    .enable(is_string),
    .halted(halted),
    .advance(advance),
    .chunk_valid0(chunk_valid[0]),
    .chunk_data0(chunk_data0),
    .chunk_length0(chunk_length0),
    .chunk_zeros0(chunk_zeros0),
    .chunk_kind0(chunk_kind0),
    .chunk_slice_end0(chunk_slice_end0),
    .chunk_batch_end0(chunk_batch_end[0]),
    .chunk_valid1(chunk_valid[1]),
    .chunk_head1(chunk_head1),
    .chunk_length1(chunk_length1),
    .chunk_zeros_head1(chunk_zeros_head1),
    .chunk_kind1(chunk_kind1),
    .chunk_batch_end1(chunk_batch_end[1]),
    .chunk_consume(string_consume),
    .pending_validity(pending_validity),
    .pending_full(pending_full),
    .pending_take(pending_take),
    .slot_valid(slot_valid),
    .slot_data(slot_data),
    .slot_mask(slot_mask),
    .slot_last(slot_last),
    .slot_flag(slot_flag),
    .length_valid(length_valid),
    .length_bytes(length_bytes),
    .fault_kind(string_fault_kind),
    .fault_offsets(string_fault_offsets),
    .fault_long_string(string_fault_long)
  );

  logic compact_valid;
  logic [LANES*8-1:0] compact_data;
  logic [SEG_COUNT_BITS-1:0] compact_bytes;
  logic compact_last;
  logic compact_flag;

  rke_compactor u_compactor (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(is_string),
    .advance(advance),
    .accept_ok(compactor_ok),
    .in_valid(slot_valid),
    .in_slots(slot_data),
    .in_mask(slot_mask),
    .in_last(slot_last),
    .in_flag(slot_flag),
    .word_valid(compact_valid),
    .word_data(compact_data),
    .word_bytes(compact_bytes),
    .word_last(compact_last),
    .word_flag(compact_flag),
    .word_ready(buffer_ready),
    .word_partial_ok(buffer_partial_ok)
  );

  rke_length_fifo u_length_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(length_valid),
    .in_length(length_bytes),
    .in_room(length_room),
    .len_valid(len_valid),
    .len_ready(len_ready),
    .len_bytes(len_bytes)
  );

  // segment buffer
  logic buffer_valid;
  logic [LANES*8-1:0] buffer_data;
  logic [SEG_COUNT_BITS-1:0] buffer_bytes;
  logic buffer_last;
  logic buffer_flag;

  assign buffer_valid = is_string ? compact_valid : fixed_valid;
  assign buffer_data = is_string ? compact_data : fixed_data;
  assign buffer_bytes = is_string ? compact_bytes : fixed_bytes;
  assign buffer_last = is_string ? compact_last : fixed_last;
  assign buffer_flag = is_string && compact_flag;

  rke_segment_buffer u_segment_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(buffer_valid),
    .in_ready(buffer_ready),
    .in_partial_ok(buffer_partial_ok),
    .in_short_ok(buffer_short_ok),
    .in_data(buffer_data),
    .in_bytes(buffer_bytes),
    .in_last(buffer_last),
    .in_flag(buffer_flag),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_data(seg_data),
    .seg_bytes(seg_bytes),
    .seg_last(seg_last),
    .seg_flag(seg_flag)
  );

  // faults
  logic [FAULT_BITS-1:0] fault_pulse;

  assign fault_pulse[FAULT_KIND] = feed_fault_kind || string_fault_kind;
  assign fault_pulse[FAULT_OFFSETS] = string_fault_offsets;
  assign fault_pulse[FAULT_LONG_STRING] = string_fault_long;

  assign halted_next = halted || fault_pulse != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault <= '0;
      halted <= 1'b0;
    end else begin
      fault <= fault_pulse;
      halted <= halted_next;
    end
  end

endmodule
