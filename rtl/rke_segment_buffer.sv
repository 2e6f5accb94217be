// The segment buffer is a FIFO of LANES-byte words in two SRAM banks, with a flop head of three
// words whose first entry is the partition's output register. While the SRAM path is empty the words
// pass straight to the head, and a staged word with no older word left in the SRAM moves to the head
// from its staging register. Consecutive SRAM words alternate banks, so a streaming write and read
// meet in one bank only when out of step, and then the write waits one cycle in the write buffer.
// Only complete words enter the SRAM; partial and last words are sent only while they go to the head,
// which the registered partial_ok promises. A partial word that does not end the batch also waits for
// a cycle without a word (short_ok), so that a column whose next chunk is a cycle away keeps its words
// in step with the other columns'. Words out of step cost the gather its full rate.
module rke_segment_buffer
  import rke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  output logic in_ready,
  output logic in_partial_ok,
  output logic in_short_ok,
  input  logic [LANES*8-1:0] in_data,
  input  logic [SEG_COUNT_BITS-1:0] in_bytes,
  input  logic in_last,
  input  logic in_flag,

  output logic seg_valid,
  input  logic seg_ready,
  output logic [LANES*8-1:0] seg_data,
  output logic [SEG_COUNT_BITS-1:0] seg_bytes,
  output logic seg_last,
  output logic seg_flag
);

  localparam int WORD_BITS = LANES * 8;
  localparam int MACROS = WORD_BITS / 64;
  localparam int HEAD_WORDS = 3;
  localparam int POINTER_BITS = 9;

  // head
  logic [WORD_BITS-1:0] head_data [HEAD_WORDS];
  logic [SEG_COUNT_BITS-1:0] head_bytes [HEAD_WORDS];
  logic [HEAD_WORDS-1:0] head_last;
  logic [HEAD_WORDS-1:0] head_flag;
  logic [1:0] head_count;
  logic [1:0] head_count_next;
  logic [1:0] head_count_held;
  logic [1:0] head_count_taken;
  logic pop;
  logic push;
  logic [WORD_BITS-1:0] push_data;
  logic [SEG_COUNT_BITS-1:0] push_bytes;
  logic push_last;
  logic push_flag;

  // SRAM path
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] tail_next;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] stored_next;
  logic bypass;
  logic bypass_next;
  logic nearly_full;
  logic read_inflight;
  logic read_bank;
  logic take;
  logic to_head;
  logic to_sram;
  logic read_issue;
  logic issue_held;
  logic issue_taken;
  logic partial_held;
  logic partial_taken;
  logic forward;
  logic oldest;
  logic [2:0] forward_count_held;
  logic [2:0] forward_count_taken;
  logic forward_held;
  logic forward_taken;
  logic push_in;

  // Words for the SRAM wait in a staging register, and one that meets the read in its bank moves on
  // to the write buffer. The buffered word's bank is never the one read in the next cycle, because
  // reads advance one word a cycle.
  logic staged_valid;
  logic [WORD_BITS-1:0] staged_data;
  logic [POINTER_BITS-1:0] staged_index;
  logic staged_write;
  logic buffer_valid;
  logic [WORD_BITS-1:0] buffer_data;
  logic [POINTER_BITS-1:0] buffer_index;
  logic [1:0] pending_next;

  logic [1:0] bank_read;
  logic [1:0] bank_write;
  logic [7:0] bank_address [2];
  logic [WORD_BITS-1:0] bank_write_data [2];
  logic [WORD_BITS-1:0] bank_read_data [2];

  assign in_ready = !nearly_full;

  assign pop = seg_valid && seg_ready;
  assign take = in_valid && !nearly_full;
  assign to_head = take && bypass && head_count != 2'd3;
  assign to_sram = take && !to_head;

  // The read ahead into the head is decided a cycle early, so the bank address comes from a register.
  assign staged_write = staged_valid && !(read_issue && read_pointer[0] == staged_index[0]);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read[bank] = read_issue && read_pointer[0] == bank[0];
      bank_write[bank] = (buffer_valid && buffer_index[0] == bank[0]) || (staged_write && staged_index[0] == bank[0]);
      if (buffer_valid && buffer_index[0] == bank[0]) begin
        bank_address[bank] = buffer_index[POINTER_BITS-1:1];
        bank_write_data[bank] = buffer_data;
      end else if (staged_write && staged_index[0] == bank[0]) begin
        bank_address[bank] = staged_index[POINTER_BITS-1:1];
        bank_write_data[bank] = staged_data;
      end else begin
        bank_address[bank] = read_pointer[POINTER_BITS-1:1];
        bank_write_data[bank] = staged_data;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar part = 0; part < MACROS; part++) begin : g_part
      rke_sram_256x64 u_sram (
        .clk(clk),
        .enable(bank_read[bank] || bank_write[bank]),
        .write(bank_write[bank]),
        .address(bank_address[bank]),
        .write_data(bank_write_data[bank][part*64 +: 64]),
        .read_data(bank_read_data[bank][part*64 +: 64])
      );
    end
  end

  assign tail_next = tail + POINTER_BITS'(to_sram);
  assign read_pointer_next = read_pointer + POINTER_BITS'(read_issue || forward);
  assign stored_next = tail_next - read_pointer_next;
  assign bypass_next = stored_next == '0 && !read_issue;
  assign pending_next = 2'(to_sram) + 2'(staged_valid && !staged_write);
  assign head_count_next = seg_ready ? head_count_taken : head_count_held;

  // The output's ready only picks between the head counts, and the decisions
  // made from them, for a taken and a held word.
  assign head_count_held = head_count + 2'(push);
  assign head_count_taken = seg_valid ? head_count_held - 2'd1 : head_count_held;
  assign issue_held = stored_next > POINTER_BITS'(pending_next) && 3'(head_count_held) + 3'(read_issue) <= 3'd2;
  assign issue_taken = stored_next > POINTER_BITS'(pending_next) && 3'(head_count_taken) + 3'(read_issue) <= 3'd2;
  assign partial_held = bypass_next && head_count_held <= 2'd1;
  assign partial_taken = bypass_next && head_count_taken <= 2'd1;

  // The oldest unread word, with no read on its way, moves from the staging register to the head in
  // the next cycle and skips the SRAM, so a column that streams off the bypass loses one edge instead
  // of three and returns to the bypass in its first cycle without a word. Its SRAM copy is written but
  // never read. A word for the SRAM never enters the head in its own cycle, so these head counts leave
  // the input out and come from registers.
  assign oldest = !read_issue && (forward ? tail == read_pointer + 1'b1 : tail == read_pointer);
  assign forward_count_held = 3'(head_count) + 3'(read_inflight || forward);
  assign forward_count_taken = seg_valid ? forward_count_held - 3'd1 : forward_count_held;
  assign forward_held = to_sram && oldest && forward_count_held <= 3'd2;
  assign forward_taken = to_sram && oldest && forward_count_taken <= 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      read_pointer <= '0;
      read_inflight <= 1'b0;
      staged_valid <= 1'b0;
      buffer_valid <= 1'b0;
      nearly_full <= 1'b0;
      bypass <= 1'b1;
      in_partial_ok <= 1'b0;
      read_issue <= 1'b0;
      forward <= 1'b0;
      in_short_ok <= 1'b0;
    end else begin
      tail <= tail_next;
      read_pointer <= read_pointer_next;
      read_inflight <= read_issue;
      staged_valid <= to_sram;
      buffer_valid <= staged_valid && !staged_write;
      nearly_full <= stored_next >= POINTER_BITS'(2 ** POINTER_BITS - 4);
      bypass <= bypass_next;
      in_partial_ok <= seg_ready ? partial_taken : partial_held;
      read_issue <= seg_ready ? issue_taken : issue_held;
      forward <= seg_ready ? forward_taken : forward_held;
      in_short_ok <= !take && (seg_ready ? partial_taken : partial_held);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_bank <= read_pointer[0];
    end
    if (to_sram) begin
      staged_data <= in_data;
      staged_index <= tail;
    end
    if (staged_valid && !staged_write) begin
      buffer_data <= staged_data;
      buffer_index <= staged_index;
    end
  end

  // head queue
  assign push = to_head || read_inflight || forward;

  // The three sources are one-hot when a word is pushed, so the select is one AND-OR level.
  assign push_in = !read_inflight && !forward;

  always_comb begin
    push_data = ({WORD_BITS{read_inflight}} & bank_read_data[read_bank])
              | ({WORD_BITS{forward}} & staged_data)
              | ({WORD_BITS{push_in}} & in_data);
    push_bytes = push_in ? in_bytes : SEG_COUNT_BITS'(LANES);
    push_last = push_in && in_last;
    push_flag = push_in && in_flag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count <= '0;
    end else begin
      head_count <= head_count_next;
    end
  end

  // The output's ready only picks between two next states worked out ahead of it.
  for (genvar entry = 0; entry < HEAD_WORDS; entry++) begin : g_head
    logic load_stay;

    assign load_stay = push && head_count == entry;

    if (entry < HEAD_WORDS - 1) begin : g_shift
      logic load_move;

      assign load_move = push && head_count == entry + 1;

      always_ff @(posedge clk) begin
        if (pop ? load_move : load_stay) begin
          head_data[entry] <= push_data;
          head_bytes[entry] <= push_bytes;
          head_last[entry] <= push_last;
          head_flag[entry] <= push_flag;
        end else if (pop) begin
          head_data[entry] <= head_data[entry+1];
          head_bytes[entry] <= head_bytes[entry+1];
          head_last[entry] <= head_last[entry+1];
          head_flag[entry] <= head_flag[entry+1];
        end
      end
    end else begin : g_end
      always_ff @(posedge clk) begin
        if (!pop && load_stay) begin
          head_data[entry] <= push_data;
          head_bytes[entry] <= push_bytes;
          head_last[entry] <= push_last;
          head_flag[entry] <= push_flag;
        end
      end
    end
  end

  assign seg_valid = head_count != '0;
  assign seg_data = head_data[0];
  assign seg_bytes = head_bytes[0];
  assign seg_last = head_last[0];
  assign seg_flag = head_flag[0];

endmodule
