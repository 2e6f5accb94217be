// Self-checking top-level testbench of rke, runs chosen by +test=NAME
module rke_tb;

  import rke_pkg::*;
  import rke_model_pkg::*;

  // register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONTROL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_BATCHES = 12'h00C;
  localparam bit [11:0] ADDR_COLUMN = 12'h010;
  localparam bit [11:0] ADDR_ACTIVE = 12'h020;
  localparam bit [31:0] ID_VALUE = 32'h524B_4501;

  localparam int STATUS_LEAD = 0;
  localparam int STATUS_KIND = 1;
  localparam int STATUS_OFFSETS = 2;
  localparam int STATUS_LONG_STRING = 3;
  localparam int STATUS_ROWS = 4;
  localparam int STATUS_TRUNCATED = 5;
  localparam int STATUS_OVERFLOW = 6;
  localparam int STATUS_HALTED = 8;

  localparam int LATENCY_LIMIT = 20;
  localparam int BATCH_CYCLES_LIMIT = 450;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 4;

  // clk cycles from the first edge that samples rst_n low (or high) to the streams' change
  localparam int RESET_ENTRY_CYCLES = 4;
  localparam int RESET_EXIT_CYCLES = 4;

  // clocks and resets
  real clk_period_ns = 0.714;
  real pclk_period_ns = 10.0;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  longint cycle = 0;
  longint pclk_cycle = 0;
  event clk_sample;
  event pclk_sample;

  // design ports
  logic [511:0] in_tdata = '0;
  logic [63:0] in_tkeep = '0;
  logic in_tvalid = 0;
  logic in_tready;
  logic in_tlast = 0;
  logic [1:0] in_tdest = '0;
  logic [2:0] in_tuser = '0;
  logic [511:0] key_tdata;
  logic [63:0] key_tkeep;
  logic key_tvalid;
  logic key_tready = 0;
  logic key_tlast;
  logic [0:0] key_tuser;
  logic [127:0] off_tdata;
  logic [15:0] off_tkeep;
  logic off_tvalid;
  logic off_tready = 0;
  logic off_tlast;
  logic [11:0] paddr = '0;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rke dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .in_tlast(in_tlast),
    .in_tdest(in_tdest),
    .in_tuser(in_tuser),
    .key_tdata(key_tdata),
    .key_tkeep(key_tkeep),
    .key_tvalid(key_tvalid),
    .key_tready(key_tready),
    .key_tlast(key_tlast),
    .key_tuser(key_tuser),
    .off_tdata(off_tdata),
    .off_tkeep(off_tkeep),
    .off_tvalid(off_tvalid),
    .off_tready(off_tready),
    .off_tlast(off_tlast),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  int errors = 0;
  string first_error = "";
  longint watchdog_cycles = 200000;

  // Every failure is printed; the run ends shortly after the first
  function automatic void error(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == 1) begin
      first_error = message;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  initial begin
    longint stop_cycle;
    wait (errors > 0);
    stop_cycle = cycle + 40;
    wait (cycle >= stop_cycle);
    $display("BENCH FAIL %s: %s", test_name, first_error);
    $finish;
  end

  // Clocks: the sample point is a quarter period ahead of each rising edge
  initial begin
    int high_ps;
    int low_ps;
    int sample_ps;
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
    end
    high_ps = $rtoi(clk_period_ns * 500.0 + 0.5);
    sample_ps = $rtoi(clk_period_ns * 250.0 + 0.5);
    low_ps = $rtoi(clk_period_ns * 1000.0 + 0.5) - high_ps - sample_ps;
    forever begin
      clk = 1;
      #(high_ps * 1ps);
      clk = 0;
      #(low_ps * 1ps);
      cycle++;
      ->clk_sample;
      #(sample_ps * 1ps);
    end
  end

  initial begin
    int phase_ps;
    phase_ps = $urandom_range(9999);
    #(phase_ps * 1ps);
    forever begin
      pclk = 1;
      #5000ps;
      pclk = 0;
      #2500ps;
      pclk_cycle++;
      ->pclk_sample;
      #2500ps;
    end
  end

  initial begin
    longint limit;
    wait (test_name != "");
    forever begin
      @(clk_sample);
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
        $finish;
      end
    end
  end

  // ------------------------------------------------------------------
  // Batches, sender and expectations

  rke_batch batches[$];
  rke_batch key_expect[$];
  rke_batch offset_expect[$];
  beat_t send_queue[$];
  beat_t current_beat;
  bit current_valid = 0;
  int pause_left = 0;
  int pause_percent = 0;
  int pause_max = 0;
  int gate_open = 0;
  bit sender_stop = 0;
  longint input_beats_taken = 0;
  longint first_input_cycle = -1;
  longint last_input_cycle = -1;

  // output side
  int key_position = 0;
  int offset_position = 0;
  int key_ready_percent = 100;
  int offset_ready_percent = 100;
  bit monitor_ignore = 0;
  longint key_beats_taken = 0;
  longint key_bytes_taken = 0;
  longint offset_beats_taken = 0;
  longint offsets_taken = 0;
  longint first_offset_cycle = -1;
  longint last_offset_cycle = -1;
  int worst_latency = -1;
  string worst_latency_where = "";
  int batches_done = 0;
  int latency_by_type[string];

  // stall tracking for the stability checks
  bit key_stalled = 0;
  bit offset_stalled = 0;
  bit [511:0] key_held_data;
  bit [63:0] key_held_keep;
  bit key_held_last;
  bit key_held_user;
  bit [127:0] offset_held_data;
  bit [15:0] offset_held_keep;
  bit offset_held_last;

  function automatic rke_batch new_batch(column_config_t column_config[4]);
    rke_batch batch;
    batch = new(batches.size(), column_config);
    batches.push_back(batch);
    return batch;
  endfunction

  // Queue a framed batch; its expectations are recorded in sending order
  function automatic void send_batch(rke_batch batch, int gate = 0);
    batch.encode();
    if (batch.beats.size() == 0) begin
      batch.interleave();
    end
    batch.check_latency = batch.fixed_only() && key_ready_percent == 100 && offset_ready_percent == 100;
    foreach (batch.beats[i]) begin
      beat_t beat;
      beat = batch.beats[i];
      if (i == 0 && gate > 0) begin
        beat.gate = gate;
      end
      if (pause_percent > 0 && $urandom_range(99) < pause_percent) begin
        beat.pause_before = $urandom_range(pause_max, 1);
      end
      send_queue.push_back(beat);
    end
    key_expect.push_back(batch);
    offset_expect.push_back(batch);
  endfunction

  // Beats that follow no batch expectation, for error cases
  function automatic void send_raw(beat_t beat);
    send_queue.push_back(beat);
  endfunction

  function automatic int keep_count(bit [63:0] keep);
    int count;
    count = 0;
    while (count < 64 && keep[count]) begin
      count++;
    end
    return count;
  endfunction

  // Sender: presents beats at the falling edge
  always @(negedge clk) begin
    if (!rst_n || sender_stop) begin
      current_valid = 0;
      pause_left = 0;
    end else if (!current_valid && send_queue.size() > 0 && send_queue[0].gate <= gate_open) begin
      current_beat = send_queue.pop_front();
      current_valid = 1;
      pause_left = current_beat.pause_before;
    end else if (current_valid && pause_left > 0) begin
      pause_left--;
    end
    in_tvalid = current_valid && pause_left == 0;
    if (current_valid) begin
      in_tdata = current_beat.data;
      in_tkeep = current_beat.keep;
      in_tlast = current_beat.last;
      in_tdest = current_beat.dest;
      in_tuser = current_beat.user;
    end
    key_tready = rst_n && ($urandom_range(99) < key_ready_percent);
    off_tready = rst_n && ($urandom_range(99) < offset_ready_percent);
  end

  // Sample point: handshakes that happen at the coming edge
  always @(clk_sample) begin
    if (in_tvalid && in_tready) begin
      input_taken();
    end
    if (!monitor_ignore) begin
      check_stability();
      if (key_tvalid && key_tready) begin
        key_beat();
      end
      if (off_tvalid && off_tready) begin
        offset_beat();
      end
    end
    key_stalled = key_tvalid && !key_tready;
    offset_stalled = off_tvalid && !off_tready;
    key_held_data = key_tdata;
    key_held_keep = key_tkeep;
    key_held_last = key_tlast;
    key_held_user = key_tuser[0];
    offset_held_data = off_tdata;
    offset_held_keep = off_tkeep;
    offset_held_last = off_tlast;
  end

  function automatic void input_taken();
    rke_batch batch;
    input_beats_taken++;
    if (first_input_cycle < 0) begin
      first_input_cycle = cycle;
    end
    last_input_cycle = cycle;
    if (current_beat.batch >= 0 && current_beat.batch < batches.size()) begin
      batch = batches[current_beat.batch];
      while (batch.rows_taken < current_beat.rows_done) begin
        batch.input_cycle[batch.rows_taken] = cycle;
        batch.rows_taken++;
      end
    end
    current_valid = 0;
  endfunction

  // AXI4-Stream: a stalled beat keeps its valid and its contents
  function automatic void check_stability();
    if (key_stalled) begin
      if (!key_tvalid) begin
        error("key_tvalid fell while the beat was stalled");
      end else if (key_tdata != key_held_data || key_tkeep != key_held_keep || key_tlast != key_held_last ||
                   key_tuser[0] != key_held_user) begin
        error("key beat changed while stalled");
      end
    end
    if (offset_stalled) begin
      if (!off_tvalid) begin
        error("off_tvalid fell while the beat was stalled");
      end else if (off_tdata != offset_held_data || off_tkeep != offset_held_keep || off_tlast != offset_held_last) begin
        error("offset beat changed while stalled");
      end
    end
  endfunction

  // Key scoreboard: byte stream per batch, tkeep, tlast and tuser
  function automatic void key_beat();
    rke_batch batch;
    int count;
    int mismatches;
    key_beats_taken++;
    count = keep_count(key_tkeep);
    if (count < 64 && (key_tkeep >> count) != 0) begin
      error($sformatf("key_tkeep %h is not contiguous from lane 0", key_tkeep));
    end
    key_bytes_taken += count;
    if (key_expect.size() == 0) begin
      error($sformatf("key beat with no batch expected (tkeep %h, tlast %0d)", key_tkeep, key_tlast));
      return;
    end
    batch = key_expect[0];
    if (batch.first_key_cycle < 0) begin
      batch.first_key_cycle = cycle;
    end
    mismatches = 0;
    for (int j = 0; j < count; j++) begin
      int position;
      position = key_position + j;
      if (position >= batch.key.size()) begin
        error($sformatf("batch %0d: key byte %0d beyond the batch's %0d bytes (lane %0d, seen %h)", batch.id, position,
                        batch.key.size(), j, key_tdata[8*j +: 8]));
        break;
      end
      if (key_tdata[8*j +: 8] != batch.key[position]) begin
        mismatches++;
        if (mismatches <= 4) begin
          error($sformatf("batch %0d: key byte %0d (row %0d, lane %0d) expected %h seen %h", batch.id, position,
                          row_of_byte(batch, position), j, batch.key[position], key_tdata[8*j +: 8]));
        end
      end
    end
    if (batch.check_latency) begin
      while (batch.latency_row < batch.rows && batch.key_offset[batch.latency_row + 1] <= key_position + count) begin
        int latency;
        int row;
        row = batch.latency_row;
        if (batch.input_cycle[row] < 0) begin
          error($sformatf("batch %0d: row %0d left before its last input beat was taken", batch.id, row));
          latency = 0;
        end else begin
          latency = int'(cycle - batch.input_cycle[row]);
        end
        record_latency(batch, row, latency);
        batch.latency_row++;
      end
    end
    key_position += count;
    if (key_tlast) begin
      if (key_position != batch.key.size()) begin
        error($sformatf("batch %0d: key_tlast after %0d bytes, expected %0d", batch.id, key_position, batch.key.size()));
      end
      if (key_tuser[0] != batch.flag) begin
        error($sformatf("batch %0d: key_tuser[0] %0d on the last beat, expected %0d", batch.id, key_tuser[0],
                        batch.flag));
      end
      batch.last_key_cycle = cycle;
      key_expect.pop_front();
      key_position = 0;
      batches_done++;
    end else begin
      if (key_position >= batch.key.size()) begin
        error($sformatf("batch %0d: beat completes the batch's %0d key bytes without key_tlast", batch.id,
                        batch.key.size()));
      end
      if (count == 0) begin
        error($sformatf("batch %0d: key beat with no byte and no key_tlast", batch.id));
      end
      if (key_tuser[0]) begin
        error($sformatf("batch %0d: key_tuser[0] on a beat that is not the batch's last", batch.id));
      end
    end
  endfunction

  function automatic int row_of_byte(rke_batch batch, int position);
    int low;
    int high;
    low = 0;
    high = batch.rows;
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      if (batch.key_offset[middle] <= position) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    return low;
  endfunction

  function automatic string key_types(rke_batch batch);
    string text;
    text = "";
    for (int c = 0; c < 4; c++) begin
      if (batch.enabled(c)) begin
        text = {text, (text == "") ? "" : "+", type_name(batch.column_config[c].column_type)};
      end
    end
    return text;
  endfunction

  function automatic void record_latency(rke_batch batch, int row, int latency);
    string types;
    if (latency > batch.worst_latency) begin
      batch.worst_latency = latency;
    end
    types = key_types(batch);
    if (!latency_by_type.exists(types) || latency_by_type[types] < latency) begin
      latency_by_type[types] = latency;
    end
    if (latency > worst_latency) begin
      worst_latency = latency;
      worst_latency_where = $sformatf("batch %0d row %0d (%s)", batch.id, row, types);
    end
    if (latency > LATENCY_LIMIT) begin
      error($sformatf("batch %0d: fixed-width row %0d (%s) left %0d cycles after its last input beat, limit %0d",
                      batch.id, row, types, latency, LATENCY_LIMIT));
    end
  endfunction

  // Offset scoreboard
  function automatic void offset_beat();
    rke_batch batch;
    int count;
    offset_beats_taken++;
    if (first_offset_cycle < 0) begin
      first_offset_cycle = cycle;
    end
    last_offset_cycle = cycle;
    count = 0;
    while (count < 4 && off_tkeep[4*count +: 4] == 4'hF) begin
      count++;
    end
    if (count < 4 && (off_tkeep >> (4 * count)) != 0) begin
      error($sformatf("off_tkeep %h is not whole offsets contiguous from lane 0", off_tkeep));
    end
    offsets_taken += count;
    if (offset_expect.size() == 0) begin
      error($sformatf("offset beat with no batch expected (tkeep %h)", off_tkeep));
      return;
    end
    batch = offset_expect[0];
    for (int k = 0; k < count; k++) begin
      int position;
      position = offset_position + k;
      if (position > batch.rows) begin
        error($sformatf("batch %0d: offset %0d beyond the batch's %0d", batch.id, position, batch.rows + 1));
        break;
      end
      if (off_tdata[32*k +: 32] != batch.key_offset[position]) begin
        error($sformatf("batch %0d: offset %0d expected %h seen %h", batch.id, position, batch.key_offset[position],
                        off_tdata[32*k +: 32]));
      end
    end
    offset_position += count;
    if (off_tlast) begin
      if (offset_position != batch.rows + 1) begin
        error($sformatf("batch %0d: off_tlast after %0d offsets, expected %0d", batch.id, offset_position,
                        batch.rows + 1));
      end
      offset_expect.pop_front();
      offset_position = 0;
    end else begin
      if (offset_position >= batch.rows + 1) begin
        error($sformatf("batch %0d: beat completes the batch's %0d offsets without off_tlast", batch.id,
                        batch.rows + 1));
      end
      if (count == 0) begin
        error($sformatf("batch %0d: offset beat with no offset and no off_tlast", batch.id));
      end
    end
  endfunction

  // Drop every expectation, as a core reset aborts the batch in flight
  function automatic void flush_expectations();
    send_queue.delete();
    current_valid = 0;
    key_expect.delete();
    offset_expect.delete();
    key_position = 0;
    offset_position = 0;
    key_stalled = 0;
    offset_stalled = 0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(clk_sample);
  endtask

  // Wait until every queued batch has left on both streams
  task automatic wait_drained(int limit = 20000, string what = "");
    longint start;
    start = cycle;
    while ((send_queue.size() > 0 || current_valid || key_expect.size() > 0 || offset_expect.size() > 0) &&
           cycle - start < limit) begin
      @(clk_sample);
    end
    if (send_queue.size() > 0 || current_valid || key_expect.size() > 0 || offset_expect.size() > 0) begin
      string detail;
      detail = $sformatf("%s: not drained after %0d cycles: %0d beats unsent", what, limit,
                         send_queue.size() + current_valid);
      if (key_expect.size() > 0) begin
        detail = {detail, $sformatf(", batch %0d keys at byte %0d of %0d", key_expect[0].id, key_position,
                                    key_expect[0].key.size())};
      end
      if (offset_expect.size() > 0) begin
        detail = {detail, $sformatf(", batch %0d offsets at %0d of %0d", offset_expect[0].id, offset_position,
                                    offset_expect[0].rows + 1)};
      end
      error(detail);
      wait_cycles(100);
    end
  endtask

  task automatic wait_sent(int limit = 20000);
    longint start;
    start = cycle;
    while ((send_queue.size() > 0 || current_valid) && cycle - start < limit) begin
      @(clk_sample);
    end
    if (send_queue.size() > 0 || current_valid) begin
      error($sformatf("input not taken after %0d cycles (%0d beats left)", limit, send_queue.size() + current_valid));
    end
  endtask

  // ------------------------------------------------------------------
  // APB3 master on pclk

  bit apb_busy = 0;
  int apb_timeout_cycles = 400;

  // One transfer. completed is 0 when presetn cut it.
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                              output bit [31:0] read_data, output bit slave_error, output bit completed);
    int waited;
    while (apb_busy) begin
      @(pclk_sample);
    end
    apb_busy = 1;
    completed = 0;
    slave_error = 0;
    read_data = '0;
    @(negedge pclk);
    if (presetn) begin
      psel = 1;
      penable = 0;
      pwrite = write;
      paddr = address;
      pwdata = write_data;
      @(negedge pclk);
      penable = presetn;
      waited = 0;
      while (presetn) begin
        @(pclk_sample);
        if (!presetn) begin
          break;
        end
        if (psel && penable && pready) begin
          read_data = prdata;
          slave_error = pslverr;
          completed = 1;
          break;
        end
        waited++;
        if (waited > apb_timeout_cycles) begin
          error($sformatf("APB %s at %h: no pready after %0d pclk cycles", write ? "write" : "read", address, waited));
          break;
        end
      end
      @(negedge pclk);
      psel = 0;
      penable = 0;
    end
    apb_busy = 0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 0);
    bit [31:0] read_data;
    bit slave_error;
    bit completed;
    apb_transfer(1, address, data, read_data, slave_error, completed);
    if (!completed) begin
      error($sformatf("APB write at %h cut short", address));
    end else if (slave_error != expect_error) begin
      error($sformatf("APB write at %h: pslverr %0d, expected %0d", address, slave_error, expect_error));
    end
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 0);
    bit slave_error;
    bit completed;
    apb_transfer(0, address, 0, data, slave_error, completed);
    if (!completed) begin
      error($sformatf("APB read at %h cut short", address));
    end else if (slave_error != expect_error) begin
      error($sformatf("APB read at %h: pslverr %0d, expected %0d", address, slave_error, expect_error));
    end
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF,
                            string what = "");
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      error($sformatf("%s register %h read %h, expected %h (mask %h)", what, address, data, expected, mask));
    end
  endtask

  // Pending configuration of every column, then COMMIT
  task automatic configure(column_config_t column_config[4]);
    for (int c = 0; c < 4; c++) begin
      apb_write(ADDR_COLUMN + 12'(4 * c), {24'd0, column_config[c]});
    end
    apb_write(ADDR_CONTROL, 32'd1);
  endtask

  task automatic expect_active(column_config_t column_config[4], string what = "");
    for (int c = 0; c < 4; c++) begin
      apb_expect(ADDR_ACTIVE + 12'(4 * c), {24'd0, column_config[c]}, 32'hFFFF_FFFF, what);
    end
  endtask

  task automatic expect_status(bit [31:0] expected, string what = "");
    apb_expect(ADDR_STATUS, expected, 32'h0000_01FF, what);
  endtask

  task automatic clear_status();
    apb_write(ADDR_STATUS, 32'h0000_00FF);
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 0;
    monitor_ignore = 1;
    flush_expectations();
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1;
    monitor_ignore = 0;
  endtask

  task automatic power_on_reset();
    rst_n = 0;
    presetn = 0;
    monitor_ignore = 1;
    wait_cycles(CORE_RESET_CYCLES + 8);
    @(negedge pclk);
    presetn = 1;
    core_reset_release();
    wait_cycles(16);
  endtask

  // ------------------------------------------------------------------
  // Configurations and batches used by the runs

  function automatic void all_disabled(ref column_config_t column_config[4]);
    for (int c = 0; c < 4; c++) begin
      column_config[c] = '0;
    end
  endfunction

  function automatic void plan_config(ref column_config_t column_config[4]);
    for (int c = 0; c < 4; c++) begin
      column_config[c] = make_config(TYPE_INT64, 1, c[0], c[1]);
    end
  endfunction

  // The plan batch: 768 rows of four nullable INT64 columns with nulls in every column
  function automatic rke_batch plan_batch(column_config_t column_config[4]);
    rke_batch batch;
    batch = new_batch(column_config);
    batch.add_random_rows(768, 10);
    for (int c = 0; c < 4; c++) begin
      batch.valid[c][3 + 7 * c] = 0;
    end
    return batch;
  endfunction

  function automatic void print_latencies();
    foreach (latency_by_type[types]) begin
      $display("NOTE worst latency %0d cycles for %s keys", latency_by_type[types], types);
    end
    if (worst_latency >= 0) begin
      $display("NOTE worst fixed-width row %0d cycles at %s", worst_latency, worst_latency_where);
    end
  endfunction

  // ------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    column_config_t column_config[4];
    rke_batch warm;
    rke_batch batch;
    plan_config(column_config);
    configure(column_config);
    warm = new_batch(column_config);
    warm.add_random_rows(40, 20);
    send_batch(warm);
    wait_drained(4000, "warm-up batch");
    batch = plan_batch(column_config);
    send_batch(batch);
    wait_drained(6000, "plan batch");
    expect_active(column_config, "workload");
    expect_status(0, "workload");
    apb_expect(ADDR_BATCHES, 2, 32'hFFFF_FFFF, "workload");
    $display("FIGURE batch_cycles %0d", batch.last_key_cycle - batch.first_key_cycle + 1);
    $display("FIGURE key_latency_cycles %0d", worst_latency);
    print_latencies();
    if (batch.last_key_cycle - batch.first_key_cycle + 1 > BATCH_CYCLES_LIMIT) begin
      error($sformatf("plan batch took %0d cycles from its first key beat, limit %0d",
                      batch.last_key_cycle - batch.first_key_cycle + 1, BATCH_CYCLES_LIMIT));
    end
  endtask

  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    power_on_reset();
    case (test_name)
      "workload": run_workload();
      default: error($sformatf("unknown run %s", test_name));
    endcase
    wait_cycles(20);
    if (errors == 0) begin
      $display("NOTE %s: %0d batches, %0d input beats, %0d key beats, %0d offset beats, %0d cycles", test_name,
               batches_done, input_beats_taken, key_beats_taken, offset_beats_taken, cycle);
      $display("BENCH PASS");
      $finish;
    end
    forever @(clk_sample);
  end

endmodule
