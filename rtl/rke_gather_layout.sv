// Layout tables of the gather, built by a short sequence at each configuration
// change. A fixed-width chunk holds whole rows, so column c's element k always
// lands on chunk lane (k / L_c) * K + S_c + (k mod L_c). The sequence walks k
// one step a cycle and sends each column's shift to its expand network, and
// tabulates the bytes that 1 to MAX_ROWS rows need from each column.
module rke_gather_layout
  import rke_pkg::*;
#(
  parameter int ELEMENTS = 20,
  parameter int CHUNK_LANES = 80,
  parameter int MAX_ROWS = 8
) (
  input  logic clk,
  input  logic rst_n,

  input  column_config_t [3:0] column_config,
  output logic layout_ready,
  output logic tables_ready,
  output logic build_active,

  // configuration decode
  output logic [3:0] column_enable,
  output logic [3:0] column_string,
  output logic [3:0][3:0] column_length,
  output logic [3:0][3:0] fault_length,
  output logic [5:0] key_length,
  output logic row_layout,
  output logic any_enabled,

  // rows a fixed-width chunk may hold, and their bytes
  output logic [MAX_ROWS:1] rows_allowed,
  output logic [3:0][MAX_ROWS:1][5:0] rows_need,
  output logic [MAX_ROWS:1][6:0] rows_bytes,

  // expand tables
  output logic table_load,
  output logic [3:0][5:0] table_shift,
  output logic keep_load,
  output logic [3:0][5:0] keep_count
);

  // Steps of the sequence: decode, then key length and starts, then gaps,
  // then the row multiples and the element walk side by side, each step a
  // plain register-to-register path.
  localparam int STEP_DECODE = 0;
  localparam int STEP_STARTS = 1;
  localparam int STEP_GAPS = 2;
  localparam int STEP_WALK = 3;
  localparam int STEP_KEEP = STEP_WALK + ELEMENTS + 1;
  localparam int BUILD_STEPS = STEP_KEEP + 1;

  column_config_t [3:0] built_config;
  logic built_valid;
  logic build_busy;
  logic [5:0] build_step;
  logic [3:0][5:0] column_start;

  // walk of the element lanes: the lane step at a row's end, and whether
  // the element just reached ends a row
  logic [3:0][9:0] lane;
  logic [3:0][9:0] row_step;
  logic [3:0][3:0] residue;
  logic [3:0] row_end;
  logic [3:0][7:0] length_sum;
  logic [7:0] key_sum;

  function automatic logic [3:0] segment_length(input logic enable, input logic [3:0] column_type);
    if (!enable | type_is_string(column_type)) begin
      return 4'd0;
    end
    return 4'd1 + (4'd1 << type_width_log2(column_type));
  endfunction

  assign layout_ready = built_valid & !build_busy & (column_config == built_config);

  // Internal logic waits on a registered copy, off the configuration inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tables_ready <= 1'b0;
    end else begin
      tables_ready <= layout_ready;
    end
  end

  // The sequence runs on build_busy. build_active is its copy for the table
  // registers, so their wide enable stays off the ready path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      built_valid <= 1'b0;
      build_busy <= 1'b0;
      build_active <= 1'b0;
      build_step <= '0;
      built_config <= '0;
    end else if (!build_busy & (!built_valid | (column_config != built_config))) begin
      build_busy <= 1'b1;
      build_active <= 1'b1;
      build_step <= '0;
      built_config <= column_config;
    end else if (build_busy) begin
      build_step <= build_step + 6'd1;
      if (build_step == 6'(BUILD_STEPS)) begin
        build_busy <= 1'b0;
        build_active <= 1'b0;
        built_valid <= 1'b1;
      end
    end
  end

  // Static decode. The fault check takes a copy of the lengths, away from
  // their wide load in the sequence and the string path.
  always_ff @(posedge clk) begin
    if (build_active & (build_step == 6'(STEP_DECODE))) begin
      for (int column = 0; column < 4; column++) begin
        column_enable[column] <= built_config[column].enable;
        column_string[column] <= built_config[column].enable & type_is_string(built_config[column].column_type);
        column_length[column] <= segment_length(built_config[column].enable, built_config[column].column_type);
        fault_length[column] <= segment_length(built_config[column].enable, built_config[column].column_type);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build_active & (build_step == 6'(STEP_STARTS))) begin
      logic [5:0] start;
      start = 6'd0;
      for (int column = 0; column < 4; column++) begin
        column_start[column] <= start;
        start = start + 6'(column_length[column]);
      end
      key_length <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (build_active) begin
      row_layout <= |column_string;
      any_enabled <= |column_enable;
    end
  end

  // Row multiples, one row count a step: the sums grow a step, and the step
  // after judges them. A count is allowed while its chunk fits the chunk
  // lanes and takes at most ELEMENTS bytes of any column; the largest allowed
  // count sets how many elements a column keeps.
  always_ff @(posedge clk) begin
    if (build_active & (build_step == 6'(STEP_GAPS))) begin
      key_sum <= 8'(key_length);
      for (int column = 0; column < 4; column++) begin
        length_sum[column] <= 8'(column_length[column]);
      end
      keep_count <= '0;
    end else if (build_active & (build_step >= 6'(STEP_WALK)) & (build_step < 6'(STEP_WALK + MAX_ROWS))) begin
      logic allowed;
      allowed = (key_length != 6'd0) & (key_sum <= 8'(CHUNK_LANES));
      for (int column = 0; column < 4; column++) begin
        if (length_sum[column] > 8'(ELEMENTS)) begin
          allowed = 1'b0;
        end
      end
      key_sum <= key_sum + 8'(key_length);
      for (int column = 0; column < 4; column++) begin
        length_sum[column] <= length_sum[column] + 8'(column_length[column]);
        rows_need[column][MAX_ROWS] <= 6'(length_sum[column]);
        for (int rows = 1; rows < MAX_ROWS; rows++) begin
          rows_need[column][rows] <= rows_need[column][rows + 1];
        end
        if (allowed) begin
          keep_count[column] <= 6'(length_sum[column]);
        end
      end
      rows_bytes[MAX_ROWS] <= 7'(key_sum);
      rows_allowed[MAX_ROWS] <= allowed;
      for (int rows = 1; rows < MAX_ROWS; rows++) begin
        rows_bytes[rows] <= rows_bytes[rows + 1];
        rows_allowed[rows] <= rows_allowed[rows + 1];
      end
    end
  end

  // Element lanes, one element a step. Element k lands one lane after element
  // k - 1, or a row gap further when it starts a row. Shifts past the last
  // lane stay at 63, so they never decrease with the element and the expand
  // networks need not mask them. The entries leave from registers, and the
  // row end is known a step ahead, so a step only selects one of two sums.
  logic [5:0] element;

  always_ff @(posedge clk) begin
    if (build_active & (build_step == 6'(STEP_GAPS))) begin
      element <= '0;
      for (int column = 0; column < 4; column++) begin
        lane[column] <= 10'(column_start[column]);
        row_step[column] <= 10'(key_length) - 10'(column_length[column]) + 10'd1;
        residue[column] <= '0;
        row_end[column] <= column_length[column] <= 4'd1;
      end
    end else if (build_active) begin
      element <= element + 6'd1;
      for (int column = 0; column < 4; column++) begin
        if (row_end[column]) begin
          residue[column] <= '0;
          row_end[column] <= column_length[column] <= 4'd1;
          lane[column] <= lane[column] + row_step[column];
        end else begin
          residue[column] <= residue[column] + 4'd1;
          row_end[column] <= residue[column] + 4'd2 >= column_length[column];
          lane[column] <= lane[column] + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_load <= 1'b0;
      keep_load <= 1'b0;
    end else begin
      table_load <= build_active & (build_step >= 6'(STEP_WALK)) & (build_step < 6'(STEP_WALK + ELEMENTS));
      keep_load <= build_active & (build_step == 6'(STEP_KEEP));
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      logic [9:0] distance;
      distance = lane[column] - 10'(element);
      table_shift[column] <= (distance > 10'd63) ? 6'd63 : 6'(distance);
    end
  end

endmodule
