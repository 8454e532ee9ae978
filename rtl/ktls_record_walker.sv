module ktls_record_walker
  import ktls_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // start of a walk
  input  logic         start,
  input  logic         start_context,
  input  logic [15:0]  start_gap,
  input  logic [14:0]  start_offset,
  input  logic [15:0]  start_size,
  input  logic [15:0]  start_payload_left,
  input  logic [14:0]  start_tag_left,
  input  logic         start_hash,
  input  logic         start_skip,
  input  logic         start_length_check,
  input  logic [15:0]  start_length,

  // segment beats at the intake head
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [4:0]   beat_count,
  input  logic         beat_last,
  output logic         beat_pop,
  input  logic         fifo_space,

  // work units
  output logic         unit_valid,
  output unit_t        unit,
  input  logic         unit_space,

  // state at the end of the walk
  output logic         busy,
  output logic         ending,
  output logic [14:0]  end_offset,
  output logic [15:0]  end_size,
  output logic [15:0]  end_records,
  output logic [16:0]  end_bytes,
  output logic         end_in_tag,
  output logic         end_error
);

  localparam logic [1:0] REGION_HEADER = 2'd0;
  localparam logic [1:0] REGION_PAYLOAD = 2'd1;
  localparam logic [1:0] REGION_TAG = 2'd2;

  logic        active;
  logic        context_index;
  logic        first_unit;
  logic        finishing;
  logic        in_gap;
  logic [15:0] gap_remaining;
  logic        gap_short;
  logic [3:0]  lane;
  logic [1:0]  region;
  logic [14:0] offset;
  logic [14:0] region_left;
  logic [3:0]  payload_position;
  logic        size_known;
  logic [14:0] size;
  logic [7:0]  high;
  logic        hash;
  logic        pending_length;
  logic        pending_j0;
  logic        started_cipher;
  logic        skipping;
  logic        length_check;
  logic [16:0] length_remaining;
  logic        length_small;
  logic [15:0] records;
  logic [16:0] bytes;

  // current beat, from the gap or the intake
  logic [4:0] keep_bytes;
  logic [4:0] gap_bytes;
  logic [4:0] source_bytes;
  logic       source_present;
  logic       beat_done;
  logic [4:0] available;

  assign keep_bytes = beat_count;
  assign gap_bytes = gap_short ? gap_remaining[4:0] : 5'd16;
  assign source_bytes = in_gap ? gap_bytes : keep_bytes;
  assign source_present = in_gap || (beat_valid && !beat_done);
  assign available = source_bytes - {1'b0, lane};

  // stated length of a retransmitted segment, checked as each beat starts
  logic length_bad;

  assign length_bad = !in_gap && length_check && lane == 4'd0 &&
                      (length_small ? (keep_bytes > length_remaining[4:0] ||
                                       (beat_last && keep_bytes < length_remaining[4:0])) :
                                      beat_last);

  // bytes up to the next unit boundary
  logic [10:0] payload_block;
  logic [4:0] block_left;
  logic       region_large;
  logic [4:0] region_bound;
  logic [4:0] boundary;
  logic [5:0] region_reach;
  logic [5:0] block_reach;
  logic       ends_beat;
  logic [4:0] count;

  assign payload_block = 11'((offset - 15'd5) >> 4);
  assign block_left = 5'd16 - {1'b0, payload_position};
  assign region_large = region_left[14:5] != 10'd0 || region_left[4:0] > 5'd16;
  assign region_bound = region_large ? 5'd16 : region_left[4:0];
  assign boundary = (region == REGION_PAYLOAD && block_left < region_bound) ? block_left : region_bound;

  // the beat ends in this unit when the rest of it fits in the region and
  // the block; the lane is added to the limits, not taken from the beat, so
  // the compares do not wait for the source mux
  assign region_reach = {1'b0, region_left[4:0]} + {2'b0, lane};
  assign block_reach = {1'b0, block_left} + {2'b0, lane};
  assign ends_beat = (region_large || {1'b0, source_bytes} <= region_reach) &&
                     (region != REGION_PAYLOAD || {1'b0, source_bytes} <= block_reach);
  assign count = ends_beat ? available : boundary;

  // header bytes in this unit
  // a header unit runs to the end of the header or of the beat, so a header
  // byte is present when its lane holds data; type and version are compared
  // in every lane and only the results are selected. The gap bytes of a
  // retransmission never reach the walker, so a header byte in the gap is not
  // present and not checked
  logic [4:0]  header_present;
  logic [3:0]  header_lane [5];
  logic [15:0] lane_is_type;
  logic [15:0] lane_is_version;
  logic [7:0]  high_now;
  logic [15:0] length_field;
  logic        header_bad;

  for (genvar i = 0; i < 16; i++) begin : g_lane
    assign lane_is_type[i] = beat_data[8*i +: 8] == 8'h17;
    assign lane_is_version[i] = beat_data[8*i +: 8] == 8'h03;
  end

  for (genvar h = 0; h < 5; h++) begin : g_header
    logic [4:0] position;

    assign position = {1'b0, lane} + 5'(h) - {2'b0, offset[2:0]};
    assign header_present[h] = region == REGION_HEADER && !in_gap && offset[2:0] <= 3'(h) &&
                               position < source_bytes;
    assign header_lane[h] = position[3:0];
  end

  assign high_now = header_present[3] ? beat_data[8*header_lane[3] +: 8] : high;
  assign length_field = {high_now, beat_data[8*header_lane[4] +: 8]};
  assign header_bad = (header_present[0] && !lane_is_type[header_lane[0]]) ||
                      (header_present[1] && !lane_is_version[header_lane[1]]) ||
                      (header_present[2] && !lane_is_version[header_lane[2]]) ||
                      (header_present[4] && (length_field < 16'd17 || length_field > 16'd16640));

  // unit
  // a bad header byte only flags its own unit, which the alignment unit
  // then sends as zeros, so neither the unit kind nor its length waits for
  // the header compare; skipping zeros the rest
  logic zero_unit;
  logic error_unit;
  logic region_done;
  logic fire;
  logic byte_step;
  logic beat_end;

  assign error_unit = !skipping && (length_bad || header_bad);
  assign zero_unit = skipping || length_bad || source_bytes == {1'b0, lane};
  assign region_done = {10'b0, count} == region_left;

  always_comb begin
    unit = '0;
    unit.context_index = context_index;
    unit.segment_first = first_unit;
    unit.hash = hash;
    unit.lane = lane;
    unit.gap = in_gap;
    if (pending_length) begin
      unit.kind = UNIT_LENGTH;
      unit.value = size - 15'd5;
    end else if (finishing && pending_j0) begin
      unit.kind = UNIT_TAG;
      unit.j0 = 1'b1;
      unit.gap = 1'b0;
    end else if (finishing) begin
      unit.kind = UNIT_END;
      unit.gap = 1'b0;
    end else if (zero_unit) begin
      unit.kind = UNIT_ZERO;
      unit.count = available;
      unit.beat_last = 1'b1;
      unit.segment_last = !in_gap && beat_last;
      unit.error = error_unit;
    end else begin
      unit.count = count;
      unit.beat_last = ends_beat;
      unit.segment_last = ends_beat && !in_gap && beat_last;
      unit.error = error_unit;
      unit.header_error = 1'b1;
      case (region)
        REGION_HEADER: begin
          unit.kind = UNIT_HEADER;
          unit.position = offset[3:0];
          unit.record_first = offset == 15'd0;
          unit.block_end = region_done;
        end
        REGION_PAYLOAD: begin
          unit.kind = UNIT_CIPHER;
          unit.position = payload_position;
          unit.value = {4'b0, payload_block};
          unit.issue = payload_position == 4'd0 || !started_cipher;
          unit.block_end = count == boundary;
        end
        default: begin
          unit.kind = UNIT_TAG;
          unit.position = 4'd0 - region_left[3:0];
          unit.j0 = pending_j0;
        end
      endcase
    end
  end

  // every unit waits for fifo room, not only those that end a beat, which
  // keeps the fifo out of the unit decision
  assign unit_valid = active && (pending_length || finishing || source_present);
  assign fire = unit_valid && unit_space && fifo_space;
  assign byte_step = fire && !pending_length && !finishing;
  assign beat_end = byte_step && (zero_unit || ends_beat) && !in_gap;

  // the intake beat is popped from a register a cycle after its last unit,
  // which keeps the unit decode off the intake and fifo enables; the walker
  // skips that cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_done <= 1'b0;
    end else begin
      beat_done <= beat_end;
    end
  end

  assign beat_pop = beat_done;
  assign busy = active;
  assign ending = fire && !pending_length && finishing && !pending_j0;

  // walk state
  // a retransmission's size is known from its context, which also gives the
  // high length byte when that byte is not in the segment
  logic [14:0] payload_bytes;
  logic [15:0] start_record_length;

  assign start_record_length = {1'b0, start_size[14:0] - 15'd5};

  assign payload_bytes = size_known ? size - 15'd21 : length_field[14:0] - 15'd16;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (ending) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      context_index <= start_context;
      first_unit <= 1'b1;
      finishing <= 1'b0;
      in_gap <= start_gap != 16'd0;
      gap_remaining <= start_gap;
      gap_short <= start_gap <= 16'd16;
      lane <= 4'd0;
      offset <= start_offset;
      size_known <= start_size[15];
      size <= start_size[14:0];
      high <= start_size[15] ? start_record_length[15:8] : start_size[7:0];
      hash <= start_hash;
      pending_length <= 1'b0;
      pending_j0 <= 1'b0;
      started_cipher <= 1'b0;
      skipping <= start_skip;
      length_check <= start_length_check;
      length_remaining <= {1'b0, start_length};
      length_small <= start_length <= 16'd16;
      records <= '0;
      bytes <= '0;
      payload_position <= start_offset[3:0] - 4'd5;
      if (start_offset < 15'd5) begin
        region <= REGION_HEADER;
        region_left <= 15'd5 - start_offset;
      end else if (!start_payload_left[15] && start_payload_left != 16'd0) begin
        region <= REGION_PAYLOAD;
        region_left <= start_payload_left[14:0];
      end else begin
        region <= REGION_TAG;
        region_left <= start_tag_left;
      end
    end else if (fire) begin
      first_unit <= 1'b0;
      if (pending_length) begin
        pending_length <= 1'b0;
      end else if (finishing) begin
        pending_j0 <= 1'b0;
      end else begin
        lane <= zero_unit || ends_beat ? 4'd0 : lane + count[3:0];

        if (error_unit) begin
          skipping <= 1'b1;
        end

        if (!zero_unit) begin
          offset <= offset + 15'(count);
          payload_position <= payload_position + count[3:0];
          region_left <= region_left - 15'(count);
          case (region)
            REGION_HEADER: begin
              high <= high_now;
              if (header_present[4] && !size_known) begin
                size_known <= 1'b1;
                size <= length_field[14:0] + 15'd5;
              end
              if (region_done) begin
                region <= REGION_PAYLOAD;
                region_left <= payload_bytes;
                payload_position <= 4'd0;
              end
            end
            REGION_PAYLOAD: begin
              started_cipher <= 1'b1;
              if (region_done) begin
                region <= REGION_TAG;
                region_left <= 15'd16;
                pending_length <= hash;
                pending_j0 <= hash;
              end
            end
            default: begin
              pending_j0 <= 1'b0;
              if (region_done) begin
                region <= REGION_HEADER;
                region_left <= 15'd5;
                offset <= '0;
                size_known <= 1'b0;
                hash <= 1'b1;
                records <= records + 16'd1;
              end
            end
          endcase
        end

        if ((zero_unit || ends_beat) && in_gap) begin
          gap_remaining <= gap_remaining - 16'(source_bytes);
          gap_short <= gap_remaining - 16'(source_bytes) <= 16'd16;
          if (gap_remaining == 16'(source_bytes)) begin
            in_gap <= 1'b0;
          end
        end

        if (beat_end) begin
          bytes <= bytes + 17'(keep_bytes);
          length_remaining <= length_remaining - 17'(keep_bytes);
          length_small <= length_remaining - 17'(keep_bytes) <= 17'd16;
          if (beat_last) begin
            finishing <= 1'b1;
          end
        end
      end
    end
  end

  assign end_offset = offset;
  assign end_size = size_state(size_known, size, high);
  assign end_records = records;
  assign end_bytes = bytes;
  assign end_in_tag = region == REGION_TAG && size_known;
  assign end_error = skipping;

endmodule
