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
  localparam int DIGIT_BITS = 3;
  localparam int DIGITS = STAGES / DIGIT_BITS;
  localparam int VALUES = 1 << DIGIT_BITS;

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

  // Elements at their own lanes. The first step drops the elements past the
  // keep count in its own select, so that the element bytes pass no mask.
  logic [CHUNK_LANES-1:0][7:0] first_data;
  logic [CHUNK_LANES-1:0][STAGES-1:0] first_remaining;
  logic [CHUNK_LANES-1:0] first_live;

  always_comb begin
    for (int lane = 0; lane < CHUNK_LANES; lane++) begin
      first_data[lane] = 8'd0;
      first_remaining[lane] = '0;
      first_live[lane] = 1'b0;
      if (lane < ELEMENTS) begin
        first_data[lane] = elements[lane % ELEMENTS];
        first_remaining[lane] = table_entry[lane % ELEMENTS];
        first_live[lane] = keep[lane % ELEMENTS];
      end
    end
  end

  // Steps of 8 and 1, three shift bits a step, so that a lane takes its byte
  // from one of eight lanes and the shift bits pass two steps only.
  for (genvar stage = 0; stage < DIGITS; stage++) begin : g_stage
    localparam int LOW = DIGIT_BITS * (DIGITS - 1 - stage);
    localparam int STEP = 1 << LOW;
    logic [CHUNK_LANES-1:0][7:0] data_in;
    logic [CHUNK_LANES-1:0][STAGES-1:0] remaining_in;
    logic [CHUNK_LANES-1:0] live_in;
    logic [CHUNK_LANES-1:0][7:0] data;
    // the last step leaves no shift behind
    /* verilator lint_off UNUSEDSIGNAL */
    logic [CHUNK_LANES-1:0][STAGES-1:0] remaining;
    /* verilator lint_on UNUSEDSIGNAL */

    if (stage == 0) begin : g_from_elements
      assign data_in = first_data;
      assign remaining_in = first_remaining;
      assign live_in = first_live;
    end else begin : g_from_stage
      assign data_in = g_stage[stage - 1].data;
      assign remaining_in = g_stage[stage - 1].remaining;
      assign live_in = '1;
    end

    always_comb begin
      for (int lane = 0; lane < CHUNK_LANES; lane++) begin
        data[lane] = 8'd0;
        remaining[lane] = '0;
        for (int digit = 0; digit < VALUES; digit++) begin
          if ((lane >= digit * STEP)
              && (remaining_in[(lane + CHUNK_LANES - digit * STEP) % CHUNK_LANES][LOW +: DIGIT_BITS] == DIGIT_BITS'(digit))) begin
            if (live_in[(lane + CHUNK_LANES - digit * STEP) % CHUNK_LANES]) begin
              data[lane] = data[lane] | data_in[(lane + CHUNK_LANES - digit * STEP) % CHUNK_LANES];
            end
            remaining[lane] = remaining[lane] | remaining_in[(lane + CHUNK_LANES - digit * STEP) % CHUNK_LANES];
          end
        end
      end
    end
  end

  assign lanes = g_stage[DIGITS - 1].data;

endmodule
