// Expand network of one column: element k moves up to chunk lane k + shift[k].
// The shifts come from a table, loaded one entry a cycle at a configuration
// change. Kept shifts never decrease with k, so a push network that takes the
// largest step first never lands two elements on one lane. Dropped elements
// move like the others but carry zero, as do empty lanes, so the columns
// merge by OR.
module rke_gather_expand #(
  parameter int ELEMENTS = 20,
  parameter int CHUNK_LANES = 80
) (
  input  logic clk,

  // table entries, shifted in from the top
  input  logic table_load,
  input  logic [5:0] table_shift,

  // elements that are kept, a run from element 0
  input  logic keep_load,
  input  logic [ELEMENTS-1:0] keep_mask,

  input  logic [ELEMENTS-1:0][7:0] elements,
  output logic [CHUNK_LANES-1:0][7:0] lanes
);

  // Kept elements move less than 64 lanes
  localparam int STAGES = 6;
  localparam int DIGITS = STAGES / 2;

  logic [ELEMENTS-1:0][STAGES-1:0] table_entry;
  logic [ELEMENTS-1:0] keep;

  always_ff @(posedge clk) begin
    if (table_load) begin
      table_entry[ELEMENTS-1] <= table_shift;
      for (int element = 0; element < ELEMENTS - 1; element++) begin
        table_entry[element] <= table_entry[element + 1];
      end
    end
    if (keep_load) begin
      keep <= keep_mask;
    end
  end

  // elements at their own lanes
  logic [CHUNK_LANES-1:0][7:0] first_data;
  logic [CHUNK_LANES-1:0][STAGES-1:0] first_remaining;

  always_comb begin
    for (int lane = 0; lane < CHUNK_LANES; lane++) begin
      first_data[lane] = 8'd0;
      first_remaining[lane] = '0;
      if (lane < ELEMENTS) begin
        first_data[lane] = keep[lane % ELEMENTS] ? elements[lane % ELEMENTS] : 8'd0;
        first_remaining[lane] = table_entry[lane % ELEMENTS];
      end
    end
  end

  // Steps of 16, 4 and 1, two shift bits a block, so that a lane takes its
  // byte from one of four lanes and the shift bits pass three blocks only.
  for (genvar stage = 0; stage < DIGITS; stage++) begin : g_stage
    localparam int LOW = 2 * (DIGITS - 1 - stage);
    localparam int STEP = 1 << LOW;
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
        data[lane] = 8'd0;
        remaining[lane] = '0;
        for (int digit = 0; digit < 4; digit++) begin
          if ((lane >= digit * STEP)
              && (remaining_in[(lane + CHUNK_LANES - digit * STEP) % CHUNK_LANES][LOW +: 2] == 2'(digit))) begin
            data[lane] = data[lane] | data_in[(lane + CHUNK_LANES - digit * STEP) % CHUNK_LANES];
            remaining[lane] = remaining[lane] | remaining_in[(lane + CHUNK_LANES - digit * STEP) % CHUNK_LANES];
          end
        end
      end
    end
  end

  assign lanes = g_stage[DIGITS - 1].data;

endmodule
