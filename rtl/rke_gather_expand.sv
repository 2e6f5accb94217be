// Expand network of one column: element k moves up to chunk lane k + shift[k].
// The shifts sit in registers, loaded one entry a cycle from the layout table
// or all at once with the common shift of a row piece. Kept shifts never
// decrease with k, so a push network that takes the largest step first never
// lands two elements on one lane. Dropped elements and empty lanes carry zero,
// so the columns merge by OR.
module rke_gather_expand #(
  parameter int ELEMENTS = 20,
  parameter int CHUNK_LANES = 80
) (
  input  logic clk,

  // table entries, shifted in from the top
  input  logic table_load,
  input  logic [5:0] table_shift,

  // row piece: one shift for every element
  input  logic common_load,
  input  logic [5:0] common_shift,

  // elements below keep_count are kept
  input  logic keep_load,
  input  logic [5:0] keep_count,

  input  logic [ELEMENTS-1:0][7:0] elements,
  output logic [CHUNK_LANES-1:0][7:0] lanes
);

  // Kept elements move less than 64 lanes, so the steps run from 32 down
  localparam int STAGES = 6;

  logic [ELEMENTS-1:0][STAGES-1:0] shift;
  logic [ELEMENTS-1:0] keep;

  always_ff @(posedge clk) begin
    if (common_load) begin
      for (int element = 0; element < ELEMENTS; element++) begin
        shift[element] <= common_shift;
      end
    end else if (table_load) begin
      shift[ELEMENTS-1] <= table_shift;
      for (int element = 0; element < ELEMENTS - 1; element++) begin
        shift[element] <= shift[element + 1];
      end
    end
    if (keep_load) begin
      for (int element = 0; element < ELEMENTS; element++) begin
        keep[element] <= 6'(element) < keep_count;
      end
    end
  end

  // elements at their own lanes
  logic [CHUNK_LANES-1:0][7:0] first_data;
  logic [CHUNK_LANES-1:0][STAGES-1:0] first_remaining;

  always_comb begin
    for (int lane = 0; lane < CHUNK_LANES; lane++) begin
      first_data[lane] = 8'd0;
      first_remaining[lane] = '0;
      if ((lane < ELEMENTS) && keep[lane % ELEMENTS]) begin
        first_data[lane] = elements[lane % ELEMENTS];
        first_remaining[lane] = shift[lane % ELEMENTS];
      end
    end
  end

  // steps of 32 down to 1, one block each
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int BIT = STAGES - 1 - stage;
    localparam int STEP = 1 << BIT;
    logic [CHUNK_LANES-1:0][7:0] data_in;
    logic [CHUNK_LANES-1:0][STAGES-1:0] remaining_in;
    logic [CHUNK_LANES-1:0][7:0] data;
    // the last step leaves no shift behind
    /* verilator lint_off UNUSEDSIGNAL */
    logic [CHUNK_LANES-1:0][STAGES-1:0] remaining;
    /* verilator lint_on UNUSEDSIGNAL */

    if (stage == 0) begin : g_from_elements
      assign data_in = first_data;
      assign remaining_in = first_remaining;
    end else begin : g_from_stage
      assign data_in = g_stage[stage - 1].data;
      assign remaining_in = g_stage[stage - 1].remaining;
    end

    always_comb begin
      for (int lane = 0; lane < CHUNK_LANES; lane++) begin
        logic stays;
        logic arrives;
        stays = !remaining_in[lane][BIT];
        arrives = (lane >= STEP) && remaining_in[(lane + CHUNK_LANES - STEP) % CHUNK_LANES][BIT];
        data[lane] = (stays ? data_in[lane] : 8'd0)
                   | (arrives ? data_in[(lane + CHUNK_LANES - STEP) % CHUNK_LANES] : 8'd0);
        remaining[lane] = (stays ? remaining_in[lane] : '0)
                        | (arrives ? remaining_in[(lane + CHUNK_LANES - STEP) % CHUNK_LANES] : '0);
      end
    end
  end

  assign lanes = g_stage[STAGES - 1].data;

endmodule
