// Queue of a few entries in flops whose head is always entry 0, so that the
// head's fields come straight from registers.
module rke_gather_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  // the user pushes only with room and pops only a valid head
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,

  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic [WIDTH-1:0] head
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;

  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // entries move towards the head on a pop, and a push fills the first free one
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (pop) begin
        if ((index + 1 < DEPTH) && (COUNT_BITS'(index + 1) < count)) begin
          entry[index] <= entry[(index + 1) % DEPTH];
        end else if (push & (COUNT_BITS'(index + 1) == count)) begin
          entry[index] <= push_data;
        end
      end else if (push & (COUNT_BITS'(index) == count)) begin
        entry[index] <= push_data;
      end
    end
  end

  assign head = entry[0];

endmodule
