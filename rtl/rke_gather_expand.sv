// Expand network of one column: element k moves up to beat lane k + shift[k].
// The first GENERAL elements take their own shifts. Shifts never decrease
// with k, so a push network that takes the largest step first never lands two
// of them on one lane, and each carries its remaining shift bits. The other
// elements only ever move together, by one shift for all of them, so they go
// through a plain shifter. Empty lanes carry zero so columns merge by OR.
module rke_gather_expand #(
  parameter int ELEMENTS = 64,
  parameter int GENERAL = 20
) (
  input  logic [ELEMENTS-1:0][7:0] elements,
  input  logic [GENERAL-1:0][6:0] shift,
  input  logic [6:0] common_shift,
  input  logic [ELEMENTS-1:0] keep,
  output logic [63:0][7:0] lanes
);

  logic [63:0][7:0] first_data;
  logic [63:0][4:0] first_shift;
  logic [63:0][7:0] general_lanes;
  logic [63:0][7:0] common_lanes;

  // step of 32; elements that would move 64 or more are dropped
  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      first_data[lane] = 8'd0;
      first_shift[lane] = 5'd0;
      if (lane < GENERAL) begin
        if (keep[lane % GENERAL] & (shift[lane % GENERAL][6:5] == 2'd0)) begin
          first_data[lane] = elements[lane % GENERAL];
          first_shift[lane] = shift[lane % GENERAL][4:0];
        end
      end
      if ((lane >= 32) & (lane - 32 < GENERAL)) begin
        if (keep[(lane - 32) % GENERAL] & (shift[(lane - 32) % GENERAL][6:5] == 2'd1)) begin
          first_data[lane] = elements[(lane - 32) % GENERAL];
          first_shift[lane] = shift[(lane - 32) % GENERAL][4:0];
        end
      end
    end
  end

  // steps of 16 down to 2, one block each
  for (genvar stage = 1; stage < 5; stage++) begin : g_stage
    localparam int STEP = 32 >> stage;
    logic [63:0][7:0] data;
    logic [63:0][4:0] remaining;
    logic [63:0][7:0] data_in;
    logic [63:0][4:0] remaining_in;

    if (stage == 1) begin : g_from_first
      assign data_in = first_data;
      assign remaining_in = first_shift;
    end else begin : g_from_stage
      assign data_in = g_stage[stage - 1].data;
      assign remaining_in = g_stage[stage - 1].remaining;
    end

    always_comb begin
      for (int lane = 0; lane < 64; lane++) begin
        logic stays;
        logic arrives;
        stays = !remaining_in[lane][5 - stage];
        arrives = (lane >= STEP) & remaining_in[(lane - STEP) & 63][5 - stage];
        data[lane] = (stays ? data_in[lane] : 8'd0) | (arrives ? data_in[(lane - STEP) & 63] : 8'd0);
        remaining[lane] = (stays ? remaining_in[lane] : 5'd0) | (arrives ? remaining_in[(lane - STEP) & 63] : 5'd0);
      end
    end
  end

  // step of 1 gives the lanes
  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      logic stays;
      logic arrives;
      stays = !g_stage[4].remaining[lane][0];
      arrives = (lane >= 1) & g_stage[4].remaining[(lane - 1) & 63][0];
      general_lanes[lane] = (stays ? g_stage[4].data[lane] : 8'd0) | (arrives ? g_stage[4].data[(lane - 1) & 63] : 8'd0);
    end
  end

  // the remaining elements by the common shift
  always_comb begin
    logic [63:0][7:0] moved;
    for (int lane = 0; lane < 64; lane++) begin
      moved[lane] = 8'd0;
      if ((lane >= GENERAL) & (lane < ELEMENTS)) begin
        moved[lane] = keep[lane % ELEMENTS] ? elements[lane % ELEMENTS] : 8'd0;
      end
    end
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      if (common_shift[bit_index]) begin
        for (int lane = 63; lane >= 0; lane--) begin
          moved[lane] = (lane >= (1 << bit_index)) ? moved[(lane - (1 << bit_index)) & 63] : 8'd0;
        end
      end
    end
    common_lanes = common_shift[6] ? '0 : moved;
  end

  assign lanes = general_lanes | common_lanes;

endmodule
