// Block top: reset tree, registers, ingress, the four column partitions and the output path
module rke
  import rke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [511:0] in_tdata,
  input  logic [63:0] in_tkeep,
  input  logic in_tvalid,
  output logic in_tready,
  input  logic in_tlast,
  input  logic [1:0] in_tdest,
  input  logic [2:0] in_tuser,

  output logic [511:0] key_tdata,
  output logic [63:0] key_tkeep,
  output logic key_tvalid,
  input  logic key_tready,
  output logic key_tlast,
  output logic [0:0] key_tuser,

  output logic [127:0] off_tdata,
  output logic [15:0] off_tkeep,
  output logic off_tvalid,
  input  logic off_tready,
  output logic off_tlast,

  input  logic pclk,
  input  logic presetn,
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic reset_early_n;
  logic reset_top_n;
  logic [3:0] reset_column_n;
  logic preset_sync_n;

  // configuration and status
  column_config_t [3:0] pending_config;
  column_config_t [3:0] active_config;
  logic commit_pending;
  logic commit_done;
  logic halted;
  logic lead_fault;
  logic kind_fault;
  logic [3:0][FAULT_BITS-1:0] column_fault;

  // partition feeds
  logic [3:0] feed_valid;
  logic [3:0] feed_ready;
  logic [3:0][CHUNK_BYTES*8-1:0] feed_data;
  logic [3:0][CHUNK_BYTES-1:0] feed_validity;
  logic [3:0][CHUNK_COUNT_BITS-1:0] feed_bytes;
  logic [3:0][1:0] feed_kind;
  logic [3:0] feed_beat_end;
  logic [3:0] feed_slice_end;
  logic [3:0] feed_batch_end;
  logic [3:0] feed_ahead;

  // segment and length streams
  logic [3:0] seg_valid;
  logic [3:0] seg_ready;
  logic [3:0][LANES*8-1:0] seg_data;
  logic [3:0][SEG_COUNT_BITS-1:0] seg_bytes;
  logic [3:0] seg_last;
  logic [3:0] seg_flag;
  logic [3:0] len_valid;
  logic [3:0] len_ready;
  logic [3:0][SEGMENT_LENGTH_BITS-1:0] len_bytes;

  // gather outputs
  logic layout_ready;
  logic beat_valid;
  logic beat_ready;
  logic [BEAT_BYTES*8-1:0] beat_data;
  logic [$clog2(BEAT_BYTES+1)-1:0] beat_bytes;
  logic beat_last;
  logic beat_user;
  logic row_valid;
  logic [5:0] row_count;
  logic [14:0] row_length;
  logic row_batch_end;
  logic offsets_room;
  logic [10:0] offsets_backlog;
  logic [2:0] offsets_produced;
  logic staging_room;
  logic batch_done;
  logic fault_rows;
  logic truncated;
  logic overflow;

  rke_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .reset_early_n(reset_early_n),
    .reset_top_n(reset_top_n),
    .reset_column_n(reset_column_n),
    .preset_sync_n(preset_sync_n)
  );

  rke_apb u_apb (
    .pclk(pclk),
    .preset_n(preset_sync_n),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata[7:0]),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .clk(clk),
    .reset_n(reset_top_n),
    .pending_config(pending_config),
    .commit_pending(commit_pending),
    .commit_done(commit_done),
    .active_config(active_config),
    .column_fault(column_fault),
    .lead_fault(lead_fault),
    .kind_fault(kind_fault),
    .rows_fault(fault_rows),
    .truncated(truncated),
    .overflow(overflow),
    .batch_done(batch_done),
    .halted(halted)
  );

  rke_ingress u_ingress (
    .clk(clk),
    .reset_n(reset_top_n),
    .reset_early_n(reset_early_n),
    .scan_en(scan_en),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .in_tlast(in_tlast),
    .in_tdest(in_tdest),
    .in_tuser(in_tuser),
    .pending_config(pending_config),
    .commit_pending(commit_pending),
    .commit_done(commit_done),
    .active_config(active_config),
    .layout_ready(layout_ready),
    .staging_room(staging_room),
    .offsets_room(offsets_room),
    .offsets_backlog(offsets_backlog),
    .offsets_produced(offsets_produced),
    .batch_done(batch_done),
    .halted(halted),
    .feed_valid(feed_valid),
    .feed_ready(feed_ready),
    .feed_data(feed_data),
    .feed_validity(feed_validity),
    .feed_bytes(feed_bytes),
    .feed_kind(feed_kind),
    .feed_beat_end(feed_beat_end),
    .feed_slice_end(feed_slice_end),
    .feed_batch_end(feed_batch_end),
    .feed_ahead(feed_ahead),
    .lead_fault(lead_fault),
    .kind_fault(kind_fault)
  );

  rke_column u_column0 (
    .clk(clk),
    .rst_n(reset_column_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0 +: COLUMN_SCAN_CHAINS]),
    .scan_out(scan_out[0 +: COLUMN_SCAN_CHAINS]),
    .column_config(active_config[0]),
    .feed_valid(feed_valid[0]),
    .feed_ready(feed_ready[0]),
    .feed_data(feed_data[0]),
    .feed_validity(feed_validity[0]),
    .feed_bytes(feed_bytes[0]),
    .feed_kind(feed_kind[0]),
    .feed_beat_end(feed_beat_end[0]),
    .feed_slice_end(feed_slice_end[0]),
    .feed_batch_end(feed_batch_end[0]),
    .feed_ahead(feed_ahead[0]),
    .seg_valid(seg_valid[0]),
    .seg_ready(seg_ready[0]),
    .seg_data(seg_data[0]),
    .seg_bytes(seg_bytes[0]),
    .seg_last(seg_last[0]),
    .seg_flag(seg_flag[0]),
    .len_valid(len_valid[0]),
    .len_ready(len_ready[0]),
    .len_bytes(len_bytes[0]),
    .fault(column_fault[0])
  );

  rke_column u_column1 (
    .clk(clk),
    .rst_n(reset_column_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[8 +: COLUMN_SCAN_CHAINS]),
    .scan_out(scan_out[8 +: COLUMN_SCAN_CHAINS]),
    .column_config(active_config[1]),
    .feed_valid(feed_valid[1]),
    .feed_ready(feed_ready[1]),
    .feed_data(feed_data[1]),
    .feed_validity(feed_validity[1]),
    .feed_bytes(feed_bytes[1]),
    .feed_kind(feed_kind[1]),
    .feed_beat_end(feed_beat_end[1]),
    .feed_slice_end(feed_slice_end[1]),
    .feed_batch_end(feed_batch_end[1]),
    .feed_ahead(feed_ahead[1]),
    .seg_valid(seg_valid[1]),
    .seg_ready(seg_ready[1]),
    .seg_data(seg_data[1]),
    .seg_bytes(seg_bytes[1]),
    .seg_last(seg_last[1]),
    .seg_flag(seg_flag[1]),
    .len_valid(len_valid[1]),
    .len_ready(len_ready[1]),
    .len_bytes(len_bytes[1]),
    .fault(column_fault[1])
  );

  rke_column u_column2 (
    .clk(clk),
    .rst_n(reset_column_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[16 +: COLUMN_SCAN_CHAINS]),
    .scan_out(scan_out[16 +: COLUMN_SCAN_CHAINS]),
    .column_config(active_config[2]),
    .feed_valid(feed_valid[2]),
    .feed_ready(feed_ready[2]),
    .feed_data(feed_data[2]),
    .feed_validity(feed_validity[2]),
    .feed_bytes(feed_bytes[2]),
    .feed_kind(feed_kind[2]),
    .feed_beat_end(feed_beat_end[2]),
    .feed_slice_end(feed_slice_end[2]),
    .feed_batch_end(feed_batch_end[2]),
    .feed_ahead(feed_ahead[2]),
    .seg_valid(seg_valid[2]),
    .seg_ready(seg_ready[2]),
    .seg_data(seg_data[2]),
    .seg_bytes(seg_bytes[2]),
    .seg_last(seg_last[2]),
    .seg_flag(seg_flag[2]),
    .len_valid(len_valid[2]),
    .len_ready(len_ready[2]),
    .len_bytes(len_bytes[2]),
    .fault(column_fault[2])
  );

  rke_column u_column3 (
    .clk(clk),
    .rst_n(reset_column_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[24 +: COLUMN_SCAN_CHAINS]),
    .scan_out(scan_out[24 +: COLUMN_SCAN_CHAINS]),
    .column_config(active_config[3]),
    .feed_valid(feed_valid[3]),
    .feed_ready(feed_ready[3]),
    .feed_data(feed_data[3]),
    .feed_validity(feed_validity[3]),
    .feed_bytes(feed_bytes[3]),
    .feed_kind(feed_kind[3]),
    .feed_beat_end(feed_beat_end[3]),
    .feed_slice_end(feed_slice_end[3]),
    .feed_batch_end(feed_batch_end[3]),
    .feed_ahead(feed_ahead[3]),
    .seg_valid(seg_valid[3]),
    .seg_ready(seg_ready[3]),
    .seg_data(seg_data[3]),
    .seg_bytes(seg_bytes[3]),
    .seg_last(seg_last[3]),
    .seg_flag(seg_flag[3]),
    .len_valid(len_valid[3]),
    .len_ready(len_ready[3]),
    .len_bytes(len_bytes[3]),
    .fault(column_fault[3])
  );

  rke_gather u_gather (
    .clk(clk),
    .rst_n(reset_top_n),
    .scan_en(scan_en),
    .column_config(active_config),
    .layout_ready(layout_ready),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_data(seg_data),
    .seg_bytes(seg_bytes),
    .seg_last(seg_last),
    .seg_flag(seg_flag),
    .len_valid(len_valid),
    .len_ready(len_ready),
    .len_bytes(len_bytes),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_bytes(beat_bytes),
    .beat_last(beat_last),
    .beat_user(beat_user),
    .row_valid(row_valid),
    .row_count(row_count),
    .row_length(row_length),
    .row_batch_end(row_batch_end),
    .offsets_room(offsets_room),
    .batch_done(batch_done),
    .fault_rows(fault_rows),
    .truncated(truncated),
    .overflow(overflow)
  );

  rke_offsets u_offsets (
    .clk(clk),
    .rst_n(reset_top_n),
    .row_valid(row_valid),
    .row_count(row_count),
    .row_length(row_length),
    .row_batch_end(row_batch_end),
    .offsets_room(offsets_room),
    .offsets_backlog(offsets_backlog),
    .offsets_produced(offsets_produced),
    .off_tdata(off_tdata),
    .off_tkeep(off_tkeep),
    .off_tvalid(off_tvalid),
    .off_tready(off_tready),
    .off_tlast(off_tlast)
  );

  rke_key_staging u_key_staging (
    .clk(clk),
    .rst_n(reset_top_n),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_bytes(beat_bytes),
    .beat_last(beat_last),
    .beat_user(beat_user),
    .staging_room(staging_room),
    .key_tdata(key_tdata),
    .key_tkeep(key_tkeep),
    .key_tvalid(key_tvalid),
    .key_tready(key_tready),
    .key_tlast(key_tlast),
    .key_tuser(key_tuser)
  );

  // the top's own chains, scan_in[32 +: 17], are joined at scan insertion
  assign scan_out[4*COLUMN_SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

endmodule
