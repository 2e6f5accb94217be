// Key beat FIFO in SRAM whose flop head is the key stream's output register.
// Two groups of eight 256x64 macros hold one beat a word and consecutive words
// alternate groups. Stored beats are written from a one-beat write buffer,
// and a read that meets the buffer's group waits a cycle. A head and a
// prefetch register sit behind the SRAM, and beats bypass straight to them
// while the SRAM path is empty.
module rke_key_staging
  import rke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // key beats from the gather
  input  logic beat_valid,
  output logic beat_ready,
  input  logic [BEAT_BYTES*8-1:0] beat_data,
  input  logic [$clog2(BEAT_BYTES+1)-1:0] beat_bytes,
  input  logic beat_last,
  input  logic beat_user,
  output logic staging_room,

  // key stream
  output logic [511:0] key_tdata,
  output logic [63:0] key_tkeep,
  output logic key_tvalid,
  input  logic key_tready,
  output logic key_tlast,
  output logic [0:0] key_tuser
);

  localparam int WORDS = 512;
  localparam int INDEX_BITS = 9;
  localparam int COUNT_BITS = $clog2(BEAT_BYTES + 1);

  // Side information of a stored word. A partial beat keeps its byte count,
  // last and user in the unused lane 63, so a word needs only two flag bits.
  localparam logic [1:0] SIDE_FULL = 2'd0;
  localparam logic [1:0] SIDE_FULL_LAST = 2'd1;
  localparam logic [1:0] SIDE_FULL_LAST_USER = 2'd2;
  localparam logic [1:0] SIDE_PARTIAL = 2'd3;

  typedef struct packed {
    logic [BEAT_BYTES*8-1:0] data;
    logic [COUNT_BITS-1:0] bytes;
    logic last;
    logic user;
  } beat_t;

  beat_t incoming;
  beat_t prefetch;
  logic prefetch_valid;
  beat_t from_sram;

  logic [INDEX_BITS-1:0] allocate_index;
  logic [INDEX_BITS-1:0] read_index;
  logic flight_group;
  logic flight_valid;
  logic [1:0] flight_side;

  // The side flags are read a cycle ahead, at both words that the read
  // pointer can hold in the next cycle: one of them has an odd address and
  // the other an even one. Copies of the pointer's pair address and of the
  // pointer plus one read the two halves of the array, so the pointer itself
  // drives neither.
  logic [INDEX_BITS-2:0] side_pair;
  logic [INDEX_BITS-1:0] side_index_next;
  // second copies of their low bits for the upper half of the array
  logic [INDEX_BITS-3:0] side_pair_upper;
  logic [INDEX_BITS-3:0] side_index_next_upper;
  logic [1:0] side_odd;
  logic [1:0] side_even;

  logic buffer_valid;
  logic [INDEX_BITS-1:0] buffer_index;
  logic [BEAT_BYTES*8-1:0] buffer_data;
  logic [5:0] buffer_bytes;
  logic buffer_partial;
  logic buffer_last;
  logic buffer_user;
  logic [1:0] buffer_side;

  logic [1:0] side_flags [WORDS];

  logic [BEAT_BYTES-1:0] incoming_keep;
  logic accept;
  logic sram_empty;
  logic readable;
  logic read_candidate;
  logic [1:0] occupancy;
  logic bypass;
  logic store;
  logic buffer_drain;
  logic [INDEX_BITS:0] stored_up;
  logic [INDEX_BITS-1:0] read_up;
  logic [INDEX_BITS:0] stored_down;
  logic [INDEX_BITS:0] written_up;
  logic [INDEX_BITS:0] written_down;
  logic [INDEX_BITS:0] stored_count;
  logic [INDEX_BITS:0] written_count;

  // next queue state with a read issued, and without one
  logic [INDEX_BITS:0] stored_issue;
  logic [INDEX_BITS:0] stored_hold;
  logic [INDEX_BITS:0] written_issue;
  logic [INDEX_BITS:0] written_hold;

  // Next state for a sink that takes and for one that stalls, formed from
  // registers with the reset folded in. They are kept as nets, so that
  // synthesis leaves the sink's ready as the last input of one gate before
  // each register rather than folding it into the logic that forms them.
  // Each pair is ordered (an issue or a load for a stalled sink is one for a
  // taking sink too, and a valid bit that a taking sink leaves is left by a
  // stalled one too), so that gate reads the ready in one polarity.
  (* keep *) logic read_taken;
  (* keep *) logic read_held;
  (* keep *) logic issue_taken;
  (* keep *) logic issue_held;
  (* keep *) logic key_tvalid_lane_held;
  (* keep *) logic key_tvalid_lane_drop;
  (* keep *) logic prefetch_valid_held;
  (* keep *) logic prefetch_valid_drop;
  (* keep *) logic head_load_taken;
  (* keep *) logic head_load_held;
  (* keep *) logic head_last_loaded;
  (* keep *) logic head_user_loaded;
  (* keep *) logic [INDEX_BITS-1:0] read_index_on_issue;
  (* keep *) logic [INDEX_BITS-1:0] read_index_on_idle;
  (* keep *) logic [INDEX_BITS:0] stored_on_issue;
  (* keep *) logic [INDEX_BITS:0] stored_on_idle;
  (* keep *) logic [INDEX_BITS:0] written_on_issue;
  (* keep *) logic [INDEX_BITS:0] written_on_idle;
  (* keep *) logic [INDEX_BITS-1:0] side_next_on_issue;
  (* keep *) logic [INDEX_BITS-1:0] side_next_on_idle;
  logic take;
  logic flight_valid_next;
  logic prefetch_valid_next;
  // Each pointer has its own gate behind the sink's ready
  (* dont_touch *) logic [4:0] pointer_move;

  logic [1:0] group_enable;
  logic [1:0] group_write;
  // Each couple of macros, which the floorplan keeps side by side, has a copy
  // of its group's address, because a group's couples lie far apart in the
  // SRAM row.
  localparam int COUPLES = 4;
  logic [1:0][COUPLES-1:0][7:0] group_address;
  logic [1:0][BEAT_BYTES*8-1:0] group_write_data;
  logic [1:0][BEAT_BYTES*8-1:0] group_read_data;

  logic arriving;
  logic head_load;
  logic head_last;
  logic head_user;

  // Copies of the read and head state for each 64-bit lane of the data path,
  // so that no single flag drives the select and enable of 512 data flops
  localparam int DATA_LANES = 8;
  logic [DATA_LANES-1:0] flight_valid_lane;
  logic [DATA_LANES-1:0] flight_group_lane;
  logic [DATA_LANES-1:0] prefetch_valid_lane;
  logic [DATA_LANES-1:0] key_tvalid_lane;
  logic [DATA_LANES-1:0] arriving_lane;
  (* keep *) logic [DATA_LANES-1:0] lane_load_taken;
  (* keep *) logic [DATA_LANES-1:0] lane_load_held;
  (* keep *) logic [DATA_LANES-1:0] lane_keep_held;
  // Each flag copy, each byte of the key register and each keep bit has a
  // gate of its own behind the sink's ready, so that the ready is its last
  // input and no shared select runs across the lanes; a data byte also has
  // its own hold gate, so no inverter follows. The keep bits have their own
  // because layout puts them by the key stream's pins, and the data bytes
  // towards the SRAM.
  (* dont_touch *) logic [DATA_LANES-1:0] flight_valid_lane_next;
  (* dont_touch *) logic [DATA_LANES-1:0] prefetch_valid_lane_next;
  (* dont_touch *) logic [DATA_LANES-1:0] key_tvalid_lane_next;
  (* dont_touch *) logic [BEAT_BYTES-1:0] head_hold_byte;
  (* dont_touch *) logic [BEAT_BYTES-1:0] head_load_keep;
  logic [DATA_LANES-1:0][63:0] sram_lane;
  // A data byte loads from the prefetch register or from the arriving word in
  // the key register's own AND-OR, with a load gate for each source, so an
  // arriving beat, which comes from the far side of the SRAM row, meets only
  // the word's select and that gate. Both registers take a beat unmasked,
  // and a source's gate stays off for the bytes past its beat's count, which
  // load 0.
  (* keep *) logic [BEAT_BYTES-1:0] prefetch_pass;
  (* keep *) logic [BEAT_BYTES-1:0] arriving_pass;
  (* keep *) logic [BEAT_BYTES-1:0] prefetch_load_taken;
  (* keep *) logic [BEAT_BYTES-1:0] prefetch_load_held;
  (* keep *) logic [BEAT_BYTES-1:0] arriving_load_taken;
  (* keep *) logic [BEAT_BYTES-1:0] arriving_load_held;
  (* dont_touch *) logic [BEAT_BYTES-1:0] head_load_prefetch;
  (* dont_touch *) logic [BEAT_BYTES-1:0] head_load_arriving;
  (* keep *) logic [BEAT_BYTES-1:0] head_keep;
  logic [DATA_LANES-1:0][63:0] prefetch_data_lane;
  logic [DATA_LANES-1:0][COUNT_BITS-1:0] bytes_lane;

  // Lanes past the byte count are cleared on the way to the write buffer, so
  // no beat read back from the SRAM needs its count again.
  always_comb begin
    for (int lane = 0; lane < BEAT_BYTES; lane++) begin
      incoming_keep[lane] = 7'(lane) < beat_bytes;
      incoming.data[8*lane +: 8] = incoming_keep[lane] ? beat_data[8*lane +: 8] : 8'd0;
    end
  end
  assign incoming.bytes = beat_bytes;
  assign incoming.last = beat_last;
  assign incoming.user = beat_user;

  // The gather offers a beat only after a cycle of ready, and every offered
  // beat is taken; ready keeps room for the one that may follow it.
  assign accept = beat_valid;

  // queue state
  // Words are written in order, so a count of written words tells what may be read
  assign sram_empty = (stored_count == '0) & !flight_valid;
  assign readable = (written_count != '0);

  // A read yields to the buffered write in its group, and is issued only if
  // its word finds a free register one cycle later
  assign read_candidate = readable & !(buffer_valid & (buffer_index[0] == read_index[0]));
  assign occupancy = 2'(key_tvalid) + 2'(prefetch_valid) + 2'(flight_valid);
  assign read_taken = read_candidate & ((occupancy <= 2'd1) | ((occupancy == 2'd2) & key_tvalid));
  assign read_held = read_candidate & (occupancy <= 2'd1);

  // The pointers fold the reset into both of their next states, so their
  // moves leave it out and the far reset meets them only at that choice.
  assign issue_taken = rst_n & read_taken;
  assign issue_held = rst_n & read_held;

  // A beat bypasses only into a free prefetch register, so the choice needs
  // no knowledge of this cycle's take
  assign bypass = accept & sram_empty & !prefetch_valid;
  assign store = accept & !bypass;

  // Every stored beat passes through the write buffer, so the SRAM pins are
  // driven from registers; the buffer drains each cycle and a read of the same
  // group waits, after which the two groups' turns stay apart.
  assign buffer_drain = buffer_valid;

  // lane 63 carries the side information of a partial beat
  always_comb begin
    buffer_side = SIDE_FULL;
    if (buffer_partial) begin
      buffer_side = SIDE_PARTIAL;
    end else if (buffer_last) begin
      buffer_side = buffer_user ? SIDE_FULL_LAST_USER : SIDE_FULL_LAST;
    end
  end

  // group accesses
  always_comb begin
    for (int group = 0; group < 2; group++) begin
      group_enable[group] = 1'b0;
      group_write[group] = 1'b0;
      group_write_data[group] = buffer_data;
      if (buffer_partial) begin
        group_write_data[group][BEAT_BYTES*8-1 -: 8] = {buffer_user, buffer_last, buffer_bytes[5:0]};
      end
      // The candidate word is read whether or not it is taken; only an
      // issued read moves the pointer, so the enable stays off the sink's ready
      if (read_candidate & (read_index[0] == 1'(group))) begin
        group_enable[group] = 1'b1;
      end
      if (buffer_drain & (buffer_index[0] == 1'(group))) begin
        group_enable[group] = 1'b1;
        group_write[group] = 1'b1;
      end
    end
  end

  // Each group's address is registered a cycle ahead: the buffered write's
  // word, or else the group's first word from the read pointer on. The
  // pointer moves at most one word a cycle, and a group just read is not
  // read again in the next cycle, so this needs no knowledge of the read.
  always_ff @(posedge clk) begin
    for (int group = 0; group < 2; group++) begin
      for (int couple = 0; couple < COUPLES; couple++) begin
        if (store & (allocate_index[0] == 1'(group))) begin
          group_address[group][couple] <= allocate_index[INDEX_BITS-1:1];
        end else if (group == 0) begin
          group_address[group][couple] <= read_index[INDEX_BITS-1:1] + 8'(read_index[0]);
        end else begin
          group_address[group][couple] <= read_index[INDEX_BITS-1:1];
        end
      end
    end
  end

  for (genvar group = 0; group < 2; group++) begin : g_group
    for (genvar macro = 0; macro < 8; macro++) begin : g_macro
      rke_sram_256x64 u_sram (
        .clk(clk),
        .enable(group_enable[group]),
        .write(group_write[group]),
        .address(group_address[group][macro / 2]),
        .write_data(group_write_data[group][64*macro +: 64]),
        .read_data(group_read_data[group][64*macro +: 64])
      );
    end
  end

  // Side flags are written with their word, from the write buffer
  always_ff @(posedge clk) begin
    if (buffer_drain) begin
      side_flags[buffer_index] <= buffer_side;
    end
  end

  // A flag written in this cycle is read from the write buffer
  always_ff @(posedge clk) begin
    if (buffer_drain & (buffer_index == {side_pair, 1'b1})) begin
      side_odd <= buffer_side;
    end else begin
      side_odd <= side_pair[INDEX_BITS-2] ? side_flags[{1'b1, side_pair_upper, 1'b1}]
                                          : side_flags[{1'b0, side_pair[INDEX_BITS-3:0], 1'b1}];
    end
    if (buffer_drain & (buffer_index == {side_index_next[INDEX_BITS-1:1], 1'b0})) begin
      side_even <= buffer_side;
    end else begin
      side_even <= side_index_next[INDEX_BITS-1] ? side_flags[{1'b1, side_index_next_upper, 1'b0}]
                                                  : side_flags[{1'b0, side_index_next[INDEX_BITS-2:1], 1'b0}];
    end
  end

  // word read back; its flags were read with the SRAM word
  always_comb begin
    logic [1:0] side;
    side = flight_side;
    from_sram.data = group_read_data[flight_group];
    from_sram.bytes = 7'(BEAT_BYTES);
    from_sram.last = (side == SIDE_FULL_LAST) | (side == SIDE_FULL_LAST_USER);
    from_sram.user = (side == SIDE_FULL_LAST_USER);
    if (side == SIDE_PARTIAL) begin
      from_sram.bytes = {1'b0, from_sram.data[BEAT_BYTES*8-3 -: 6]};
      from_sram.last = from_sram.data[BEAT_BYTES*8-2];
      from_sram.user = from_sram.data[BEAT_BYTES*8-1];
      from_sram.data[BEAT_BYTES*8-1 -: 8] = 8'd0;
    end
  end

  // head and prefetch loading, in order: prefetch, SRAM word, bypassed beat.
  // The sources are chosen without the sink's ready, which only decides
  // whether the head loads. A beat arrives only while the prefetch register
  // is empty, so that register takes every arriving beat and its valid bit
  // alone says whether the beat stays there.
  assign arriving = flight_valid | bypass;
  assign head_last = prefetch_valid ? prefetch.last : (flight_valid ? from_sram.last : incoming.last);
  assign head_user = prefetch_valid ? prefetch.user : (flight_valid ? from_sram.user : incoming.user);

  // Head state for a sink that takes, which frees the head, and for one that
  // stalls, which frees it only while it is empty. The reset loads 0 into
  // the last and user bits.
  assign head_load_taken = prefetch_valid | arriving;
  assign head_load_held = !rst_n | (!key_tvalid & (prefetch_valid | arriving));
  assign head_last_loaded = rst_n & head_last;
  assign head_user_loaded = rst_n & head_user;
  assign key_tvalid_lane_held = rst_n & (key_tvalid | prefetch_valid | arriving);
  assign key_tvalid_lane_drop = !(prefetch_valid | arriving);
  assign prefetch_valid_held = rst_n & (key_tvalid ? (prefetch_valid | arriving) : (prefetch_valid & arriving));
  assign prefetch_valid_drop = !(prefetch_valid & arriving);

  assign head_load = head_load_held | (key_tready & head_load_taken);
  assign take = key_tvalid & key_tready;
  assign flight_valid_next = issue_held | (key_tready & issue_taken);
  assign prefetch_valid_next = prefetch_valid_held & !(key_tready & prefetch_valid_drop);

  // data path by lane, each lane on its own copies of the flags
  always_comb begin
    for (int lane = 0; lane < DATA_LANES; lane++) begin
      sram_lane[lane] = group_read_data[flight_group_lane[lane]][64*lane +: 64];
      if ((lane == DATA_LANES - 1) & (flight_side == SIDE_PARTIAL)) begin
        sram_lane[lane][63:56] = 8'd0;
      end
      prefetch_data_lane[lane] = flight_valid_lane[lane] ? sram_lane[lane] : beat_data[64*lane +: 64];
      arriving_lane[lane] = flight_valid_lane[lane] | bypass;
      lane_load_taken[lane] = prefetch_valid_lane[lane] | arriving_lane[lane];
      lane_load_held[lane] = !key_tvalid_lane[lane] & (prefetch_valid_lane[lane] | arriving_lane[lane]);
      lane_keep_held[lane] = !rst_n | lane_load_held[lane];
    end
  end

  always_comb begin
    for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin
      head_hold_byte[byte_index] = !(lane_load_held[byte_index / 8] | (key_tready & lane_load_taken[byte_index / 8]));
      head_load_keep[byte_index] = lane_keep_held[byte_index / 8] | (key_tready & lane_load_taken[byte_index / 8]);
      prefetch_pass[byte_index] = 7'(byte_index) < prefetch.bytes;
      arriving_pass[byte_index] = flight_valid_lane[byte_index / 8] | incoming_keep[byte_index];
      prefetch_load_taken[byte_index] = prefetch_valid_lane[byte_index / 8] & prefetch_pass[byte_index];
      prefetch_load_held[byte_index] = !key_tvalid_lane[byte_index / 8] & prefetch_load_taken[byte_index];
      arriving_load_taken[byte_index] = !prefetch_valid_lane[byte_index / 8] & arriving_lane[byte_index / 8]
                                      & arriving_pass[byte_index];
      arriving_load_held[byte_index] = !key_tvalid_lane[byte_index / 8] & arriving_load_taken[byte_index];
      head_load_prefetch[byte_index] = prefetch_load_held[byte_index] | (key_tready & prefetch_load_taken[byte_index]);
      head_load_arriving[byte_index] = arriving_load_held[byte_index] | (key_tready & arriving_load_taken[byte_index]);
    end
    for (int lane = 0; lane < DATA_LANES; lane++) begin
      flight_valid_lane_next[lane] = issue_held | (key_tready & issue_taken);
      prefetch_valid_lane_next[lane] = prefetch_valid_held & !(key_tready & prefetch_valid_drop);
      key_tvalid_lane_next[lane] = key_tvalid_lane_held & !(key_tready & key_tvalid_lane_drop);
    end
  end

  // pointers
  // Each pointer is formed with a read issued and without one, so the sink's
  // ready only decides between them.
  assign read_up = read_index + 1'b1;
  assign stored_up = stored_count + 1'b1;
  assign stored_down = stored_count - 1'b1;
  assign written_up = written_count + 1'b1;
  assign written_down = written_count - 1'b1;

  assign stored_issue = store ? stored_count : stored_down;
  assign stored_hold = store ? stored_up : stored_count;
  assign written_issue = buffer_drain ? written_count : written_down;
  assign written_hold = buffer_drain ? written_up : written_count;

  assign read_index_on_issue = rst_n ? read_up : '0;
  assign read_index_on_idle = rst_n ? read_index : '0;
  assign stored_on_issue = rst_n ? stored_issue : '0;
  assign stored_on_idle = rst_n ? stored_hold : '0;
  assign written_on_issue = rst_n ? written_issue : '0;
  assign written_on_idle = rst_n ? written_hold : '0;
  assign side_next_on_issue = rst_n ? side_index_next + 1'b1 : INDEX_BITS'(1);
  assign side_next_on_idle = rst_n ? side_index_next : INDEX_BITS'(1);

  always_comb begin
    for (int pointer = 0; pointer < 5; pointer++) begin
      pointer_move[pointer] = read_held | (key_tready & read_taken);
    end
  end

  // The reset is folded into the next states of these registers, and the
  // last and user bits load 0 in it.
  always_ff @(posedge clk) begin
    read_index <= pointer_move[0] ? read_index_on_issue : read_index_on_idle;
    stored_count <= pointer_move[1] ? stored_on_issue : stored_on_idle;
    written_count <= pointer_move[2] ? written_on_issue : written_on_idle;
    side_pair <= pointer_move[3] ? read_index_on_issue[INDEX_BITS-1:1] : read_index_on_idle[INDEX_BITS-1:1];
    side_index_next <= pointer_move[3] ? side_next_on_issue : side_next_on_idle;
    side_pair_upper <= pointer_move[4] ? read_index_on_issue[INDEX_BITS-2:1] : read_index_on_idle[INDEX_BITS-2:1];
    side_index_next_upper <= pointer_move[4] ? side_next_on_issue[INDEX_BITS-2:1] : side_next_on_idle[INDEX_BITS-2:1];
    flight_valid <= flight_valid_next;
    if (head_load) begin
      key_tlast <= head_last_loaded;
      key_tuser <= head_user_loaded;
    end
  end

  // head register is the key stream's output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_tvalid <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      key_tvalid <= head_load | (key_tvalid & !take);
      prefetch_valid <= prefetch_valid_next;
    end
  end

  // Ready and room leave out this cycle's read, which can only free a word,
  // so they stay off the sink's ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_index <= '0;
      buffer_valid <= 1'b0;
      beat_ready <= 1'b0;
      staging_room <= 1'b0;
    end else begin
      allocate_index <= allocate_index + INDEX_BITS'(store);
      buffer_valid <= store;
      // a store counts as one word more, so it compares against one less
      beat_ready <= stored_count < (INDEX_BITS+1)'(store ? WORDS - 4 : WORDS - 3);
      staging_room <= stored_count < (INDEX_BITS+1)'(store ? WORDS - 65 : WORDS - 64);
    end
  end

  // Read-side registers that matter only after an issued read load every cycle
  always_ff @(posedge clk) begin
    flight_group <= read_index[0];
    flight_side <= read_index[0] ? side_odd : side_even;
    if (store) begin
      buffer_index <= allocate_index;
      buffer_data <= incoming.data;
      buffer_bytes <= beat_bytes[5:0];
      buffer_partial <= beat_bytes != 7'(BEAT_BYTES);
      buffer_last <= beat_last;
      buffer_user <= beat_user;
    end
  end

  // keep bits by lane, on the lane's own flags like its data
  always_comb begin
    for (int lane = 0; lane < DATA_LANES; lane++) begin
      if (prefetch_valid_lane[lane]) begin
        bytes_lane[lane] = prefetch.bytes;
      end else if (flight_valid_lane[lane]) begin
        bytes_lane[lane] = from_sram.bytes;
      end else begin
        bytes_lane[lane] = incoming.bytes;
      end
    end
  end

  always_comb begin
    for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin
      head_keep[byte_index] = rst_n & (7'(byte_index) < bytes_lane[byte_index / 8]);
    end
  end

  // Key register by byte. The keep bits load 0 in reset, so that no control
  // output is unknown.
  always_ff @(posedge clk) begin
    for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin
      if (head_load_keep[byte_index]) begin
        key_tkeep[byte_index] <= head_keep[byte_index];
      end
      key_tdata[8*byte_index +: 8] <= ({8{head_load_prefetch[byte_index]}} & prefetch.data[8*byte_index +: 8])
                                    | ({8{head_load_arriving[byte_index]}} & prefetch_data_lane[byte_index / 8][8*(byte_index % 8) +: 8])
                                    | ({8{head_hold_byte[byte_index]}} & key_tdata[8*byte_index +: 8]);
    end
    for (int lane = 0; lane < DATA_LANES; lane++) begin
      if (arriving_lane[lane]) begin
        prefetch.data[64*lane +: 64] <= prefetch_data_lane[lane];
      end
    end
    if (arriving) begin
      prefetch.bytes <= flight_valid ? from_sram.bytes : incoming.bytes;
      prefetch.last <= flight_valid ? from_sram.last : incoming.last;
      prefetch.user <= flight_valid ? from_sram.user : incoming.user;
    end
  end

  // flag copies, loaded as the flags themselves
  always_ff @(posedge clk) begin
    flight_valid_lane <= flight_valid_lane_next;
    prefetch_valid_lane <= prefetch_valid_lane_next;
    key_tvalid_lane <= key_tvalid_lane_next;
  end

  always_ff @(posedge clk) begin
    flight_group_lane <= {DATA_LANES{read_index[0]}};
  end

endmodule
