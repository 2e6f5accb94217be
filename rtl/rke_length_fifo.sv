// The length FIFO keeps string segment lengths, two to an SRAM word, behind a flop head of four.
// Lengths go straight to the head while the SRAM path is empty. Otherwise they are paired in a
// register and written as a word, which always wins the single port over a read; a lone length
// left in the pair register moves to the head once the SRAM has drained.
module rke_length_fifo
  import rke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic [SEGMENT_LENGTH_BITS-1:0] in_length,
  output logic in_room,

  output logic len_valid,
  input  logic len_ready,
  output logic [SEGMENT_LENGTH_BITS-1:0] len_bytes
);

  localparam int HEAD_LENGTHS = 4;
  localparam int POINTER_BITS = 9;

  // head
  logic [SEGMENT_LENGTH_BITS-1:0] head_length [HEAD_LENGTHS];
  logic [2:0] head_count;
  logic [2:0] count_held;
  logic [2:0] count_taken;
  logic pop;
  logic [1:0] push_count;
  logic [SEGMENT_LENGTH_BITS-1:0] push_first;
  logic [SEGMENT_LENGTH_BITS-1:0] push_second;

  // SRAM path
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] stored;
  logic read_inflight;
  logic half_valid;
  logic [SEGMENT_LENGTH_BITS-1:0] half_length;
  logic path_empty;
  logic head_has_room;
  logic to_head;
  logic to_half;
  logic write_word;
  logic flush_half;
  logic read_issue;
  // each half word carries three bits of padding
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pop = len_valid && len_ready;
  assign stored = tail - read_pointer;
  assign path_empty = stored == '0 && !read_inflight && !half_valid;
  assign head_has_room = head_count != 3'(HEAD_LENGTHS);

  assign to_head = in_valid && path_empty && head_has_room;
  assign to_half = in_valid && !to_head && !half_valid;
  assign write_word = in_valid && !to_head && half_valid;
  assign flush_half = !in_valid && half_valid && stored == '0 && !read_inflight && head_has_room;
  assign read_issue = stored != '0 && !write_word && 3'(head_count) + {read_inflight, 1'b0} <= 3'd2;

  rke_sram_256x32 u_sram (
    .clk(clk),
    .enable(write_word || read_issue),
    .write(write_word),
    .address(write_word ? tail[POINTER_BITS-2:0] : read_pointer[POINTER_BITS-2:0]),
    .write_data({3'b000, in_length, 3'b000, half_length}),
    .read_data(read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      read_pointer <= '0;
      read_inflight <= 1'b0;
      half_valid <= 1'b0;
      in_room <= 1'b0;
    end else begin
      tail <= tail + POINTER_BITS'(write_word);
      read_pointer <= read_pointer + POINTER_BITS'(read_issue);
      read_inflight <= read_issue;
      half_valid <= to_half || (half_valid && !write_word && !flush_half);
      in_room <= stored < POINTER_BITS'(2 ** (POINTER_BITS - 1) - 4);
    end
  end

  always_ff @(posedge clk) begin
    if (to_half) begin
      half_length <= in_length;
    end
  end

  // head queue
  always_comb begin
    push_count = 2'd0;
    push_first = in_length;
    push_second = read_data[16 +: SEGMENT_LENGTH_BITS];
    if (read_inflight) begin
      push_count = 2'd2;
      push_first = read_data[SEGMENT_LENGTH_BITS-1:0];
    end else if (flush_half) begin
      push_count = 2'd1;
      push_first = half_length;
    end else if (to_head) begin
      push_count = 2'd1;
    end
  end

  assign count_held = head_count + 3'(push_count);
  assign count_taken = len_valid ? count_held - 3'd1 : count_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count <= '0;
    end else begin
      // the output's ready only picks one of two counts formed ahead of it
      head_count <= len_ready ? count_taken : count_held;
    end
  end

  // The output's ready only picks between two next states worked out ahead of it.
  for (genvar entry = 0; entry < HEAD_LENGTHS; entry++) begin : g_head
    logic first_stay;
    logic second_stay;
    logic [SEGMENT_LENGTH_BITS-1:0] length_held;
    logic [SEGMENT_LENGTH_BITS-1:0] length_taken;

    assign first_stay = push_count != 2'd0 && head_count == entry;
    assign second_stay = push_count == 2'd2 && head_count + 3'd1 == entry;

    always_comb begin
      length_held = head_length[entry];
      if (first_stay) begin
        length_held = push_first;
      end else if (second_stay) begin
        length_held = push_second;
      end
    end

    if (entry < HEAD_LENGTHS - 1) begin : g_shift
      logic first_move;
      logic second_move;

      assign first_move = push_count != 2'd0 && head_count == entry + 1;
      assign second_move = push_count == 2'd2 && head_count == entry;

      always_comb begin
        length_taken = head_length[entry+1];
        if (first_move) begin
          length_taken = push_first;
        end else if (second_move) begin
          length_taken = push_second;
        end
      end
    end else begin : g_end
      assign length_taken = head_length[entry];
    end

    always_ff @(posedge clk) begin
      head_length[entry] <= pop ? length_taken : length_held;
    end
  end

  assign len_valid = head_count != '0;
  assign len_bytes = head_length[0];

endmodule
