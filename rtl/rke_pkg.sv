package rke_pkg;

  // encoder byte lanes per partition, accepted 8 to 16
  localparam int LANES = 16;

  localparam int CHUNK_BYTES = 2 * LANES;
  localparam int BEAT_BYTES = 64;
  localparam int CHUNK_COUNT_BITS = $clog2(CHUNK_BYTES + 1);
  localparam int SEG_COUNT_BITS = $clog2(LANES + 1);

  // encoded string segments are cut at 4,096 bytes
  localparam int SEGMENT_LENGTH_BITS = 13;
  localparam int MAX_SEGMENT_BYTES = 4096;
  localparam int MAX_STRING_BYTES = 65535;

  localparam int SLICE_ROWS = 512;
  localparam int ROW_COUNT_BITS = 32;

  // scan chains, each within one level and one clock domain
  localparam int COLUMN_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 18;
  localparam int SCAN_CHAINS = 4 * COLUMN_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // buffer kinds on in_tuser[1:0]
  localparam logic [1:0] KIND_VALIDITY = 2'd0;
  localparam logic [1:0] KIND_VALUES = 2'd1;
  localparam logic [1:0] KIND_OFFSETS = 2'd2;
  localparam logic [1:0] KIND_BYTES = 2'd3;

  // column types
  localparam logic [3:0] TYPE_INT8 = 4'd0;
  localparam logic [3:0] TYPE_INT16 = 4'd1;
  localparam logic [3:0] TYPE_INT32 = 4'd2;
  localparam logic [3:0] TYPE_INT64 = 4'd3;
  localparam logic [3:0] TYPE_UINT8 = 4'd4;
  localparam logic [3:0] TYPE_UINT16 = 4'd5;
  localparam logic [3:0] TYPE_UINT32 = 4'd6;
  localparam logic [3:0] TYPE_UINT64 = 4'd7;
  localparam logic [3:0] TYPE_FLOAT32 = 4'd8;
  localparam logic [3:0] TYPE_FLOAT64 = 4'd9;
  localparam logic [3:0] TYPE_STRING = 4'd10;

  // one column's configuration, as in the COLUMN registers
  typedef struct packed {
    logic [3:0] column_type;
    logic nulls_last;
    logic descending;
    logic nullable;
    logic enable;
  } column_config_t;

  // fault pulses from a partition
  localparam int FAULT_KIND = 0;
  localparam int FAULT_OFFSETS = 1;
  localparam int FAULT_LONG_STRING = 2;
  localparam int FAULT_BITS = 3;

  function automatic logic type_is_string(input logic [3:0] column_type);
    return column_type == TYPE_STRING;
  endfunction

  function automatic logic type_is_valid(input logic [3:0] column_type);
    return column_type <= TYPE_STRING;
  endfunction

  // value width in bytes, log2
  function automatic logic [1:0] type_width_log2(input logic [3:0] column_type);
    case (column_type)
      TYPE_FLOAT32: return 2'd2;
      TYPE_FLOAT64: return 2'd3;
      default: return column_type[1:0];
    endcase
  endfunction

endpackage
