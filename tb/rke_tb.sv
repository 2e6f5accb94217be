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
  localparam int SHORT_BEHIND_FULL_LATENCY = 8;

  // a batch of the rule_break run that has not left after this long is stuck
  localparam int RULE_BREAK_HANG_CYCLES = 2000;

  // floor of the strings run's four columns of 256-byte strings, key bytes a cycle
  localparam real STRING_KEY_RATE_FLOOR = 60.0;

  // cycles after the first key beat that a batch of slices may take beyond its beat count
  localparam int INT32_BATCH_START_ALLOWANCE = 8;
  localparam int INT8_BATCH_START_ALLOWANCE = 4;

  // Edges from the one that takes a batch's last beat to in_tready low, when that beat reveals a fatal error. The
  // partition feed's other KIND checks take 8. The string encoder finds the short slice only at the row that lacks
  // bytes, after encoding the 78 bytes of rows 0 to 2 (17 edges), and the string path's ROWS check, with a
  // fixed-width column ending first, takes 34.
  localparam int SHORT_BYTES_HALT_EDGES = 20;
  localparam int ROWS_HALT_EDGES = 34;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 4;

  // edges counted from the first that samples the reset at its new level
  localparam int RESET_READY_LOW_EDGE = 3;
  localparam int RESET_VALID_LOW_EDGE = 4;
  localparam int RESET_FIRST_BEAT_EDGE = 6;
  localparam int APB_RESET_FROM_EDGE = 3;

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
  bit run_go = 0;
  bit run_done = 0;
  int errors = 0;
  string first_error = "";
  longint watchdog_cycles = 100000;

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

  // +keep_going runs to the end for more evidence; the run still fails
  initial begin
    longint stop_cycle;
    wait (errors > 0);
    if ($test$plusargs("keep_going")) begin
      wait (run_done);
    end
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
        $display("BENCH FAIL %s: watchdog at cycle %0d, %s", test_name, cycle, pending_detail());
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
  rke_batch last_queued;
  beat_t current_beat;
  bit current_valid = 0;
  int pause_left = 0;
  int pause_percent = 0;
  int pause_max = 0;
  int gate_open = 0;
  bit sender_stop = 0;
  bit sender_reset = 1;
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
    last_queued = batch;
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
    if (sender_reset || sender_stop) begin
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
      batch.started = 1;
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
    if (count > 0 && count < 64 && key_position + count <= batch.key.size()) begin
      int row;
      row = row_of_byte(batch, key_position + count - 1);
      if (batch.key_offset[row + 1] != key_position + count) begin
        error($sformatf("batch %0d: partly full key beat of %0d bytes ends inside row %0d (byte %0d of %0d)", batch.id,
                        count, row, key_position + count - batch.key_offset[row], batch.key_length[row]));
      end
    end
    if (!batch.fixed_only() && count > 0 && key_position < batch.key.size()) begin
      int row;
      row = row_of_byte(batch, key_position);
      if ((key_position - batch.key_offset[row]) % 64 != 0) begin
        error($sformatf("batch %0d: with a string column, a key beat starts at byte %0d of row %0d", batch.id,
                        key_position - batch.key_offset[row], row));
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
    if (batch.first_offset_cycle < 0) begin
      batch.first_offset_cycle = cycle;
    end
    batch.last_offset_cycle = cycle;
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
    last_queued = null;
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
      error($sformatf("%s: not drained after %0d cycles: %s", what, limit, pending_detail()));
      wait_cycles(100);
    end
  endtask

  // What is still owed, for a hang
  function automatic string pending_detail();
    string detail;
    detail = $sformatf("%0d beats unsent, %0d input beats taken, the last at cycle %0d, in_tready %0d",
                       send_queue.size() + current_valid, input_beats_taken, last_input_cycle, in_tready);
    if (key_expect.size() > 0) begin
      detail = {detail, $sformatf(", batch %0d keys at byte %0d of %0d", key_expect[0].id, key_position,
                                  key_expect[0].key.size())};
    end
    if (offset_expect.size() > 0) begin
      detail = {detail, $sformatf(", batch %0d offsets at %0d of %0d", offset_expect[0].id, offset_position,
                                  offset_expect[0].rows + 1)};
    end
    return detail;
  endfunction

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

  // The bus is driven by one process; a transfer hands it a request and waits
  bit apb_go = 0;
  bit apb_request_write;
  bit [11:0] apb_request_address;
  bit [31:0] apb_request_data;
  bit apb_request_at_once;
  bit [31:0] apb_result_data;
  bit apb_result_error;
  bit apb_result_completed;

  initial begin
    int waited;
    forever begin
      wait (apb_go);
      apb_result_completed = 0;
      apb_result_error = 0;
      apb_result_data = '0;
      if (!apb_request_at_once) begin
        @(negedge pclk);
      end
      if (presetn) begin
        psel = 1;
        penable = 0;
        pwrite = apb_request_write;
        paddr = apb_request_address;
        pwdata = apb_request_data;
        @(negedge pclk);
        penable = presetn;
        waited = 0;
        while (presetn) begin
          @(pclk_sample);
          if (!presetn) begin
            break;
          end
          if (psel && penable && pready) begin
            apb_result_data = prdata;
            apb_result_error = pslverr;
            apb_result_completed = 1;
            break;
          end
          waited++;
          if (waited > apb_timeout_cycles) begin
            error($sformatf("APB %s at %h: no pready after %0d pclk cycles", apb_request_write ? "write" : "read",
                            apb_request_address, waited));
            break;
          end
        end
        @(negedge pclk);
        psel = 0;
        penable = 0;
      end
      apb_go = 0;
    end
  end

  // One transfer. completed is 0 when presetn cut it.
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                              output bit [31:0] read_data, output bit slave_error, output bit completed,
                              input bit at_once = 0);
    while (apb_busy) begin
      @(pclk_sample);
    end
    apb_busy = 1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request_at_once = at_once;
    apb_go = 1;
    wait (!apb_go);
    read_data = apb_result_data;
    slave_error = apb_result_error;
    completed = apb_result_completed;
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
    end else if (slave_error && data != 0) begin
      error($sformatf("APB read at %h ended with pslverr and read %h, not 0", address, data));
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
  // A pending write must not reach a batch queued earlier, so wait until the last queued batch has started.
  // The interface leaves a COLUMN write free while COMMIT reads 1, so software waits for the earlier commit.
  task automatic configure(column_config_t column_config[4]);
    bit [31:0] control;
    while (last_queued != null && !last_queued.started && !monitor_ignore) begin
      @(clk_sample);
    end
    control = 32'd1;
    while (control[0] && !monitor_ignore) begin
      apb_read(ADDR_CONTROL, control);
    end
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
    sender_reset = 1;
    monitor_ignore = 1;
    flush_expectations();
  endtask

  // The sender is let go ahead of the falling edge that raises rst_n, so a waiting beat is offered from the first cycle
  task automatic rst_n_rise();
    @(clk_sample);
    sender_reset = 0;
    @(negedge clk);
    rst_n = 1;
  endtask

  task automatic core_reset_release();
    rst_n_rise();
    monitor_ignore = 0;
  endtask

  // Both resets together from the start state, each at its minimum length
  task automatic power_on_reset();
    rst_n = 0;
    presetn = 0;
    monitor_ignore = 1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        core_reset_release();
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1;
      end
    join
    wait_cycles(RESET_FIRST_BEAT_EDGE + 4);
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

  function automatic void one_column(ref column_config_t column_config[4], input int c, input column_config_t value);
    all_disabled(column_config);
    column_config[c] = value;
  endfunction

  // Configure, send and check one batch of random rows
  task automatic simple_batch(column_config_t column_config[4], int rows, int null_percent = 10, int string_min = 0,
                              int string_max = 24, bit do_configure = 1);
    rke_batch batch;
    if (do_configure) begin
      configure(column_config);
    end
    batch = new_batch(column_config);
    batch.add_random_rows(rows, null_percent, string_min, string_max);
    send_batch(batch);
  endtask

  function automatic bit bytes_equal(bit [7:0] first[$], bit [7:0] second[$]);
    if (first.size() != second.size()) begin
      return 0;
    end
    foreach (first[i]) begin
      if (first[i] != second[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Known answers worked by hand from the encoding rules
  task automatic model_known_answers();
    column_config_t column_config[4];
    rke_batch batch;
    bit [7:0] bytes[$];
    bit [7:0] expected[$];
    bit [7:0] segment[$];
    bit truncated;
    int checked;
    checked = 0;
    column_config[0] = make_config(TYPE_INT8);
    column_config[1] = make_config(TYPE_INT16, 1, 1, 1);
    column_config[2] = make_config(TYPE_FLOAT32, 1, 0, 1);
    column_config[3] = make_config(TYPE_STRING, 1, 1, 0);
    batch = new_batch(column_config);
    batch.add_fixed(0, 64'h05);
    batch.add_fixed(1, 64'hFFFF);
    batch.add_fixed(2, 64'hBF80_0000);
    bytes = '{8'h61, 8'h00, 8'h62};
    batch.add_string(3, bytes);
    batch.add_fixed(0, 64'hFF);
    batch.add_fixed(1, 64'h1234, 0);
    batch.add_fixed(2, 64'h3F80_0000);
    bytes = '{8'h00};
    batch.add_string(3, bytes, 0);
    batch.set_rows(2);
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 4; c++) begin
        case (r * 4 + c)
          0: expected = '{8'h01, 8'h85};
          1: expected = '{8'hFE, 8'h80, 8'h00};
          2: expected = '{8'hFE, 8'h40, 8'h7F, 8'hFF, 8'hFF};
          3: expected = '{8'h01, 8'h9E, 8'hFF, 8'h00, 8'h9D, 8'hFF, 8'hFF};
          4: expected = '{8'h01, 8'h7F};
          5: expected = '{8'hFF, 8'hFF, 8'hFF};
          6: expected = '{8'hFE, 8'hBF, 8'h80, 8'h00, 8'h00};
          default: expected = '{8'h00};
        endcase
        batch.encode_segment(c, r, segment, truncated);
        if (!bytes_equal(segment, expected)) begin
          error($sformatf("model: row %0d column %0d encodes as %p, expected %p", r, c, segment, expected));
        end
        checked++;
      end
    end
    note($sformatf("model known answers: %0d segments checked", checked));
  endtask

  // Latency of every fixed width, alone and mixed, in the interleave order and single-column runs
  task automatic run_latency();
    column_config_t column_config[4];
    bit [3:0] widths[$];
    rke_batch batch;
    widths = '{TYPE_INT8, TYPE_INT16, TYPE_INT32, TYPE_INT64, TYPE_FLOAT32, TYPE_FLOAT64, TYPE_UINT8, TYPE_UINT16,
               TYPE_UINT32, TYPE_UINT64};
    foreach (widths[i]) begin
      one_column(column_config, i % 4, make_config(widths[i], i[0], i[1], i[2]));
      simple_batch(column_config, (widths[i] == TYPE_INT8 || widths[i] == TYPE_UINT8) ? 320 : 160, 10);
      wait_drained(4000, type_name(widths[i]));
    end

    // an 8-row slice, a pause, then full INT8 beats
    one_column(column_config, 0, make_config(TYPE_INT8));
    configure(column_config);
    batch = new_batch(column_config);
    batch.add_random_rows(8 + 256, 0);
    batch.slice_rows = '{8, 256};
    batch.interleave();
    batch.beats[1].pause_before = 60;
    send_batch(batch);
    wait_drained(4000, "INT8 8-row slice");
    if (batch.worst_latency > LATENCY_LIMIT || batch.worst_latency < 0) begin
      error($sformatf("8-row slice: worst latency %0d", batch.worst_latency));
    end

    // the same with four INT8 columns, whose rows finish out of step with the beats
    for (int c = 0; c < 4; c++) begin
      column_config[c] = make_config(TYPE_INT8, c[0], c[1], 0);
    end
    configure(column_config);
    batch = new_batch(column_config);
    batch.add_random_rows(8 + 512 + 256, 10);
    batch.slice_rows = '{8, 512, 256};
    batch.interleave();
    batch.beats[4 + 2].pause_before = 40;
    send_batch(batch);
    wait_drained(4000, "four INT8 with an 8-row slice");

    // mixed widths in the interleave order
    column_config[0] = make_config(TYPE_INT8, 1, 0, 0);
    column_config[1] = make_config(TYPE_INT16, 1, 1, 0);
    column_config[2] = make_config(TYPE_INT32, 0, 0, 1);
    column_config[3] = make_config(TYPE_INT64, 1, 1, 1);
    simple_batch(column_config, 300, 15);
    wait_drained(4000, "mixed widths");
    for (int c = 0; c < 4; c++) begin
      column_config[c] = make_config(TYPE_INT8, c[0], c[1], 0);
    end
    simple_batch(column_config, 300, 15);
    wait_drained(4000, "four INT8");
    column_config[0] = make_config(TYPE_FLOAT32, 1, 0, 0);
    column_config[1] = make_config(TYPE_UINT8, 0, 0, 0);
    column_config[2] = make_config(TYPE_FLOAT64, 1, 1, 1);
    column_config[3] = make_config(TYPE_INT16, 0, 1, 0);
    simple_batch(column_config, 300, 15);
    wait_drained(4000, "floats and integers");
    column_config[0] = '0;
    column_config[1] = make_config(TYPE_INT8, 0);
    column_config[2] = '0;
    column_config[3] = make_config(TYPE_INT8, 1);
    simple_batch(column_config, 200, 15);
    wait_drained(4000, "two INT8");

    // back to back batches of full INT8 beats, then with pauses
    for (int c = 0; c < 4; c++) begin
      column_config[c] = make_config(TYPE_INT8, 0);
    end
    configure(column_config);
    for (int i = 0; i < 3; i++) begin
      simple_batch(column_config, 128, 0, 0, 0, 0);
    end
    wait_drained(4000, "back-to-back INT8");

    // short batches of 1 to 12 rows back to back, so that the batch's last chunk takes every row
    // count from one to the most a chunk holds: one INT32 column, then four INT16 columns
    one_column(column_config, 1, make_config(TYPE_INT32, 1));
    configure(column_config);
    for (int rows = 1; rows <= 12; rows++) begin
      simple_batch(column_config, rows, 20, 0, 0, 0);
    end
    wait_drained(4000, "short INT32 batches");
    for (int c = 0; c < 4; c++) begin
      column_config[c] = make_config(TYPE_INT16, c[1], c[0], 0);
    end
    configure(column_config);
    for (int rows = 1; rows <= 12; rows++) begin
      simple_batch(column_config, rows, 20, 0, 0, 0);
    end
    wait_drained(4000, "short INT16 batches");

    // Batches of 64 rows and of one row in turn, back to back: each one-row batch reaches the gather
    // while the batch ahead of it still holds the column windows
    all_disabled(column_config);
    column_config[0] = make_config(TYPE_INT64);
    column_config[3] = make_config(TYPE_INT8);
    configure(column_config);
    for (int i = 0; i < 4; i++) begin
      simple_batch(column_config, 64, 0, 0, 0, 0);
      simple_batch(column_config, 1, 0, 0, 0, 0);
    end
    wait_drained(4000, "batches of 64 rows and of one row in turn");
    pause_percent = 30;
    pause_max = 12;
    column_config[0] = make_config(TYPE_INT64, 1);
    column_config[1] = make_config(TYPE_INT8, 1);
    column_config[2] = make_config(TYPE_UINT32, 1);
    column_config[3] = make_config(TYPE_FLOAT64, 1);
    simple_batch(column_config, 200, 15);
    wait_drained(6000, "mixed with pauses");
    pause_percent = 0;

    // The latency table's worst INT8 case: four INT8 columns with validity beats in columns 1
    // and 3, an 8-row first slice so that rows finish out of step with the key beats, column 1's
    // values beats each 3 cycles late so that the other columns' rows wait for it, and a second
    // batch right behind, whose beats the ingress admits while the first batch drains.
    for (int c = 0; c < 4; c++) begin
      column_config[c] = make_config(TYPE_INT8, c[0], c[1], c[0]);
    end
    configure(column_config);
    batch = new_batch(column_config);
    batch.add_random_rows(600, 20);
    batch.slice_rows = '{8};
    batch.interleave();
    foreach (batch.beats[i]) begin
      if (batch.beats[i].dest == 2'd1 && batch.beats[i].user[1:0] == KIND_VALUES) begin
        batch.beats[i].pause_before = 3;
      end
    end
    send_batch(batch);
    simple_batch(column_config, 100, 20, 0, 0, 0);
    wait_drained(4000, "worst INT8 case of the latency table");
    note($sformatf("worst INT8 case of the latency table: worst row %0d cycles", batch.worst_latency));
    if (batch.worst_latency > LATENCY_LIMIT || batch.worst_latency < 0) begin
      error($sformatf("worst INT8 case of the latency table: worst row %0d cycles", batch.worst_latency));
    end

    // A 6-row batch right behind a full INT8 beat in column 0. Its partial word waits in the
    // partition while the gather holds the windows after the batch end, and must reach the
    // segment buffer's head as soon as there is room. The RTL freeze keeps cycle counts, so the
    // count measured at c281aa8 is the bound here.
    one_column(column_config, 0, make_config(TYPE_INT8));
    configure(column_config);
    simple_batch(column_config, 64, 0, 0, 0, 0);
    simple_batch(column_config, 6, 0, 0, 0, 0);
    batch = last_queued;
    wait_drained(4000, "a 6-row batch behind a full beat");
    if (batch.worst_latency > SHORT_BEHIND_FULL_LATENCY || batch.worst_latency < 0) begin
      error($sformatf("6-row batch behind a full beat: worst row %0d cycles, measured %0d at the RTL freeze",
                      batch.worst_latency, SHORT_BEHIND_FULL_LATENCY));
    end
    expect_status(0, "latency");
    print_latencies();
  endtask

  function automatic void random_bytes(ref bit [7:0] bytes[$], input int count, input int zero_percent);
    bytes.delete();
    for (int i = 0; i < count; i++) begin
      bit [7:0] one_byte;
      one_byte = 8'($urandom_range(255, 1));
      if ($urandom_range(99) < zero_percent) begin
        one_byte = 8'h00;
      end
      bytes.push_back(one_byte);
    end
  endfunction

  // Column 1's first 20 rows of a 24-row slice null or empty beside 500-byte strings in column 2. With
  // lead_rows, a slice of that many rows of 8 bytes goes first.
  task automatic rows_without_bytes_batch(bit nullable, string what, int lead_rows = 0, int limit = 2000);
    column_config_t column_config[4];
    rke_batch batch;
    bit [7:0] bytes[$];
    bit [7:0] long_string[$];
    longint start;
    column_config[0] = make_config(TYPE_INT32);
    column_config[1] = make_config(TYPE_STRING, nullable);
    column_config[2] = make_config(TYPE_STRING);
    column_config[3] = '0;
    configure(column_config);
    for (int i = 0; i < 500; i++) begin
      long_string.push_back(8'h41 + 8'(i % 8));
    end
    batch = new_batch(column_config);
    for (int r = 0; r < lead_rows + 24; r++) begin
      batch.add_fixed(0, r);
      bytes.delete();
      if (r < lead_rows || r >= lead_rows + 20) begin
        random_bytes(bytes, 8, 0);
      end
      batch.add_string(1, bytes, bytes.size() > 0 || !nullable);
      batch.add_string(2, long_string);
    end
    batch.set_rows(lead_rows + 24);
    if (lead_rows > 0) begin
      batch.slice_rows = '{lead_rows, 24};
    end
    send_batch(batch);
    start = cycle;
    wait_drained(limit, what);
    if (key_expect.size() == 0 && offset_expect.size() == 0) begin
      note($sformatf("%s: drained %0d cycles after queueing", what, cycle - start));
    end
    expect_status(0, what);
    recover_after_hang(what);
  endtask

  // Strings: escapes, full slices, the interleave rule's worst case, throughput, empty slices, truncation, rows
  // without bytes beside long strings
  task automatic run_strings();
    column_config_t column_config[4];
    rke_batch batch;
    bit [7:0] bytes[$];
    real rate;
    int key_bytes;
    model_known_answers();

    // escapes, nonzero first offsets and null rows with bytes, in full 512-row slices back to back
    column_config[0] = make_config(TYPE_STRING, 1, 0, 0);
    column_config[1] = make_config(TYPE_INT32, 1, 1, 0);
    column_config[2] = make_config(TYPE_STRING, 0, 1, 1);
    column_config[3] = '0;
    configure(column_config);
    batch = new_batch(column_config);
    batch.set_first_offset(0, 5);
    batch.set_first_offset(2, 300);
    batch.add_random_rows(1024, 15, 0, 12, 20);
    send_batch(batch);
    batch = new_batch(column_config);
    batch.add_random_rows(512, 15, 0, 12, 20);
    send_batch(batch);
    wait_drained(8000, "string slices");

    // long strings against INT64, the interleave rule's worst case
    column_config[0] = make_config(TYPE_STRING, 1, 0, 1);
    column_config[1] = make_config(TYPE_INT64, 1, 0, 0);
    column_config[2] = '0;
    column_config[3] = '0;
    configure(column_config);
    batch = new_batch(column_config);
    batch.add_random_rows(1024, 5, 16, 40, 3);
    send_batch(batch);
    wait_drained(8000, "long strings against INT64");

    // four string columns of 256-byte strings: the stream is input bound at 64 bytes a cycle
    for (int c = 0; c < 4; c++) begin
      column_config[c] = make_config(TYPE_STRING, 0, c[0], 0);
    end
    configure(column_config);
    batch = new_batch(column_config);
    batch.add_random_rows(96, 0, 256, 256, 0);
    send_batch(batch);
    wait_drained(8000, "256-byte strings");
    key_bytes = batch.key.size();
    rate = real'(key_bytes) / real'(batch.last_key_cycle - batch.first_key_cycle + 1);
    $display("NOTE 256-byte strings in four columns: %0d key bytes in %0d cycles, %0.2f key bytes a cycle %s",
             key_bytes, batch.last_key_cycle - batch.first_key_cycle + 1, rate,
             $sformatf("(at least %0.0f)", STRING_KEY_RATE_FLOOR));
    $display("NOTE 256-byte strings in four columns: %0d input beats, rows complete at the input from cycle %0d to %0d",
             batch.beats.size(), batch.input_cycle[0], batch.input_cycle[batch.rows - 1]);
    if (rate < STRING_KEY_RATE_FLOOR) begin
      error($sformatf("256-byte strings in four columns: %0.2f key bytes a cycle, at least %0.0f expected", rate,
                      STRING_KEY_RATE_FLOOR));
    end

    // a string slice with no string bytes, and a batch with none at all
    column_config[0] = make_config(TYPE_STRING, 1, 0, 0);
    column_config[1] = make_config(TYPE_INT16, 0, 0, 0);
    column_config[2] = '0;
    column_config[3] = make_config(TYPE_STRING, 0, 1, 0);
    configure(column_config);
    batch = new_batch(column_config);
    for (int r = 0; r < 12; r++) begin
      bit [7:0] no_bytes[$];
      if (r >= 3 && r < 8) begin
        batch.add_string(0, no_bytes, r[0]);
        batch.add_string(3, no_bytes);
      end else begin
        random_bytes(bytes, $urandom_range(20, 1), 10);
        batch.add_string(0, bytes, 1);
        random_bytes(bytes, $urandom_range(20, 1), 10);
        batch.add_string(3, bytes);
      end
      batch.add_fixed(1, $urandom());
    end
    batch.set_rows(12);
    batch.slice_rows = '{3, 5, 4};
    send_batch(batch);
    batch = new_batch(column_config);
    for (int r = 0; r < 40; r++) begin
      bit [7:0] no_bytes[$];
      batch.add_string(0, no_bytes, r[1]);
      batch.add_string(3, no_bytes);
      batch.add_fixed(1, $urandom());
    end
    batch.set_rows(40);
    send_batch(batch);
    wait_drained(4000, "string slices without bytes");

    // Slices of a nullable string column without string bytes, of three sizes. The column encodes a
    // row a cycle, so the next two slices' validity and offsets arrive while the first is encoded.
    column_config[0] = '0;
    column_config[1] = make_config(TYPE_STRING, 1, 0, 1);
    column_config[2] = make_config(TYPE_INT16, 0, 1, 0);
    column_config[3] = '0;
    configure(column_config);
    batch = new_batch(column_config);
    for (int r = 0; r < 1000; r++) begin
      bit [7:0] no_bytes[$];
      batch.add_string(1, no_bytes, $urandom_range(1));
      batch.add_fixed(2, $urandom());
    end
    batch.set_rows(1000);
    batch.slice_rows = '{400, 300, 300};
    send_batch(batch);
    wait_drained(4000, "string slices without bytes, staged ahead");
    expect_status(0, "strings before truncation");

    // truncation: 4,093 bytes fit exactly, longer strings are cut at whole escapes
    column_config[0] = make_config(TYPE_STRING, 0, 0, 0);
    column_config[1] = make_config(TYPE_INT8, 0, 0, 0);
    column_config[2] = make_config(TYPE_STRING, 1, 1, 1);
    column_config[3] = '0;
    configure(column_config);
    batch = new_batch(column_config);
    for (int r = 0; r < 4; r++) begin
      random_bytes(bytes, r == 1 ? 4093 : 30, 0);
      batch.add_string(0, bytes);
      batch.add_fixed(1, r);
      random_bytes(bytes, r == 2 ? 2047 : 10, 0);
      for (int i = 0; i < 2046 && i < bytes.size(); i += (r == 2) ? 1 : 2) begin
        bytes[i] = 8'h00;
      end
      batch.add_string(2, bytes);
    end
    batch.set_rows(4);
    send_batch(batch);
    wait_drained(4000, "longest strings that fit");
    if (batch.flag || batch.key_length[1] != 4096 + 2 + 18) begin
      error($sformatf("model: strings that fit taken as truncated (flag %0d, row 1 key %0d bytes)", batch.flag,
                      batch.key_length[1]));
    end
    begin
      bit [7:0] segment[$];
      bit truncated;
      batch.encode_segment(2, 2, segment, truncated);
      if (truncated || segment.size() != 4096) begin
        error($sformatf("model: escaped string of 4,093 bytes gives a segment of %0d bytes", segment.size()));
      end
    end
    expect_status(0, "strings that fit");
    batch = new_batch(column_config);
    for (int r = 0; r < 5; r++) begin
      random_bytes(bytes, r == 0 ? 4094 : (r == 2 ? 5000 : 20), r == 2 ? 5 : 0);
      if (r == 1) begin
        random_bytes(bytes, 4100, 0);
        bytes[4092] = 8'h00;
      end
      batch.add_string(0, bytes);
      batch.add_fixed(1, r);
      random_bytes(bytes, r == 3 ? 4200 : 8, 30);
      batch.add_string(2, bytes, 1);
    end
    batch.set_rows(5);
    send_batch(batch);
    wait_drained(6000, "truncated strings");
    begin
      bit [7:0] segment[$];
      bit truncated;
      batch.encode_segment(0, 1, segment, truncated);
      if (!batch.flag || !truncated || segment.size() != 4095) begin
        error($sformatf("model: truncation case not built as planned (flag %0d, segment %0d bytes)", batch.flag,
                        segment.size()));
      end
    end
    expect_status(32'h1 << STATUS_TRUNCATED, "after a truncated string");
    clear_status();
    expect_status(0, "after clearing TRUNCATED");
    batch = new_batch(column_config);
    batch.add_random_rows(20, 10, 0, 30);
    send_batch(batch);
    wait_drained(4000, "after truncation");
    expect_status(0, "strings");

    // null rows, then empty strings, beside long strings
    rows_without_bytes_batch(1, "null rows beside 500-byte strings");
    rows_without_bytes_batch(0, "empty strings beside 500-byte strings");

    // null rows at a second slice's start
    rows_without_bytes_batch(1, "null rows at a second slice's start", 8, 3000);
  endtask

  // Both output streams stalled at random, alone and together, then held for long
  task automatic backpressure_batches(string what);
    column_config_t column_config[4];
    column_config[0] = make_config(TYPE_INT64, 1, 0, 0);
    column_config[1] = make_config(TYPE_INT16, 1, 1, 1);
    column_config[2] = make_config(TYPE_FLOAT32, 0, 0, 0);
    column_config[3] = make_config(TYPE_UINT8, 1, 0, 1);
    simple_batch(column_config, 300, 10);
    column_config[1] = make_config(TYPE_STRING, 1, 0, 0);
    simple_batch(column_config, 200, 10, 0, 40);
    for (int c = 0; c < 4; c++) begin
      column_config[c] = make_config(TYPE_INT8, 0, c[0], 0);
    end
    simple_batch(column_config, 256, 0);
    wait_drained(20000, what);
  endtask

  task automatic run_backpressure();
    column_config_t column_config[4];
    longint stalled_from;
    key_ready_percent = 35;
    backpressure_batches("keys stalled");
    key_ready_percent = 100;
    offset_ready_percent = 25;
    backpressure_batches("offsets stalled");
    key_ready_percent = 50;
    offset_ready_percent = 50;
    backpressure_batches("both stalled");

    // long stalls: the block fills and stops taking input, then drains without loss
    plan_config(column_config);
    key_ready_percent = 100;
    offset_ready_percent = 0;
    simple_batch(column_config, 1500, 10);
    wait_cycles(2500);
    offset_ready_percent = 100;
    wait_drained(8000, "offsets held");
    key_ready_percent = 0;
    offset_ready_percent = 100;
    simple_batch(column_config, 1500, 10, 0, 0, 0);
    wait_cycles(2500);
    if (key_beats_taken == 0) begin
      error("no key beat left");
    end
    key_ready_percent = 100;
    wait_drained(8000, "keys held");
    key_ready_percent = 0;
    offset_ready_percent = 0;
    simple_batch(column_config, 400, 10, 0, 0, 0);
    wait_cycles(1500);
    key_ready_percent = 30;
    offset_ready_percent = 30;
    wait_drained(12000, "both held");

    // String keys of one length (105 and 258 bytes) while the offsets are held: the rows pile up
    // in one run of that length, whose offsets then leave four a beat
    all_disabled(column_config);
    column_config[0] = make_config(TYPE_STRING, 0, 0, 0);
    column_config[2] = make_config(TYPE_INT32, 1, 1, 0);
    configure(column_config);
    key_ready_percent = 100;
    for (int i = 0; i < 2; i++) begin
      rke_batch batch;
      offset_ready_percent = 0;
      batch = new_batch(column_config);
      batch.add_random_rows(i == 0 ? 120 : 60, 10, i == 0 ? 97 : 250, i == 0 ? 97 : 250, 0);
      send_batch(batch);
      wait_cycles(200);
      offset_ready_percent = 100;
      wait_drained(4000, "keys of one length with the offsets held");
      if (batch.key_length[0] != (i == 0 ? 105 : 258)) begin
        error($sformatf("keys of one length: %0d bytes, not as planned", batch.key_length[0]));
      end
    end
    key_ready_percent = 100;
    offset_ready_percent = 100;
    expect_status(0, "backpressure");
  endtask

  // Configuration changes between back-to-back batches
  task automatic run_config_change();
    column_config_t plans[5][4];
    column_config_t column_config[4];
    column_config_t pending_config[4];
    rke_batch batch;
    bit [31:0] data;
    plans[0][0] = make_config(TYPE_INT64, 0, 0, 0);
    plans[0][1] = make_config(TYPE_INT32, 1, 1, 1);
    plans[0][2] = make_config(TYPE_STRING, 1, 0, 0);
    plans[0][3] = make_config(TYPE_FLOAT32, 1, 0, 1);
    plans[1][0] = make_config(TYPE_INT32, 1, 1, 0);
    plans[1][1] = make_config(TYPE_STRING, 1, 0, 1);
    plans[1][2] = '0;
    plans[1][3] = make_config(TYPE_FLOAT64, 1, 1, 1);
    plans[2][0] = make_config(TYPE_INT8, 1, 0, 1);
    plans[2][1] = make_config(TYPE_INT8, 0, 1, 0);
    plans[2][2] = make_config(TYPE_UINT16, 1, 1, 0);
    plans[2][3] = make_config(TYPE_INT8, 1, 0, 0);
    plans[3][0] = make_config(TYPE_STRING, 1, 1, 1);
    plans[3][1] = make_config(TYPE_UINT64, 1, 0, 0);
    plans[3][2] = make_config(TYPE_INT64, 1, 0, 1);
    plans[3][3] = make_config(TYPE_STRING, 0, 1, 0);
    plans[4][0] = make_config(TYPE_INT64, 1, 1, 1);
    plans[4][1] = make_config(TYPE_INT32, 1, 0, 0);
    plans[4][2] = make_config(TYPE_STRING, 1, 1, 1);
    plans[4][3] = make_config(TYPE_FLOAT32, 1, 1, 0);

    // each batch's last beat waits for the next configuration's COMMIT
    configure(plans[0]);
    batch = new_batch(plans[0]);
    batch.add_random_rows(150, 15);
    batch.interleave();
    batch.beats[batch.beats.size() - 1].gate = 1;
    send_batch(batch);
    for (int i = 1; i < 5; i++) begin
      configure(plans[i]);
      apb_expect(ADDR_CONTROL, 1, 32'h1, "COMMIT pending");
      expect_active(plans[i - 1], "before the batch start");
      batch = new_batch(plans[i]);
      batch.add_random_rows(150, 15);
      batch.interleave();
      if (i < 4) begin
        batch.beats[batch.beats.size() - 1].gate = i + 1;
      end
      send_batch(batch);
      gate_open = i;
    end
    wait_drained(8000, "back-to-back configurations");
    apb_expect(ADDR_CONTROL, 0, 32'h1, "COMMIT applied");
    expect_active(plans[4], "after the last commit");

    // a batch between two COLUMN writes runs on the complete old configuration
    apb_write(ADDR_COLUMN, {24'd0, plans[1][0]});
    batch = new_batch(plans[4]);
    batch.add_random_rows(100, 15);
    send_batch(batch);
    wait_drained(4000, "batch between COLUMN writes");
    expect_active(plans[4], "uncommitted write");
    apb_expect(ADDR_COLUMN, {24'd0, plans[1][0]}, 32'hFFFF_FFFF, "pending COLUMN0");
    apb_expect(ADDR_CONTROL, 0, 32'h1, "no COMMIT");
    for (int c = 1; c < 4; c++) begin
      apb_write(ADDR_COLUMN + 12'(4 * c), {24'd0, plans[1][c]});
    end
    apb_write(ADDR_CONTROL, 32'd1);
    batch = new_batch(plans[1]);
    batch.add_random_rows(100, 15);
    send_batch(batch);
    wait_drained(4000, "after the COMMIT");
    expect_active(plans[1], "after the COMMIT");

    // a type above 10 is refused and changes nothing; unused addresses answer with an error
    apb_write(ADDR_COLUMN + 12'h8, 32'h0000_00B1, 1);
    apb_expect(ADDR_COLUMN + 12'h8, {24'd0, plans[1][2]}, 32'hFFFF_FFFF, "refused type");
    apb_read(12'h030, data, 1);
    if (data != 0) begin
      error($sformatf("unused address 030 read %h", data));
    end
    apb_read(12'hFFC, data, 1);
    apb_write(12'h044, 32'hFFFF_FFFF, 1);
    apb_write(ADDR_CONTROL, 32'd0);
    apb_expect(ADDR_CONTROL, 0, 32'h1, "CONTROL written 0");

    // read-only registers take writes without effect; only pwdata[7:0] is used
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_BATCHES, 32'h0);
    apb_write(ADDR_ACTIVE + 12'h4, 32'h0);
    apb_expect(ADDR_BATCHES, 7, 32'hFFFF_FFFF, "BATCHES after a write");
    apb_write(ADDR_COLUMN + 12'hC, {24'hFFFF_FF, plans[1][3]});
    apb_expect(ADDR_COLUMN + 12'hC, {24'd0, plans[1][3]}, 32'hFFFF_FFFF, "COLUMN3 with high write bits");
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_active(plans[1], "after refused writes");
    column_config = plans[1];
    simple_batch(column_config, 60, 15, 0, 24, 0);
    wait_drained(4000, "after refused writes");
    apb_expect(ADDR_BATCHES, 8, 32'hFFFF_FFFF, "BATCHES");
    expect_status(0, "config_change");
  endtask

  // A sender that leads by more than one slice sets LEAD and still gets correct keys
  task automatic run_rule_break();
    column_config_t column_config[4];
    rke_batch batch;
    all_disabled(column_config);
    column_config[0] = make_config(TYPE_INT64);
    column_config[1] = make_config(TYPE_INT64, 0, 1, 0);
    configure(column_config);

    // one slice of lead is legal
    batch = new_batch(column_config);
    batch.add_random_rows(64, 0);
    batch.slice_rows = '{8, 8, 8, 8, 8, 8, 8, 8};
    batch.interleave(0, 2);
    send_batch(batch);
    wait_drained(4000, "one slice of lead");
    expect_status(0, "one slice of lead");

    // a beat after two completed slices of lead
    batch = new_batch(column_config);
    batch.add_random_rows(64, 0);
    batch.slice_rows = '{8, 8, 8, 8, 8, 8, 8, 8};
    batch.interleave(0, 3);
    send_batch(batch);
    wait_drained(4000, "two slices of lead");
    expect_status(32'h1 << STATUS_LEAD, "two slices of lead");
    clear_status();
    expect_status(0, "LEAD cleared");

    // column after column, with a string column
    column_config[2] = make_config(TYPE_STRING, 1, 0, 0);
    configure(column_config);
    batch = new_batch(column_config);
    batch.add_random_rows(48, 10, 0, 8);
    batch.slice_rows = '{8, 8, 8, 8, 8, 8};
    batch.column_order();
    send_batch(batch);
    wait_drained(4000, "column after column");
    expect_status(32'h1 << STATUS_LEAD, "column after column");
    clear_status();
    simple_batch(column_config, 100, 10, 0, 8, 0);
    wait_drained(4000, "after the rule break");
    expect_status(0, "rule_break");

    // Column 0 up to two slices of 13 rows ahead of column 1, which is less than LEAD needs. Each slice of a
    // column is a full and a 40-byte values beat, so column 0 holds a partly full segment word while it waits.
    all_disabled(column_config);
    column_config[0] = make_config(TYPE_INT64);
    column_config[1] = make_config(TYPE_INT64);
    configure(column_config);
    batch = new_batch(column_config);
    batch.add_random_rows(39, 0);
    batch.slice_rows = '{13, 13, 13};
    if (!batch.column_sequence('{0, 0, 0, 0, 1, 1, 0, 0, 1, 1, 1, 1})) begin
      error("two slices ahead without LEAD: the beat order does not fit the slices");
    end
    send_batch(batch);
    wait_drained(RULE_BREAK_HANG_CYCLES, "two slices ahead without LEAD");
    expect_status(0, "two slices ahead without LEAD");
    recover_after_hang("two slices ahead without LEAD");

    // four INT8 columns column after column in 16 one-beat slices of 4 rows
    for (int c = 0; c < 4; c++) begin
      column_config[c] = make_config(TYPE_INT8);
    end
    configure(column_config);
    batch = new_batch(column_config);
    batch.add_random_rows(64, 0);
    batch.slice_rows = '{4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4};
    begin
      int order[$];
      for (int c = 0; c < 4; c++) begin
        for (int beat = 0; beat < 16; beat++) begin
          order.push_back(c);
        end
      end
      if (!batch.column_sequence(order)) begin
        error("four INT8 columns column after column: the beat order does not fit the slices");
      end
    end
    send_batch(batch);
    wait_drained(RULE_BREAK_HANG_CYCLES, "four INT8 columns column after column");
    expect_status(32'h1 << STATUS_LEAD, "four INT8 columns column after column");
    clear_status();
  endtask

  // With +keep_going a run goes on after a hang, so rst_n first clears the stuck batch
  task automatic recover_after_hang(string what);
    if (send_queue.size() > 0 || current_valid || key_expect.size() > 0 || offset_expect.size() > 0) begin
      note($sformatf("%s: core reset to clear the stuck batch", what));
      core_reset_pulse();
      wait_cycles(RESET_FIRST_BEAT_EDGE);
    end
  endtask

  // IEEE total order, worked without the encoding's bit tricks; 0 for pairs it leaves unordered
  function automatic int float_order(bit [63:0] first, bit [63:0] second);
    int first_class;
    int second_class;
    real first_real;
    real second_real;
    first_class = (first[62:52] == 11'h7FF && first[51:0] != 0) ? (first[63] ? 0 : 2) : 1;
    second_class = (second[62:52] == 11'h7FF && second[51:0] != 0) ? (second[63] ? 0 : 2) : 1;
    if (first_class != second_class) begin
      return first_class < second_class ? -1 : 1;
    end
    if (first_class != 1) begin
      return 0;
    end
    first_real = $bitstoreal(first);
    second_real = $bitstoreal(second);
    if (first_real < second_real) begin
      return -1;
    end
    if (first_real > second_real) begin
      return 1;
    end
    if (first_real == 0.0 && first[63] != second[63]) begin
      return first[63] ? -1 : 1;
    end
    return 0;
  endfunction

  function automatic int memcmp(bit [7:0] first[$], bit [7:0] second[$]);
    for (int i = 0; i < first.size() && i < second.size(); i++) begin
      if (first[i] != second[i]) begin
        return first[i] < second[i] ? -1 : 1;
      end
    end
    if (first.size() == second.size()) begin
      return 0;
    end
    return first.size() < second.size() ? -1 : 1;
  endfunction

  // Special values: zeros, infinities, subnormals, NaNs of both signs, in every order and null placement
  task automatic run_floats();
    column_config_t column_config[4];
    rke_batch batch;
    bit [63:0] doubles[$];
    bit [63:0] singles[$];
    int pairs;
    doubles = '{64'h0000_0000_0000_0000, 64'h8000_0000_0000_0000, 64'h7FF0_0000_0000_0000, 64'hFFF0_0000_0000_0000,
                64'h0000_0000_0000_0001, 64'h8000_0000_0000_0001, 64'h000F_FFFF_FFFF_FFFF, 64'h800F_FFFF_FFFF_FFFF,
                64'h0010_0000_0000_0000, 64'h8010_0000_0000_0000, 64'h3FF0_0000_0000_0000, 64'hBFF0_0000_0000_0000,
                64'h7FEF_FFFF_FFFF_FFFF, 64'hFFEF_FFFF_FFFF_FFFF, 64'h7FF8_0000_0000_0000, 64'hFFF8_0000_0000_0000,
                64'h7FF0_0000_0000_0001, 64'hFFF0_0000_0000_0001, 64'h7FFF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF,
                64'h4004_0000_0000_0000, 64'hC004_0000_0000_0000};
    singles = '{64'h0000_0000, 64'h8000_0000, 64'h7F80_0000, 64'hFF80_0000, 64'h0000_0001, 64'h8000_0001,
                64'h007F_FFFF, 64'h807F_FFFF, 64'h0080_0000, 64'h8080_0000, 64'h3F80_0000, 64'hBF80_0000,
                64'h7F7F_FFFF, 64'hFF7F_FFFF, 64'h7FC0_0000, 64'hFFC0_0000, 64'h7F80_0001, 64'hFF80_0001,
                64'h7FFF_FFFF, 64'hFFFF_FFFF, 64'h4020_0000, 64'hC020_0000};

    // the model's order against the IEEE total order, in every order and null placement
    for (int c = 0; c < 4; c++) begin
      column_config[c] = make_config(TYPE_FLOAT64, 1, c[0], c[1]);
    end
    batch = new_batch(column_config);
    foreach (doubles[i]) begin
      for (int c = 0; c < 4; c++) begin
        batch.add_fixed(c, doubles[i], 1);
      end
    end
    for (int c = 0; c < 4; c++) begin
      batch.add_fixed(c, 64'h3FF0_0000_0000_0000, 0);
    end
    batch.set_rows(doubles.size() + 1);
    pairs = 0;
    for (int c = 0; c < 4; c++) begin
      for (int a = 0; a < batch.rows; a++) begin
        for (int b = 0; b < batch.rows; b++) begin
          bit [7:0] first[$];
          bit [7:0] second[$];
          bit truncated;
          int expected;
          if (a == doubles.size() || b == doubles.size()) begin
            expected = (a == b) ? 0 : (((a == doubles.size()) ^ column_config[c].nulls_last) ? -1 : 1);
          end else begin
            expected = float_order(doubles[a], doubles[b]);
            if (column_config[c].descending) begin
              expected = -expected;
            end
          end
          if (expected == 0) begin
            continue;
          end
          batch.encode_segment(c, a, first, truncated);
          batch.encode_segment(c, b, second, truncated);
          pairs++;
          if (memcmp(first, second) != expected) begin
            error($sformatf("model: column %0d orders %h against %h as %0d, expected %0d", c, doubles[a], doubles[b],
                            memcmp(first, second), expected));
          end
        end
      end
    end
    note($sformatf("model order: %0d pairs checked against the IEEE total order", pairs));

    // the same values in shuffled rows with nulls through the block
    configure(column_config);
    for (int copy = 0; copy < 2; copy++) begin
      batch = new_batch(column_config);
      for (int r = 0; r < 3 * doubles.size(); r++) begin
        for (int c = 0; c < 4; c++) begin
          batch.add_fixed(c, doubles[(r * (2 * c + 1) + copy) % doubles.size()], ((r + c) % 5) != 2);
        end
      end
      batch.set_rows(3 * doubles.size());
      send_batch(batch);
    end
    wait_drained(4000, "FLOAT64");
    for (int c = 0; c < 4; c++) begin
      column_config[c] = make_config(TYPE_FLOAT32, 1, c[1], c[0]);
    end
    configure(column_config);
    batch = new_batch(column_config);
    for (int r = 0; r < 3 * singles.size(); r++) begin
      for (int c = 0; c < 4; c++) begin
        batch.add_fixed(c, singles[(r * (2 * c + 1) + c) % singles.size()], ((r + c) % 4) != 1);
      end
    end
    batch.set_rows(3 * singles.size());
    send_batch(batch);
    wait_drained(4000, "FLOAT32");
    column_config[0] = make_config(TYPE_FLOAT32, 0, 1, 0);
    column_config[1] = make_config(TYPE_FLOAT64, 1, 0, 1);
    column_config[2] = '0;
    column_config[3] = make_config(TYPE_FLOAT32, 1, 0, 0);
    configure(column_config);
    batch = new_batch(column_config);
    for (int r = 0; r < 2 * singles.size(); r++) begin
      batch.add_fixed(0, singles[r % singles.size()], 1);
      batch.add_fixed(1, doubles[(r * 3) % doubles.size()], r % 3 != 0);
      batch.add_fixed(3, singles[(r * 5 + 1) % singles.size()], r % 4 != 0);
    end
    batch.set_rows(2 * singles.size());
    send_batch(batch);
    wait_drained(4000, "mixed floats");
    expect_status(0, "floats");
  endtask

  function automatic beat_t raw_beat(int c, bit [1:0] kind, int byte_count, bit last = 0, bit batch_end = 0,
                                     bit [7:0] fill = 8'h11);
    beat_t beat;
    beat.data = '0;
    beat.keep = '0;
    for (int j = 0; j < byte_count && j < 64; j++) begin
      beat.data[8*j +: 8] = fill + 8'(j);
      beat.keep[j] = 1;
    end
    beat.dest = c[1:0];
    beat.user = {batch_end, kind};
    beat.last = last;
    beat.batch = -1;
    beat.column_rows = 0;
    beat.column_partial = 0;
    beat.rows_done = 0;
    beat.gate = 0;
    beat.pause_before = 0;
    return beat;
  endfunction

  function automatic beat_t offsets_beat(int c, bit [31:0] offsets[$], bit last = 0, bit batch_end = 0);
    beat_t beat;
    beat = raw_beat(c, KIND_OFFSETS, 0, last, batch_end);
    foreach (offsets[k]) begin
      beat.data[32*k +: 32] = offsets[k];
      beat.keep[4*k +: 4] = 4'hF;
    end
    return beat;
  endfunction

  // Core reset at its minimum length
  task automatic core_reset_pulse(int length = CORE_RESET_CYCLES);
    core_reset_assert();
    repeat (length - 1) @(negedge clk);
    core_reset_release();
  endtask

  // One fatal input error: recovery check, the bad beats, then STATUS, HALTED and a stopped input
  task automatic error_case(string name, column_config_t column_config[4], beat_t bad[$], int status_bit,
                            bit [31:0] ignore_mask = 0);
    bit [31:0] status;
    int polls;
    longint start;
    int good_batch;
    core_reset_pulse();
    wait_cycles(RESET_FIRST_BEAT_EDGE);
    expect_status(0, {name, ": after reset"});
    configure(column_config);
    good_batch = column_config[0].enable || column_config[1].enable || column_config[2].enable || column_config[3].enable;
    if (good_batch) begin
      simple_batch(column_config, 20, 10, 0, 8, 0);
      wait_drained(4000, {name, ": good batch"});
    end
    monitor_ignore = 1;
    foreach (bad[i]) begin
      send_raw(bad[i]);
    end
    status = 0;
    polls = 0;
    while (!status[STATUS_HALTED] && polls < 20) begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end

    // beats offered after HALTED must wait for ever
    for (int i = 0; i < 8; i++) begin
      send_raw(raw_beat(0, KIND_VALUES, 64));
    end
    wait_cycles(8);
    apb_read(ADDR_STATUS, status);
    if ((status & ~ignore_mask & 32'h1FF) != ((32'h1 << status_bit) | (32'h1 << STATUS_HALTED))) begin
      error($sformatf("%s: STATUS %h, expected bit %0d and HALTED", name, status, status_bit));
    end
    start = cycle;
    while (cycle - start < 300) begin
      @(clk_sample);
      if (in_tready) begin
        error($sformatf("%s: in_tready high after HALTED", name));
        break;
      end
      if (cycle - start > 200 && (key_tvalid || off_tvalid)) begin
        error($sformatf("%s: output stream still active 200 cycles after HALTED", name));
        break;
      end
    end
    if (send_queue.size() == 0 && !current_valid) begin
      error($sformatf("%s: every beat was taken after the error", name));
    end
    apb_expect(ADDR_BATCHES, good_batch, 32'hFFFF_FFFF, {name, ": BATCHES"});
    apb_expect(ADDR_STATUS, status, 32'h1FF, {name, ": STATUS held"});
    apb_write(ADDR_STATUS, 32'h1FF);
    apb_expect(ADDR_STATUS, 32'h1 << STATUS_HALTED, 32'h1FF, {name, ": after a write to clear STATUS"});
    start = cycle;
    while (cycle - start < 50) begin
      @(clk_sample);
      if (in_tready) begin
        error($sformatf("%s: in_tready high after the error bits were cleared", name));
        break;
      end
    end
    note($sformatf("%s: STATUS %h", name, status));
  endtask

  // A fatal error in a batch's last beat, with no beat offered after it. STATUS must hold the error and HALTED,
  // and in_tready must be low from at most bound edges after the edge that takes that beat.
  task automatic halt_timing_case(string name, column_config_t column_config[4], beat_t bad[$], int status_bit,
                                  int bound, string beat_name);
    bit [31:0] status;
    longint taken;
    longint last_ready;
    longint last_output;
    int ready_edge;
    int idle_edge;
    core_reset_pulse();
    wait_cycles(RESET_FIRST_BEAT_EDGE);
    expect_status(0, {name, ": after reset"});
    configure(column_config);
    monitor_ignore = 1;
    foreach (bad[i]) begin
      send_raw(bad[i]);
    end
    wait_sent(400);
    taken = last_input_cycle;
    last_ready = -1;
    last_output = -1;
    while (cycle < taken + bound + 200) begin
      @(clk_sample);
      if (in_tready) begin
        last_ready = cycle;
      end
      if (key_tvalid || off_tvalid) begin
        last_output = cycle;
      end
    end
    ready_edge = (last_ready < taken) ? 0 : int'(last_ready - taken + 1);
    idle_edge = (last_output < taken) ? 0 : int'(last_output - taken + 1);
    if (ready_edge > bound) begin
      error($sformatf("%s: in_tready high %0d edges after the edge that took %s, low from edge %0d at the latest %s",
                      name, ready_edge - 1, beat_name, bound, $sformatf("(outputs idle from edge %0d)", idle_edge)));
    end else begin
      note($sformatf("%s: in_tready low from edge %0d after the edge that took %s, at most %0d %s", name, ready_edge,
                     beat_name, bound, $sformatf("(outputs idle from edge %0d)", idle_edge)));
    end
    if (key_tvalid || off_tvalid) begin
      error($sformatf("%s: output stream still active %0d cycles after %s", name, cycle - taken, beat_name));
    end
    apb_read(ADDR_STATUS, status);
    if ((status & 32'h1FF) != ((32'h1 << status_bit) | (32'h1 << STATUS_HALTED))) begin
      error($sformatf("%s: STATUS %h, expected bit %0d and HALTED", name, status, status_bit));
    end
    apb_expect(ADDR_BATCHES, 0, 32'hFFFF_FFFF, {name, ": BATCHES"});
    note($sformatf("%s: STATUS %h", name, status));
  endtask

  task automatic run_errors();
    column_config_t column_config[4];
    beat_t bad[$];
    bit [31:0] offsets[$];

    // a beat for a disabled column
    one_column(column_config, 0, make_config(TYPE_INT64));
    bad = '{raw_beat(2, KIND_VALUES, 64)};
    error_case("disabled column", column_config, bad, STATUS_KIND);

    // offsets for a fixed-width column
    one_column(column_config, 1, make_config(TYPE_INT32));
    offsets = '{0, 4, 8};
    bad = '{offsets_beat(1, offsets, 1, 1)};
    error_case("offsets for a fixed-width column", column_config, bad, STATUS_KIND);

    // values before the validity beat of a nullable column
    one_column(column_config, 2, make_config(TYPE_INT16, 1));
    bad = '{raw_beat(2, KIND_VALUES, 16, 1, 1)};
    error_case("values before validity", column_config, bad, STATUS_KIND);

    // a validity beat for a column that is not nullable
    one_column(column_config, 3, make_config(TYPE_INT16, 0));
    bad = '{raw_beat(3, KIND_VALIDITY, 64), raw_beat(3, KIND_VALUES, 16, 1, 1)};
    error_case("validity for a non-nullable column", column_config, bad, STATUS_KIND);

    // a value byte count that is not a multiple of the width
    one_column(column_config, 0, make_config(TYPE_INT32));
    bad = '{raw_beat(0, KIND_VALUES, 6, 1, 1)};
    error_case("partial value", column_config, bad, STATUS_KIND);

    // string bytes for a fixed-width column
    one_column(column_config, 0, make_config(TYPE_INT64));
    bad = '{raw_beat(0, KIND_BYTES, 16, 1, 1)};
    error_case("bytes for a fixed-width column", column_config, bad, STATUS_KIND);

    // a slice of 513 rows
    one_column(column_config, 1, make_config(TYPE_INT8));
    bad.delete();
    for (int i = 0; i < 8; i++) begin
      bad.push_back(raw_beat(1, KIND_VALUES, 64));
    end
    bad.push_back(raw_beat(1, KIND_VALUES, 1, 1, 1));
    error_case("slice of 513 rows", column_config, bad, STATUS_KIND);

    // more offset beats than a slice can hold
    one_column(column_config, 2, make_config(TYPE_STRING));
    bad.delete();
    for (int i = 0; i < 40; i++) begin
      offsets.delete();
      for (int k = 0; k < 16; k++) begin
        offsets.push_back(0);
      end
      bad.push_back(offsets_beat(2, offsets));
    end
    error_case("too many offsets", column_config, bad, STATUS_KIND);

    // values for a string column
    one_column(column_config, 0, make_config(TYPE_STRING));
    bad = '{raw_beat(0, KIND_VALUES, 16, 1, 1)};
    error_case("values for a string column", column_config, bad, STATUS_KIND);

    // string bytes short of what the offsets span
    one_column(column_config, 3, make_config(TYPE_STRING, 1));
    offsets = '{0, 40, 100};
    bad = '{raw_beat(3, KIND_VALIDITY, 64, 0, 0, 8'hFF), offsets_beat(3, offsets), raw_beat(3, KIND_BYTES, 64),
            raw_beat(3, KIND_BYTES, 10, 1, 1)};
    error_case("bytes short of the offsets", column_config, bad, STATUS_KIND);

    // no column enabled
    all_disabled(column_config);
    bad = '{raw_beat(0, KIND_VALUES, 8, 1, 1)};
    error_case("no column enabled", column_config, bad, STATUS_KIND);

    // offsets that decrease within a slice
    one_column(column_config, 1, make_config(TYPE_STRING));
    offsets = '{100, 110, 105, 120};
    bad = '{offsets_beat(1, offsets)};
    error_case("decreasing offsets", column_config, bad, STATUS_OFFSETS);

    // enabled columns with different row counts
    all_disabled(column_config);
    column_config[0] = make_config(TYPE_INT64);
    column_config[1] = make_config(TYPE_INT64);
    bad = '{raw_beat(0, KIND_VALUES, 64), raw_beat(1, KIND_VALUES, 64), raw_beat(0, KIND_VALUES, 16, 1, 1),
            raw_beat(1, KIND_VALUES, 32, 1, 1)};
    error_case("row counts", column_config, bad, STATUS_ROWS);

    // a string of 65,536 bytes
    one_column(column_config, 3, make_config(TYPE_STRING));
    offsets = '{0, 65536};
    bad = '{offsets_beat(3, offsets)};
    for (int i = 0; i < 1024; i++) begin
      bad.push_back(raw_beat(3, KIND_BYTES, 64, i == 1023, i == 1023, 8'h41));
    end
    error_case("string of 65,536 bytes", column_config, bad, STATUS_LONG_STRING, 32'h1 << STATUS_TRUNCATED);

    // a string slice whose last bytes beat ends short of the offsets, with nothing sent after it
    one_column(column_config, 0, make_config(TYPE_STRING));
    offsets = '{0, 25, 51, 78, 106};
    bad = '{offsets_beat(0, offsets), raw_beat(0, KIND_BYTES, 64), raw_beat(0, KIND_BYTES, 20, 1, 1)};
    halt_timing_case("bytes short of the offsets, nothing after", column_config, bad, STATUS_KIND,
                     SHORT_BYTES_HALT_EDGES, "the short bytes beat");

    // a string column that ends its batch at row 9 and a fixed-width column that goes on
    all_disabled(column_config);
    column_config[0] = make_config(TYPE_STRING);
    column_config[1] = make_config(TYPE_INT8);
    offsets.delete();
    for (int k = 0; k <= 10; k++) begin
      offsets.push_back(k);
    end
    bad = '{offsets_beat(0, offsets), raw_beat(0, KIND_BYTES, 10, 1, 1, 8'h61), raw_beat(1, KIND_VALUES, 12, 1, 1)};
    halt_timing_case("string column ends first", column_config, bad, STATUS_ROWS, ROWS_HALT_EDGES,
                     "the INT8 values beat");

    // recovery after the last one
    core_reset_pulse();
    monitor_ignore = 0;
    plan_config(column_config);
    simple_batch(column_config, 40, 10);
    wait_drained(4000, "after the errors");
    expect_status(0, "errors");
  endtask

  function automatic rke_batch empty_batch(column_config_t column_config[4]);
    rke_batch batch;
    batch = new_batch(column_config);
    batch.set_rows(0);
    return batch;
  endfunction

  // Empty batches, pauses in the sender and a batch end after a pause
  task automatic run_empty_and_pause();
    column_config_t column_config[4];
    rke_batch batch;
    all_disabled(column_config);
    column_config[0] = make_config(TYPE_INT32, 1, 0, 0);
    column_config[1] = make_config(TYPE_STRING, 1, 1, 1);
    configure(column_config);
    send_batch(empty_batch(column_config));
    wait_drained(2000, "empty batch");
    simple_batch(column_config, 30, 10, 0, 10, 0);
    send_batch(empty_batch(column_config));
    send_batch(empty_batch(column_config));
    simple_batch(column_config, 30, 10, 0, 10, 0);
    wait_drained(3000, "empty batches back to back");
    all_disabled(column_config);
    column_config[0] = make_config(TYPE_INT64);
    column_config[3] = make_config(TYPE_INT64, 0, 1, 1);
    configure(column_config);
    send_batch(empty_batch(column_config));
    simple_batch(column_config, 9, 0, 0, 0, 0);
    send_batch(empty_batch(column_config));
    wait_drained(3000, "empty fixed-width batches");
    one_column(column_config, 2, make_config(TYPE_STRING));
    configure(column_config);
    send_batch(empty_batch(column_config));
    simple_batch(column_config, 5, 0, 0, 4, 0);
    send_batch(empty_batch(column_config));
    wait_drained(3000, "empty string batches");
    for (int c = 0; c < 4; c++) begin
      column_config[c] = make_config(c == 2 ? TYPE_STRING : TYPE_UINT16, 1, c[0], c[1]);
    end
    configure(column_config);
    send_batch(empty_batch(column_config));
    wait_drained(2000, "empty batch of four columns");

    // random pauses between beats
    pause_percent = 40;
    pause_max = 25;
    plan_config(column_config);
    simple_batch(column_config, 200, 10);
    for (int c = 0; c < 4; c++) begin
      column_config[c] = make_config(c == 1 ? TYPE_STRING : TYPE_INT8, 1, c[0], c[1]);
    end
    simple_batch(column_config, 150, 10, 0, 30);
    column_config[1] = make_config(TYPE_INT16, 1, 1, 0);
    simple_batch(column_config, 300, 10);
    wait_drained(12000, "pauses");
    pause_percent = 0;

    // a long pause inside a batch and before its last beat
    batch = new_batch(column_config);
    batch.add_random_rows(200, 10);
    batch.interleave();
    batch.beats[batch.beats.size() / 2].pause_before = 150;
    batch.beats[batch.beats.size() - 1].pause_before = 200;
    send_batch(batch);
    wait_drained(4000, "batch end after a pause");
    expect_status(0, "empty_and_pause");
    apb_expect(ADDR_BATCHES, batches.size(), 32'hFFFF_FFFF, "BATCHES");
  endtask

  // Key bytes a cycle that the specification gives for a fixed-width key: 64, LANES x K / L_c and 4 x K
  function automatic real expected_key_rate(column_config_t column_config[4]);
    int key_bytes;
    int longest;
    real rate;
    key_bytes = 0;
    longest = 0;
    for (int c = 0; c < 4; c++) begin
      if (column_config[c].enable) begin
        key_bytes += 1 + type_width(column_config[c].column_type);
        if (1 + type_width(column_config[c].column_type) > longest) begin
          longest = 1 + type_width(column_config[c].column_type);
        end
      end
    end
    rate = 64.0;
    if (real'(LANES * key_bytes) / real'(longest) < rate) begin
      rate = real'(LANES * key_bytes) / real'(longest);
    end
    return rate;
  endfunction

  // Short keys: keys run ahead of the four-a-cycle offset stream, which then keeps its own rate
  task automatic short_key_batch(column_config_t column_config[4], int rows, string what, int offset_stall = 0);
    rke_batch batch;
    real key_rate;
    real offset_rate;
    real expected;
    longint key_cycles;
    longint offset_cycles;
    configure(column_config);
    if (offset_stall > 0) begin
      offset_ready_percent = 0;
    end
    batch = new_batch(column_config);
    batch.add_random_rows(rows, 10);
    send_batch(batch);
    if (offset_stall > 0) begin
      wait_cycles(offset_stall);
      offset_ready_percent = 100;
    end
    wait_drained(8000, what);
    key_cycles = batch.last_key_cycle - batch.first_key_cycle + 1;
    offset_cycles = batch.last_offset_cycle - batch.first_offset_cycle + 1;
    key_rate = real'(batch.key.size()) / real'(key_cycles);
    offset_rate = real'(batch.rows + 1) / real'(offset_cycles);
    expected = expected_key_rate(column_config);
    $display("NOTE %s: keys %0.1f bytes a cycle (%0d cycles, %0.1f expected), offsets %0.2f a cycle (%0d cycles)",
             what, key_rate, key_cycles, expected, offset_rate, offset_cycles);
    if (key_rate < 0.9 * expected) begin
      error($sformatf("%s: keys at %0.1f bytes a cycle, expected %0.1f", what, key_rate, expected));
    end
    if (offset_rate < 0.9 * 4.0 && offset_rate < 0.9 * key_rate / real'(batch.key_length[0])) begin
      error($sformatf("%s: offsets at %0.2f a cycle, expected 4 or the key row rate", what, offset_rate));
    end
  endtask

  task automatic run_short_keys();
    column_config_t column_config[4];
    for (int c = 0; c < 4; c++) begin
      column_config[c] = make_config(TYPE_INT8, c[0], c[1], c[0]);
    end
    short_key_batch(column_config, 1024, "four INT8 columns");
    for (int c = 0; c < 4; c++) begin
      column_config[c] = make_config(TYPE_INT16, c[1], c[0], 0);
    end
    short_key_batch(column_config, 1024, "four INT16 columns");
    column_config[0] = make_config(TYPE_INT16, 1);
    column_config[1] = make_config(TYPE_INT32, 0, 1, 0);
    column_config[2] = make_config(TYPE_INT16, 0);
    column_config[3] = make_config(TYPE_INT32, 1, 0, 1);
    short_key_batch(column_config, 1024, "two INT16 and two INT32 columns");
    short_key_batch(column_config, 2048, "16-byte keys after an offset stall", 200);
    column_config[0] = make_config(TYPE_INT64, 1);
    column_config[1] = make_config(TYPE_INT64, 0);
    column_config[2] = make_config(TYPE_INT64, 0, 1, 1);
    column_config[3] = make_config(TYPE_UINT16, 1);
    short_key_batch(column_config, 1024, "30-byte keys after an offset stall", 200);
    one_column(column_config, 0, make_config(TYPE_INT8));
    short_key_batch(column_config, 1024, "one INT8 column");

    // validity beats at every slice start of four nullable columns
    for (int c = 0; c < 4; c++) begin
      column_config[c] = make_config(TYPE_INT32, 1, c[0], c[1]);
    end
    slice_start_batch(column_config, 4096, INT32_BATCH_START_ALLOWANCE, "four nullable INT32 columns");
    for (int c = 0; c < 4; c++) begin
      column_config[c] = make_config(TYPE_INT8, 1, c[1], c[0]);
    end
    slice_start_batch(column_config, 1024, INT8_BATCH_START_ALLOWANCE, "four nullable INT8 columns");
    expect_status(0, "short_keys");
    print_latencies();
  endtask

  // A validity beat takes no encoder cycle, so a batch of full slices leaves in its beat count of cycles, counted
  // from its first key beat to its last, plus an allowance for the batch start
  task automatic slice_start_batch(column_config_t column_config[4], int rows, int allowance, string what);
    rke_batch batch;
    longint key_cycles;
    int key_beats;
    real rate;
    configure(column_config);
    batch = new_batch(column_config);
    batch.add_random_rows(rows, 10);
    send_batch(batch);
    wait_drained(8000, what);
    if (batch.last_key_cycle < 0) begin
      return;
    end
    key_cycles = batch.last_key_cycle - batch.first_key_cycle + 1;
    key_beats = (batch.key.size() + 63) / 64;
    rate = real'(batch.key.size()) / real'(key_cycles);
    $display("NOTE %s, %0d rows in slices of %0d: %0d key beats in %0d cycles, %0.2f key bytes a cycle %s", what,
             rows, SLICE_ROWS, key_beats, key_cycles, rate, $sformatf("(at most %0d cycles)", key_beats + allowance));
    if (key_cycles > key_beats + allowance) begin
      error($sformatf("%s: %0d key beats took %0d cycles from the first to the last, at most %0d allowed %s", what,
                      key_beats, key_cycles, key_beats + allowance,
                      $sformatf("(%0.2f key bytes a cycle, 64 expected)", rate)));
    end
  endtask

  // Background APB transfer, for resets that land inside one
  bit background_done;
  bit background_error;
  bit background_completed;
  bit [31:0] background_data;
  longint apb_select_cycle;

  task automatic background_transfer(bit write, bit [11:0] address, bit [31:0] data);
    background_done = 0;
    fork
      begin
        apb_transfer(write, address, data, background_data, background_error, background_completed);
        background_done = 1;
      end
    join_none
    wait (psel || background_done);
    apb_select_cycle = cycle;
  endtask

  // Core reset with the stream checks at the specification's edge counts
  task automatic core_reset_checked(int length, string what, bit queue_beat = 0);
    int ready_at;
    int valid_at;
    core_reset_assert();
    if (queue_beat) begin
      send_raw(raw_beat(0, KIND_VALUES, 64, 1, 1));
    end
    for (int k = 1; k < length; k++) begin
      @(clk_sample);
      if (k > RESET_READY_LOW_EDGE && in_tready) begin
        error($sformatf("%s: in_tready high after edge %0d of rst_n low", what, k - 1));
        break;
      end
      if (k > RESET_VALID_LOW_EDGE && (key_tvalid || off_tvalid)) begin
        error($sformatf("%s: key_tvalid %0d off_tvalid %0d after edge %0d of rst_n low", what, key_tvalid, off_tvalid,
                        k - 1));
        break;
      end
    end
    rst_n_rise();
    ready_at = -1;
    valid_at = -1;
    for (int k = 1; k <= RESET_FIRST_BEAT_EDGE + 30; k++) begin
      @(clk_sample);
      if (in_tvalid && valid_at < 0) begin
        valid_at = k;
      end
      if (!queue_beat && (key_tvalid || off_tvalid)) begin
        error($sformatf("%s: output valid at edge %0d after rst_n rose, with nothing sent", what, k));
        break;
      end
      if (in_tready && ready_at < 0) begin
        ready_at = k;
        if (k < RESET_FIRST_BEAT_EDGE) begin
          error($sformatf("%s: in_tready high before edge %0d after rst_n rose (beat taken at edge %0d)", what,
                          RESET_FIRST_BEAT_EDGE, k));
        end
      end
    end
    if (ready_at < 0) begin
      error($sformatf("%s: in_tready still low %0d edges after rst_n rose", what, RESET_FIRST_BEAT_EDGE + 30));
    end
    if (queue_beat && ready_at != RESET_FIRST_BEAT_EDGE) begin
      error($sformatf("%s: beat offered from edge %0d after rst_n rose taken at edge %0d, expected %0d", what,
                      valid_at, ready_at, RESET_FIRST_BEAT_EDGE));
    end
    monitor_ignore = queue_beat;
  endtask

  // presetn pulse, with pready low while the APB side is in reset
  task automatic apb_reset_pulse(int length = APB_RESET_CYCLES, bit access_after = 0);
    @(negedge pclk);
    presetn = 0;
    for (int k = 1; k <= length; k++) begin
      @(pclk_sample);
      if (k > APB_RESET_FROM_EDGE && pready) begin
        error($sformatf("pready high after pclk edge %0d of presetn low", k - 1));
      end
    end
    @(negedge pclk);
    presetn = 1;
    if (access_after) begin
      fork
        begin
          bit [31:0] data;
          bit slave_error;
          bit completed;
          apb_transfer(0, ADDR_ID, 0, data, slave_error, completed, 1);
          if (!completed || slave_error || data != ID_VALUE) begin
            error($sformatf("read of ID from the first pclk cycle after presetn: completed %0d pslverr %0d data %h",
                            completed, slave_error, data));
          end
        end
      join_none
    end
    for (int k = 1; k < APB_RESET_FROM_EDGE; k++) begin
      @(pclk_sample);
      if (pready) begin
        error($sformatf("pready high at pclk edge %0d after presetn rose", k));
      end
    end
    while (apb_busy) begin
      @(pclk_sample);
    end
  endtask

  // Registers after a core reset
  task automatic expect_reset_registers(string what);
    column_config_t column_config[4];
    all_disabled(column_config);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, what);
    apb_expect(ADDR_CONTROL, 0, 32'hFFFF_FFFF, what);
    expect_status(0, what);
    apb_expect(ADDR_BATCHES, 0, 32'hFFFF_FFFF, what);
    for (int c = 0; c < 4; c++) begin
      apb_expect(ADDR_COLUMN + 12'(4 * c), 0, 32'hFFFF_FFFF, what);
    end
    expect_active(column_config, what);
  endtask

  task automatic traffic(int batch_count, int rows, bit with_string = 1);
    column_config_t column_config[4];
    plan_config(column_config);
    if (with_string) begin
      column_config[2] = make_config(TYPE_STRING, 1, 0, 1);
    end
    for (int i = 0; i < batch_count; i++) begin
      simple_batch(column_config, rows, 10, 0, 30, i == 0);
    end
  endtask

  // rst_n alone, its edge counts, a beat after it, accesses during it, and presetn under traffic
  task automatic run_resets();
    bit [31:0] data;
    column_config_t column_config[4];

    // the bench starts with both resets together at their minimum lengths
    expect_reset_registers("after power-on");

    // mid-traffic, with back-pressure so that both output streams hold beats
    key_ready_percent = 60;
    offset_ready_percent = 60;
    traffic(3, 300);
    wait_cycles($urandom_range(600, 200));
    core_reset_checked(CORE_RESET_CYCLES, "rst_n in stalled traffic");
    key_ready_percent = 100;
    offset_ready_percent = 100;
    expect_reset_registers("after rst_n in stalled traffic");
    traffic(2, 100);
    wait_drained(6000, "traffic after rst_n");
    traffic(3, 300, 0);
    wait_cycles($urandom_range(500, 100));
    core_reset_checked(CORE_RESET_CYCLES, "rst_n in traffic");
    expect_reset_registers("after rst_n in traffic");

    // a beat offered from the first cycle after rst_n meets the reset configuration
    core_reset_checked(CORE_RESET_CYCLES, "rst_n with a beat waiting", 1);
    wait_cycles(40);
    apb_expect(ADDR_STATUS, (32'h1 << STATUS_KIND) | (32'h1 << STATUS_HALTED), 32'h1FF, "first beat after rst_n");

    // accesses during the core reset end with pslverr and change nothing
    core_reset_assert();
    wait_cycles(8);
    apb_read(ADDR_ID, data, 1);
    apb_write(ADDR_COLUMN + 12'h4, 32'h0000_0033, 1);
    apb_read(ADDR_STATUS, data, 1);
    core_reset_release();
    monitor_ignore = 0;
    wait_cycles(RESET_FIRST_BEAT_EDGE);
    expect_reset_registers("after accesses during rst_n");

    // presetn under stalled traffic: the streams hold their beats as AXI4-Stream requires
    plan_config(column_config);
    configure(column_config);
    key_ready_percent = 30;
    offset_ready_percent = 30;
    for (int i = 0; i < 3; i++) begin
      simple_batch(column_config, 200, 10, 0, 0, 0);
    end
    for (int i = 0; i < 5; i++) begin
      wait_cycles($urandom_range(300, 20));
      apb_reset_pulse();
    end
    wait_drained(10000, "stalled traffic under presetn");
    key_ready_percent = 100;
    offset_ready_percent = 100;

    // presetn in traffic without back-pressure, with the latency bound
    for (int i = 0; i < 3; i++) begin
      simple_batch(column_config, 300, 10, 0, 0, 0);
    end
    for (int i = 0; i < 4; i++) begin
      background_transfer(0, ADDR_STATUS, 0);
      #($urandom_range(30000) * 1ps);
      apb_reset_pulse();
      wait (background_done);
    end
    wait_drained(8000, "traffic under presetn");
    expect_active(column_config, "after presetn");
    expect_status(0, "resets");
    apb_expect(ADDR_BATCHES, 6, 32'hFFFF_FFFF, "after presetn");
  endtask

  // Each reset in each cycle of an APB transfer, both together, and an access in the first cycle after each
  task automatic run_apb_reset();
    bit [31:0] data;
    int access_cycles;
    int access_pclk_cycles;

    // an access whose setup phase starts in the first pclk cycle after rst_n rises
    for (int i = 0; i < 3; i++) begin
      core_reset_assert();
      wait_cycles(CORE_RESET_CYCLES - 1);
      #($urandom_range(9999) * 1ps);
      rst_n_rise();
      monitor_ignore = 0;
      apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "first access after rst_n");
      apb_write(ADDR_COLUMN + 12'h8, 32'hFFFF_FF53);
      apb_expect(ADDR_COLUMN + 12'h8, 32'h53, 32'hFFFF_FFFF, "COLUMN2 after rst_n");
    end

    // rst_n landing in each clk cycle of a write
    background_transfer(0, ADDR_ID, 0);
    wait (background_done);
    access_cycles = int'(cycle - apb_select_cycle);
    note($sformatf("an APB read takes %0d clk cycles", access_cycles));
    for (int k = 0; k <= access_cycles + 2; k++) begin
      bit [31:0] written;
      written = {24'd0, 4'(k % 11), 4'(k)};
      background_transfer(1, ADDR_COLUMN, written);
      wait_cycles(k);
      core_reset_assert();
      wait_cycles(CORE_RESET_CYCLES - 1);
      core_reset_release();
      wait (background_done);
      if (!background_completed) begin
        error($sformatf("write with rst_n at its clk cycle %0d never completed", k));
      end
      wait_cycles(RESET_FIRST_BEAT_EDGE);
      apb_read(ADDR_COLUMN, data);
      if (data != 0) begin
        error($sformatf("rst_n at clk cycle %0d of a write: COLUMN0 reads %h after the reset, expected 0", k, data));
      end
      apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("after rst_n at cycle %0d of a transfer", k));
    end

    // presetn landing in each pclk cycle of a write, then an access in the first cycle after it
    background_transfer(0, ADDR_ID, 0);
    wait (background_done);
    access_pclk_cycles = 1;
    while (access_pclk_cycles * pclk_period_ns < (cycle - apb_select_cycle) * clk_period_ns) begin
      access_pclk_cycles++;
    end
    note($sformatf("an APB read takes about %0d pclk cycles", access_pclk_cycles));
    apb_write(ADDR_COLUMN + 12'h4, 32'h0000_0021);
    for (int k = 0; k <= access_pclk_cycles + 1; k++) begin
      for (int phase = 0; phase < 2; phase++) begin
        bit [31:0] written;
        bit [31:0] old;
        apb_read(ADDR_COLUMN + 12'h4, old);
        written = {24'd0, 4'((k + phase) % 11), 4'(2 * k + phase)};
        background_transfer(1, ADDR_COLUMN + 12'h4, written);
        repeat (k) @(negedge pclk);
        #($urandom_range(9999) * 1ps);
        apb_reset_pulse(APB_RESET_CYCLES, 1);
        wait (background_done);
        apb_read(ADDR_COLUMN + 12'h4, data);
        if (data != old && data != written) begin
          error($sformatf("presetn at pclk cycle %0d of a write: COLUMN1 reads %h, expected %h or %h", k, data, old,
                          written));
        end
        apb_write(ADDR_COLUMN + 12'h4, old ^ 32'h0000_0004);
        apb_expect(ADDR_COLUMN + 12'h4, old ^ 32'h0000_0004, 32'hFFFF_FFFF, "write after presetn");
      end
    end

    // both resets together from random points of traffic and of a transfer, released in either order
    for (int i = 0; i < 4; i++) begin
      traffic(2, 200, i[0]);
      wait_cycles($urandom_range(500, 50));
      background_transfer(i[1], ADDR_COLUMN + 12'hC, 32'h0000_0035);
      #($urandom_range(20000) * 1ps);
      fork
        core_reset_checked(CORE_RESET_CYCLES + (i[0] ? 0 : 40), "rst_n with presetn");
        apb_reset_pulse(APB_RESET_CYCLES + (i[0] ? 8 : 0));
      join
      wait (background_done);
      wait_cycles(RESET_FIRST_BEAT_EDGE);
      expect_reset_registers("after both resets");
    end
    traffic(2, 150);
    wait_drained(6000, "after both resets");
    expect_status(0, "apb_reset");
  endtask

  // Each run in a process of its own, which keeps the simulator's build of each one small

  initial begin
    wait (run_go);
    if (test_name inside {"workload", "latency", "strings", "backpressure", "config_change", "rule_break", "floats", "resets", "apb_reset", "errors", "empty_and_pause", "short_keys"}) begin
    end else begin
      error($sformatf("unknown run %s", test_name));
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "latency") begin
      run_latency();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "strings") begin
      run_strings();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "config_change") begin
      run_config_change();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "rule_break") begin
      run_rule_break();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "floats") begin
      run_floats();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "resets") begin
      run_resets();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "apb_reset") begin
      run_apb_reset();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "errors") begin
      run_errors();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "empty_and_pause") begin
      run_empty_and_pause();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "short_keys") begin
      run_short_keys();
      run_done = 1;
    end
  end

  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "workload", "rule_break", "floats": watchdog_cycles = 20000;
      "config_change", "latency", "short_keys", "empty_and_pause": watchdog_cycles = 40000;
      "strings", "resets": watchdog_cycles = 60000;
      "backpressure", "errors": watchdog_cycles = 80000;
      default: watchdog_cycles = 100000;
    endcase
    power_on_reset();
    run_go = 1;
    wait (run_done);
    wait_cycles(20);
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
      $finish;
    end
    if (errors == 0) begin
      $display("NOTE %s: %0d batches, %0d input beats, %0d key beats, %0d offset beats, %0d cycles", test_name,
               batches_done, input_beats_taken, key_beats_taken, offset_beats_taken, cycle);
      $display("BENCH PASS");
      $finish;
    end
    forever @(clk_sample);
  end

endmodule
