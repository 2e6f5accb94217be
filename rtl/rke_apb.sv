// APB3 slave with the configuration and status registers.
// The APB side holds each access and raises a request level; the core side
// performs it when the synchronized request rises, holds the response and
// returns an acknowledge level that follows the request, so a transfer is a
// four-phase handshake. While the core side is in reset the acknowledge still
// follows the request and the response is an error with no register effect.
module rke_apb
  import rke_pkg::*;
(
  input  logic pclk,
  input  logic preset_n,
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [7:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  input  logic clk,
  input  logic reset_n,

  // configuration
  output column_config_t [3:0] pending_config,
  output logic commit_pending,
  input  logic commit_done,
  input  column_config_t [3:0] active_config,

  // status events
  input  logic [3:0][FAULT_BITS-1:0] column_fault,
  input  logic lead_fault,
  input  logic kind_fault,
  input  logic rows_fault,
  input  logic truncated,
  input  logic overflow,
  input  logic batch_done,
  output logic halted
);

  localparam logic [31:0] ID_VALUE = 32'h524B_4501;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_BATCHES = 12'h00C;

  // bits of the decoded address, one for each register
  localparam int SELECT_ID = 0;
  localparam int SELECT_CONTROL = 1;
  localparam int SELECT_STATUS = 2;
  localparam int SELECT_BATCHES = 3;
  localparam int SELECT_COLUMN = 4;
  localparam int SELECT_ACTIVE = 8;
  localparam int SELECT_BITS = 12;

  // STATUS bits
  localparam int STATUS_LEAD = 0;
  localparam int STATUS_KIND = 1;
  localparam int STATUS_OFFSETS = 2;
  localparam int STATUS_LONG_STRING = 3;
  localparam int STATUS_ROWS = 4;
  localparam int STATUS_TRUNCATED = 5;
  localparam int STATUS_OVERFLOW = 6;
  localparam int STATUS_BITS = 7;

  // APB side
  logic request_q;
  logic [SELECT_BITS-1:0] address_decoded;
  logic [SELECT_BITS-1:0] address_q;
  logic [7:0] write_data_q;
  logic write_q;
  logic ready_q;
  logic error_q;
  logic [31:0] read_data_q;
  logic acknowledge_sync;
  logic start;
  logic finish;

  // core side
  logic request_sync;
  logic acknowledge_q;
  logic response_error_q;
  logic [31:0] response_data_q;
  logic access;

  // registers
  column_config_t [3:0] pending_q;
  logic commit_q;
  logic [STATUS_BITS-1:0] status_q;
  logic halted_q;
  logic [31:0] batches_q;

  // decode
  logic select_id;
  logic select_control;
  logic select_status;
  logic select_batches;
  logic [3:0] select_column;
  logic [3:0] select_active;
  logic decode_error;
  logic register_write;
  logic [31:0] read_value;

  // status inputs
  logic [STATUS_BITS-1:0] status_set;
  logic [STATUS_BITS-1:0] status_event_q;
  logic batch_event_q;
  logic [STATUS_BITS-1:0] status_clear;
  logic fatal;

  // APB side: request and completion
  assign start = psel && !request_q && !ready_q && !acknowledge_sync;
  assign finish = request_q && acknowledge_sync && penable;

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      request_q <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      read_data_q <= '0;
    end else begin
      ready_q <= finish;
      error_q <= finish && response_error_q;
      if (start) begin
        request_q <= 1'b1;
      end else if (finish) begin
        request_q <= 1'b0;
      end
      if (finish) begin
        read_data_q <= response_error_q ? '0 : response_data_q;
      end
    end
  end

  // The access is held for the core side with its address decoded, so the
  // core side's read select and write enables need no compare. A COLUMN write
  // with a type above 10 decodes to no register, which ends it with pslverr.
  always_comb begin
    address_decoded = '0;
    address_decoded[SELECT_ID] = paddr == ADDRESS_ID;
    address_decoded[SELECT_CONTROL] = paddr == ADDRESS_CONTROL;
    address_decoded[SELECT_STATUS] = paddr == ADDRESS_STATUS;
    address_decoded[SELECT_BATCHES] = paddr == ADDRESS_BATCHES;
    for (int c = 0; c < 4; c++) begin
      address_decoded[SELECT_COLUMN + c] = (paddr == 12'h010 + 12'(4 * c)) && !(pwrite && !type_is_valid(pwdata[7:4]));
      address_decoded[SELECT_ACTIVE + c] = paddr == 12'h020 + 12'(4 * c);
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      address_q <= address_decoded;
      write_data_q <= pwdata;
      write_q <= pwrite;
    end
  end

  assign pready = ready_q;
  assign pslverr = error_q;
  assign prdata = read_data_q;

  // handshake synchronizers, never reset so each side sees the other's true level
  rke_sync u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(request_q),
    .sync_out(request_sync)
  );

  rke_sync u_acknowledge_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .async_in(acknowledge_q),
    .sync_out(acknowledge_sync)
  );

  // core side: acknowledge follows the request, in reset too
  assign access = request_sync && !acknowledge_q;

  always_ff @(posedge clk) begin
    acknowledge_q <= request_sync;
  end

  // register selects
  assign select_id = address_q[SELECT_ID];
  assign select_control = address_q[SELECT_CONTROL];
  assign select_status = address_q[SELECT_STATUS];
  assign select_batches = address_q[SELECT_BATCHES];
  assign select_column = address_q[SELECT_COLUMN +: 4];
  assign select_active = address_q[SELECT_ACTIVE +: 4];

  assign decode_error = address_q == '0;
  assign register_write = access && reset_n && write_q && !decode_error;

  // read data
  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_control) begin
      read_value[0] = commit_q;
    end
    if (select_status) begin
      read_value[STATUS_BITS-1:0] = status_q;
      read_value[8] = halted_q;
    end
    if (select_batches) begin
      read_value = batches_q;
    end
    for (int c = 0; c < 4; c++) begin
      if (select_column[c]) begin
        read_value[7:0] = pending_q[c];
      end
      if (select_active[c]) begin
        read_value[7:0] = active_config[c];
      end
    end
  end

  // Response, written only as the acknowledge rises. An access that selects
  // no register reads 0 from the selects alone, and the APB side clears the
  // data of an access that ends with an error, so the core reset stays off
  // the read data.
  always_ff @(posedge clk) begin
    if (access) begin
      response_error_q <= !reset_n || decode_error;
      response_data_q <= !write_q ? read_value : '0;
    end
  end

  // pending configuration and commit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_q <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (register_write && select_column[c]) begin
          pending_q[c] <= write_data_q[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_q <= 1'b0;
    end else if (register_write && select_control && write_data_q[0]) begin
      commit_q <= 1'b1;
    end else if (commit_done) begin
      commit_q <= 1'b0;
    end
  end

  // sticky status, a new event wins over a clear in the same cycle
  always_comb begin
    status_set = '0;
    status_set[STATUS_LEAD] = lead_fault;
    status_set[STATUS_KIND] = kind_fault;
    status_set[STATUS_ROWS] = rows_fault;
    status_set[STATUS_TRUNCATED] = truncated;
    status_set[STATUS_OVERFLOW] = overflow;
    for (int c = 0; c < 4; c++) begin
      status_set[STATUS_KIND] |= column_fault[c][FAULT_KIND];
      status_set[STATUS_OFFSETS] |= column_fault[c][FAULT_OFFSETS];
      status_set[STATUS_LONG_STRING] |= column_fault[c][FAULT_LONG_STRING];
    end
  end

  // Events from the partitions and the output path are registered first. A
  // batch end that comes once a fatal error is seen is not counted.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_event_q <= '0;
      batch_event_q <= 1'b0;
    end else begin
      status_event_q <= status_set;
      batch_event_q <= batch_done && !halted_q && !fatal;
    end
  end

  assign status_clear = (register_write && select_status) ? write_data_q[STATUS_BITS-1:0] : '0;
  assign fatal = status_event_q[STATUS_KIND] || status_event_q[STATUS_OFFSETS] || status_event_q[STATUS_LONG_STRING] || status_event_q[STATUS_ROWS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_q <= '0;
      halted_q <= 1'b0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_event_q;
      halted_q <= halted_q || fatal;
    end
  end

  // batch count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      batches_q <= '0;
    end else if (batch_event_q) begin
      batches_q <= batches_q + 32'd1;
    end
  end

  assign pending_config = pending_q;
  assign commit_pending = commit_q;
  assign halted = halted_q;

endmodule
