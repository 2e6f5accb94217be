// Offset staging: a FIFO of 64-bit words (four string lengths) in one SRAM behind a flop head of two
// words. Words go straight to the head while the SRAM is empty. A read for the head takes the single
// port first, and a write then waits.
module rke_offset_staging (
  input  logic clk,
  input  logic sram_clk,
  input  logic rst_n,

  input  logic push_valid,
  output logic push_ready,
  input  logic [63:0] push_data,

  output logic head_valid,
  output logic [63:0] head_data,
  output logic empty,
  input  logic pop
);

  localparam int HEAD_WORDS = 2;
  localparam int POINTER_BITS = 9;

  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] stored;
  logic read_inflight;
  logic bypass;
  logic read_issue;
  logic write;
  logic to_head;
  logic [63:0] read_data;
  logic [63:0] entry [HEAD_WORDS];
  logic [1:0] head_count;
  logic push;
  logic [63:0] push_word;

  assign stored = tail - read_pointer;
  assign bypass = stored == '0 && !read_inflight && head_count != 2'(HEAD_WORDS);
  assign read_issue = stored != '0 && 2'(head_count) + 2'(read_inflight) < 2'(HEAD_WORDS);
  assign push_ready = bypass || (!read_issue && stored < POINTER_BITS'(2 ** (POINTER_BITS - 1)));
  assign to_head = push_valid && bypass;
  assign write = push_valid && push_ready && !bypass;

  rke_sram_256x64 u_sram (
    .clk(sram_clk),
    .enable(write || read_issue),
    .write(write),
    .address(write ? tail[POINTER_BITS-2:0] : read_pointer[POINTER_BITS-2:0]),
    .write_data(push_data),
    .read_data(read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      read_pointer <= '0;
      read_inflight <= 1'b0;
    end else begin
      tail <= tail + POINTER_BITS'(write);
      read_pointer <= read_pointer + POINTER_BITS'(read_issue);
      read_inflight <= read_issue;
    end
  end

  // head
  assign push = to_head || read_inflight;
  assign push_word = read_inflight ? read_data : push_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count <= '0;
    end else begin
      head_count <= head_count - 2'(pop) + 2'(push);
    end
  end

  always_ff @(posedge clk) begin
    if (push && head_count == (pop ? 2'd1 : 2'd0)) begin
      entry[0] <= push_word;
    end else if (pop) begin
      entry[0] <= entry[1];
    end
    if (push && head_count == (pop ? 2'd2 : 2'd1)) begin
      entry[1] <= push_word;
    end
  end

  assign head_valid = head_count != '0;
  assign head_data = entry[0];
  assign empty = head_count == '0 && stored == '0 && !read_inflight;

endmodule
