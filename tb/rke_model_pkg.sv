// Reference model of the key encoding and the input framing
package rke_model_pkg;

  import rke_pkg::*;

  localparam int TRUNCATED_BODY_BYTES = MAX_SEGMENT_BYTES - 3;

  // one input beat, with what the bench needs to track it
  typedef struct {
    bit [511:0] data;
    bit [63:0] keep;
    bit [1:0] dest;
    bit [2:0] user;
    bit last;
    int batch;
    int column_rows;
    int column_partial;
    int rows_done;
    int gate;
    int pause_before;
  } beat_t;

  function automatic int type_width(bit [3:0] column_type);
    return 1 << type_width_log2(column_type);
  endfunction

  function automatic bit type_is_signed(bit [3:0] column_type);
    return column_type <= TYPE_INT64;
  endfunction

  function automatic bit type_is_float(bit [3:0] column_type);
    return column_type == TYPE_FLOAT32 || column_type == TYPE_FLOAT64;
  endfunction

  function automatic string type_name(bit [3:0] column_type);
    case (column_type)
      TYPE_INT8: return "INT8";
      TYPE_INT16: return "INT16";
      TYPE_INT32: return "INT32";
      TYPE_INT64: return "INT64";
      TYPE_UINT8: return "UINT8";
      TYPE_UINT16: return "UINT16";
      TYPE_UINT32: return "UINT32";
      TYPE_UINT64: return "UINT64";
      TYPE_FLOAT32: return "FLOAT32";
      TYPE_FLOAT64: return "FLOAT64";
      TYPE_STRING: return "STRING";
      default: return "BAD";
    endcase
  endfunction

  function automatic column_config_t make_config(bit [3:0] column_type, bit nullable = 0, bit descending = 0,
                                                 bit nulls_last = 0);
    column_config_t config_value;
    config_value.enable = 1;
    config_value.nullable = nullable;
    config_value.descending = descending;
    config_value.nulls_last = nulls_last;
    config_value.column_type = column_type;
    return config_value;
  endfunction

  // Fixed-width value bytes in key order, before the descending inversion
  function automatic bit [63:0] fixed_transform(bit [3:0] column_type, bit [63:0] value);
    int width;
    bit [63:0] mask;
    bit [63:0] sign;
    width = type_width(column_type);
    mask = (width == 8) ? 64'hFFFF_FFFF_FFFF_FFFF : ((64'd1 << (8 * width)) - 1);
    sign = 64'd1 << (8 * width - 1);
    value = value & mask;
    if (type_is_signed(column_type)) begin
      value = value ^ sign;
    end else if (type_is_float(column_type)) begin
      if ((value & sign) != 0) begin
        value = ~value & mask;
      end else begin
        value = value ^ sign;
      end
    end
    return value;
  endfunction

  class rke_batch;

    int id;
    int rows;
    column_config_t column_config[4];

    // slice sizes, shared by every column; empty means slices of 512
    int slice_rows[$];

    // input rows
    bit valid[4][$];
    bit [63:0] value[4][$];
    bit [31:0] offset[4][$];
    bit [7:0] string_data[4][$];

    // expected outputs
    bit [7:0] key[$];
    bit [31:0] key_offset[$];
    int key_length[$];
    bit flag;
    bit truncated;

    // framing, per column and merged
    beat_t column_beats[4][$];
    beat_t beats[$];

    // measurement
    longint input_cycle[$];
    bit check_latency;
    bit started;
    int rows_taken;
    int latency_row;
    longint first_key_cycle;
    longint last_key_cycle;
    longint first_offset_cycle;
    longint last_offset_cycle;
    int worst_latency;

    function new(int id, column_config_t column_config[4]);
      this.id = id;
      this.column_config = column_config;
      rows = 0;
      check_latency = 1;
      started = 0;
      rows_taken = 0;
      latency_row = 0;
      first_key_cycle = -1;
      last_key_cycle = -1;
      first_offset_cycle = -1;
      last_offset_cycle = -1;
      worst_latency = -1;
      for (int c = 0; c < 4; c++) begin
        offset[c].push_back(0);
      end
    endfunction

    function bit enabled(int c);
      return column_config[c].enable;
    endfunction

    function bit is_string(int c);
      return column_config[c].column_type == TYPE_STRING;
    endfunction

    function bit fixed_only();
      for (int c = 0; c < 4; c++) begin
        if (enabled(c) && is_string(c)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // first offset of a string column, with bytes ahead of it that are never sent
    function void set_first_offset(int c, int start);
      offset[c].delete();
      string_data[c].delete();
      for (int i = 0; i < start; i++) begin
        string_data[c].push_back(8'hA5);
      end
      offset[c].push_back(start);
    endfunction

    function void add_fixed(int c, bit [63:0] row_value, bit row_valid = 1);
      value[c].push_back(row_value);
      valid[c].push_back(row_valid);
    endfunction

    function void add_string(int c, bit [7:0] bytes[$], bit row_valid = 1);
      foreach (bytes[i]) begin
        string_data[c].push_back(bytes[i]);
      end
      offset[c].push_back(offset[c][offset[c].size() - 1] + bytes.size());
      valid[c].push_back(row_valid);
    endfunction

    // random rows; null_percent applies to nullable columns only
    function void add_random_rows(int count, int null_percent = 10, int string_min = 0, int string_max = 24,
                                  int zero_percent = 10);
      for (int r = 0; r < count; r++) begin
        for (int c = 0; c < 4; c++) begin
          bit row_valid;
          row_valid = !(column_config[c].nullable && ($urandom_range(99) < null_percent));
          if (!enabled(c)) begin
            continue;
          end
          if (is_string(c)) begin
            bit [7:0] bytes[$];
            int length;
            length = $urandom_range(string_max, string_min);
            if (!row_valid && $urandom_range(3) != 0) begin
              length = 0;
            end
            for (int i = 0; i < length; i++) begin
              bit [7:0] one_byte;
              one_byte = 8'($urandom_range(255, 1));
              if ($urandom_range(99) < zero_percent) begin
                one_byte = 8'h00;
              end else if ($urandom_range(99) < zero_percent) begin
                one_byte = 8'hFF;
              end
              bytes.push_back(one_byte);
            end
            add_string(c, bytes, row_valid);
          end else begin
            bit [63:0] row_value;
            row_value = {$urandom(), $urandom()};
            if ($urandom_range(7) == 0) begin
              row_value = $urandom_range(3) == 0 ? 64'd0 : ($urandom_range(1) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h8000_0000_0000_0000);
            end
            add_fixed(c, row_value, row_valid);
          end
        end
        rows++;
      end
    endfunction

    // rows are counted by the caller when columns are filled one by one
    function void set_rows(int count);
      rows = count;
    endfunction

    function bit row_valid(int c, int r);
      return !column_config[c].nullable || valid[c][r];
    endfunction

    // Encoded segment of one column of one row
    function void encode_segment(int c, int r, ref bit [7:0] segment[$], ref bit segment_truncated);
      column_config_t config_value;
      bit [7:0] marker;
      bit [7:0] invert;
      bit is_valid;
      config_value = column_config[c];
      is_valid = row_valid(c, r);
      invert = config_value.descending ? 8'hFF : 8'h00;
      if (is_valid) begin
        marker = config_value.nulls_last ? 8'hFE : 8'h01;
      end else begin
        marker = config_value.nulls_last ? 8'hFF : 8'h00;
      end
      segment.delete();
      segment_truncated = 0;
      segment.push_back(marker);
      if (config_value.column_type == TYPE_STRING) begin
        int start;
        int stop;
        int body;
        int full_body;
        if (!is_valid) begin
          return;
        end
        start = offset[c][r];
        stop = offset[c][r + 1];
        full_body = 0;
        for (int k = start; k < stop; k++) begin
          full_body += (string_data[c][k] == 8'h00) ? 2 : 1;
        end
        body = 0;
        for (int k = start; k < stop; k++) begin
          int cost;
          cost = (string_data[c][k] == 8'h00) ? 2 : 1;
          if (full_body > TRUNCATED_BODY_BYTES && body + cost > TRUNCATED_BODY_BYTES) begin
            break;
          end
          body += cost;
          if (string_data[c][k] == 8'h00) begin
            segment.push_back(8'h00 ^ invert);
            segment.push_back(8'hFF ^ invert);
          end else begin
            segment.push_back(string_data[c][k] ^ invert);
          end
        end
        segment_truncated = full_body > TRUNCATED_BODY_BYTES;
        segment.push_back(8'h00 ^ invert);
        segment.push_back(8'h00 ^ invert);
      end else begin
        int width;
        bit [63:0] encoded;
        width = type_width(config_value.column_type);
        encoded = is_valid ? fixed_transform(config_value.column_type, value[c][r]) : 64'd0;
        for (int k = width - 1; k >= 0; k--) begin
          segment.push_back(encoded[8*k +: 8] ^ invert);
        end
      end
    endfunction

    // Expected key bytes, offsets and flag of the batch
    function void encode();
      bit [32:0] total;
      key.delete();
      key_offset.delete();
      key_length.delete();
      flag = 0;
      truncated = 0;
      total = 0;
      key_offset.push_back(0);
      for (int r = 0; r < rows; r++) begin
        int length;
        length = 0;
        for (int c = 0; c < 4; c++) begin
          bit [7:0] segment[$];
          bit segment_truncated;
          if (!enabled(c)) begin
            continue;
          end
          encode_segment(c, r, segment, segment_truncated);
          truncated |= segment_truncated;
          foreach (segment[k]) begin
            key.push_back(segment[k]);
          end
          length += segment.size();
        end
        key_length.push_back(length);
        total += length;
        key_offset.push_back(total[31:0]);
      end
      flag = truncated || total[32];
      input_cycle.delete();
      for (int r = 0; r < rows; r++) begin
        input_cycle.push_back(-1);
      end
    endfunction

    function void slice_plan(ref int starts[$]);
      int row;
      int index;
      starts.delete();
      row = 0;
      index = 0;
      while (row < rows) begin
        int size;
        size = (index < slice_rows.size()) ? slice_rows[index] : SLICE_ROWS;
        if (size > rows - row) begin
          size = rows - row;
        end
        starts.push_back(row);
        row += size;
        index++;
      end
      starts.push_back(rows);
    endfunction

    function beat_t blank_beat(int c, bit [1:0] kind);
      beat_t beat;
      beat.data = '0;
      beat.keep = '0;
      beat.dest = c[1:0];
      beat.user = {1'b0, kind};
      beat.last = 0;
      beat.batch = id;
      beat.column_rows = 0;
      beat.column_partial = 0;
      beat.rows_done = 0;
      beat.gate = 0;
      beat.pause_before = 0;
      return beat;
    endfunction

    // Beats of one column, slice by slice, as the input framing rules say
    function void frame_column(int c);
      int starts[$];
      int slice_count;
      beat_t beat;
      int width;
      column_beats[c].delete();
      slice_plan(starts);
      slice_count = starts.size() - 1;
      width = is_string(c) ? 1 : type_width(column_config[c].column_type);
      if (slice_count == 0) begin
        starts.push_back(0);
        slice_count = 1;
      end
      for (int s = 0; s < slice_count; s++) begin
        int first;
        int stop;
        int count;
        int slice_start;
        first = starts[s];
        stop = starts[s + 1];
        count = stop - first;
        slice_start = column_beats[c].size();
        if (column_config[c].nullable) begin
          beat = blank_beat(c, KIND_VALIDITY);
          beat.keep = '1;
          for (int i = 0; i < count; i++) begin
            beat.data[i] = valid[c][first + i];
          end
          beat.column_rows = first;
          column_beats[c].push_back(beat);
        end
        if (is_string(c)) begin
          int base;
          int sent;
          int delivered;
          base = offset[c][first];
          for (int i = 0; i <= count; i += 16) begin
            beat = blank_beat(c, KIND_OFFSETS);
            for (int k = 0; k < 16 && i + k <= count; k++) begin
              beat.data[32*k +: 32] = offset[c][first + i + k];
              beat.keep[4*k +: 4] = 4'hF;
            end
            delivered = 0;
            while (delivered < count && first + delivered + 1 <= first + i + 15 && delivered + 1 <= i + 15 &&
                   offset[c][first + delivered + 1] == base) begin
              delivered++;
            end
            beat.column_rows = first + delivered;
            column_beats[c].push_back(beat);
          end
          sent = 0;
          delivered = 0;
          for (int k = offset[c][first]; k < offset[c][stop]; k += 64) begin
            beat = blank_beat(c, KIND_BYTES);
            for (int j = 0; j < 64 && k + j < offset[c][stop]; j++) begin
              beat.data[8*j +: 8] = string_data[c][k + j];
              beat.keep[j] = 1;
              sent++;
            end
            while (delivered < count && offset[c][first + delivered + 1] - base <= sent) begin
              delivered++;
            end
            beat.column_rows = first + delivered;
            beat.column_partial = sent - (offset[c][first + delivered] - base);
            column_beats[c].push_back(beat);
          end
        end else begin
          int total_bytes;
          total_bytes = count * width;
          for (int k = 0; k < total_bytes || (k == 0 && total_bytes == 0); k += 64) begin
            beat = blank_beat(c, KIND_VALUES);
            for (int j = 0; j < 64 && k + j < total_bytes; j++) begin
              int row;
              row = first + (k + j) / width;
              beat.data[8*j +: 8] = value[c][row][8*((k + j) % width) +: 8];
              beat.keep[j] = 1;
            end
            beat.column_rows = first + ((k + 64 < total_bytes) ? (k + 64) / width : count);
            column_beats[c].push_back(beat);
          end
        end
        column_beats[c][column_beats[c].size() - 1].last = 1;
      end
      column_beats[c][column_beats[c].size() - 1].user[2] = 1;
    endfunction

    // Merge the columns' beats by the interleave rule; lead_beats from lead_column go first
    function void interleave(int lead_column = -1, int lead_beats = 0);
      int next[4];
      int rows_now[4];
      int partial_now[4];
      bit ended[4];
      beats.delete();
      for (int c = 0; c < 4; c++) begin
        next[c] = 0;
        rows_now[c] = 0;
        partial_now[c] = 0;
        ended[c] = !enabled(c);
        if (enabled(c)) begin
          frame_column(c);
        end
      end
      forever begin
        int best;
        int done;
        beat_t beat;
        best = -1;
        if (lead_column >= 0 && lead_beats > 0 && !ended[lead_column]) begin
          best = lead_column;
          lead_beats--;
        end else begin
          for (int c = 0; c < 4; c++) begin
            if (ended[c]) begin
              continue;
            end
            if (best < 0 || rows_now[c] < rows_now[best] ||
                (rows_now[c] == rows_now[best] && partial_now[c] < partial_now[best])) begin
              best = c;
            end
          end
        end
        if (best < 0) begin
          break;
        end
        beat = column_beats[best][next[best]];
        next[best]++;
        rows_now[best] = beat.column_rows;
        partial_now[best] = beat.column_partial;
        if (next[best] == column_beats[best].size()) begin
          ended[best] = 1;
          rows_now[best] = rows;
        end
        done = rows;
        for (int c = 0; c < 4; c++) begin
          if (enabled(c) && rows_now[c] < done) begin
            done = rows_now[c];
          end
        end
        beat.rows_done = done;
        beats.push_back(beat);
      end
    endfunction

    // Column after column, for senders that break the interleave rule
    function void column_order();
      beats.delete();
      for (int c = 0; c < 4; c++) begin
        if (enabled(c)) begin
          frame_column(c);
          foreach (column_beats[c][i]) begin
            beat_t beat;
            beat = column_beats[c][i];
            beat.rows_done = 0;
            beats.push_back(beat);
          end
        end
      end
      beats[beats.size() - 1].rows_done = rows;
    endfunction

    // Beats in a given order of columns, each column's own beats in slice order; 0 when the order does not use
    // every beat exactly once
    function bit column_sequence(int columns[$]);
      int next[4];
      int rows_now[4];
      beats.delete();
      for (int c = 0; c < 4; c++) begin
        next[c] = 0;
        rows_now[c] = enabled(c) ? 0 : rows;
        if (enabled(c)) begin
          frame_column(c);
        end
      end
      foreach (columns[i]) begin
        int c;
        int done;
        beat_t beat;
        c = columns[i];
        if (c < 0 || c > 3 || !enabled(c) || next[c] >= column_beats[c].size()) begin
          return 0;
        end
        beat = column_beats[c][next[c]];
        next[c]++;
        rows_now[c] = (next[c] == column_beats[c].size()) ? rows : beat.column_rows;
        done = rows;
        for (int k = 0; k < 4; k++) begin
          if (rows_now[k] < done) begin
            done = rows_now[k];
          end
        end
        beat.rows_done = done;
        beats.push_back(beat);
      end
      for (int c = 0; c < 4; c++) begin
        if (enabled(c) && next[c] != column_beats[c].size()) begin
          return 0;
        end
      end
      return 1;
    endfunction

  endclass

endpackage
