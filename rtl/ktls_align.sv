module ktls_align
  import ktls_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  // work units and segment contexts
  input  logic                 unit_valid,
  input  unit_t                unit,
  output logic                 unit_advance,
  input  hash_context_t [1:0]  hash_context,
  output logic                 context_release,
  output logic                 context_release_index,

  // plaintext from the payload fifo and the gap fetch
  input  logic                 payload_valid,
  input  logic [127:0]         payload_data,
  output logic                 payload_pop,
  input  logic                 gap_valid,
  input  logic [127:0]         gap_data,
  input  logic                 gap_error,
  output logic                 gap_pop,

  // keystream in issue order
  input  logic                 keystream_valid,
  input  logic [127:0]         keystream_data,
  output logic                 keystream_pop,

  // ghash
  output logic                 op_valid,
  input  logic                 op_ready,
  output logic                 op_stream,
  output logic [1:0]           op_code,
  output logic [127:0]         op_data,
  input  logic [1:0]           stream_idle,
  input  logic [127:0]         fresh_y,
  input  logic [127:0]         retransmit_y,

  // checkpoints
  output logic                 checkpoint_read,
  output logic [7:0]           checkpoint_address,
  input  logic [127:0]         checkpoint_read_data,
  output logic                 checkpoint_write,
  output logic [127:0]         checkpoint_write_accumulator,
  output logic [63:0]          checkpoint_write_meta,

  // output beats
  output logic                 beat_valid,
  output logic [127:0]         beat_data,
  output logic [15:0]          beat_keep,
  output logic                 beat_last,
  output logic [63:0]          beat_user,
  input  logic                 beat_ready,

  output logic [7:0]           error_event,
  output logic                 idle
);

  localparam logic [1:0] OP_SET_H = 2'd0;
  localparam logic [1:0] OP_SET_Y = 2'd1;
  localparam logic [1:0] OP_FOLD = 2'd2;
  localparam logic [1:0] OP_MULTIPLY = 2'd3;

  localparam logic [1:0] STEP_START = 2'd0;
  localparam logic [1:0] STEP_RELOAD = 2'd1;
  localparam logic [1:0] STEP_RELOAD_DATA = 2'd2;

  hash_context_t context_now;
  logic [1:0]    step;
  logic          setup_done;
  logic          stream;
  logic          segment_error;
  logic          keystream_held;
  logic          cleared;
  logic [127:0]  block;
  logic          block_pending;
  logic [127:0]  tag;
  logic [127:0]  assembled;
  logic [127:0]  y_now;

  assign context_now = hash_context[unit.context_index];
  assign y_now = stream ? retransmit_y : fresh_y;

  // byte masks of the unit
  logic [15:0] lane_mask;
  logic [15:0] block_mask;
  logic [127:0] lane_bits;
  logic [127:0] block_bits;
  logic [4:0]  lane_end;
  logic [4:0]  position_end;
  logic [3:0]  shift;
  logic [15:0] below_lane_end;
  logic [15:0] below_block_end;

  assign lane_end = {1'b0, unit.lane} + unit.count;
  assign position_end = {1'b0, unit.position} + unit.count;
  assign shift = unit.position - unit.lane;
  assign below_lane_end = lane_end[4] ? 16'hFFFF : (16'd1 << lane_end[3:0]) - 16'd1;
  assign below_block_end = position_end[4] ? 16'hFFFF : (16'd1 << position_end[3:0]) - 16'd1;
  assign lane_mask = below_lane_end & ~((16'd1 << unit.lane) - 16'd1);
  assign block_mask = below_block_end & ~((16'd1 << unit.position) - 16'd1);
  assign beat_keep = below_lane_end;

  for (genvar i = 0; i < 16; i++) begin : g_mask
    assign lane_bits[8*i +: 8] = {8{lane_mask[i]}};
    assign block_bits[8*i +: 8] = {8{block_mask[i]}};
  end

  // plaintext source
  logic         source_valid;
  logic [127:0] plaintext;

  assign source_valid = unit.gap ? gap_valid : payload_valid;
  assign plaintext = unit.gap ? gap_data : payload_data;

  // byte rotators, one 16:1 level each
  logic [127:0] rotate_in;
  logic [127:0] to_lanes;
  logic [127:0] to_block;
  logic [127:0] tag_now;

  assign tag_now = unit.j0 ? y_now ^ keystream_data : tag;
  assign rotate_in = unit.kind == UNIT_TAG ? tag_now : keystream_data;

  for (genvar i = 0; i < 16; i++) begin : g_rotate
    logic [3:0] from_block;
    logic [3:0] from_lane;

    assign from_block = 4'(i) + shift;
    assign from_lane = 4'(i) - shift;
    assign to_lanes[8*i +: 8] = rotate_in[8*from_block +: 8];
    assign to_block[8*i +: 8] = plaintext[8*from_lane +: 8];
  end

  // contributions of the unit
  logic [127:0] lanes_out;
  logic [127:0] block_in;
  logic [127:0] length_block;

  always_comb begin
    case (unit.kind)
      UNIT_HEADER: begin
        lanes_out = plaintext & lane_bits;
        block_in = to_block & block_bits;
      end
      UNIT_CIPHER: begin
        lanes_out = (plaintext ^ to_lanes) & lane_bits;
        block_in = (to_block ^ keystream_data) & block_bits;
      end
      UNIT_TAG: begin
        lanes_out = to_lanes & lane_bits;
        block_in = '0;
      end
      default: begin
        lanes_out = '0;
        block_in = '0;
      end
    endcase
  end

  // len(A) is 40 bits, len(C) is 8 (L - 16) bits, both big-endian
  logic [17:0] cipher_bits;

  assign cipher_bits = {unit.value - 15'd16, 3'b0};

  always_comb begin
    length_block = '0;
    length_block[63:56] = 8'h28;
    length_block[111:104] = {6'b0, cipher_bits[17:16]};
    length_block[119:112] = cipher_bits[15:8];
    length_block[127:120] = cipher_bits[7:0];
  end

  // segment error known at this unit
  logic error_now;
  logic hashing;
  logic byte_unit;
  logic pushes;
  logic save;

  assign error_now = segment_error || unit.error || (unit.gap && gap_error);
  assign hashing = unit.hash && !error_now;
  assign byte_unit = unit.kind == UNIT_HEADER || unit.kind == UNIT_CIPHER || unit.kind == UNIT_TAG ||
                     unit.kind == UNIT_ZERO;
  assign pushes = byte_unit && unit.beat_last && !unit.gap;
  assign save = context_now.save && !segment_error;

  // ghash operation register
  // every op waits at least a cycle in a register, which keeps op_ready out
  // of the fire path and this unit's decode out of op_ready; a new op is
  // issued only into an empty register, which still covers the three-cycle
  // multiply rate
  logic         op_free;
  logic         op_issue;
  logic [1:0]   issue_code;
  logic         issue_stream;
  logic [127:0] issue_data;
  logic [1:0]   settled;
  logic [1:0]   idle_seen;
  logic         accepted;
  logic         accepted_stream;

  assign op_free = !op_valid;

  // a stream is settled when the ghash unit was idle on it a cycle ago and no
  // op of it was accepted since or waits in the register; stream_idle comes
  // through the ghash unit's own select fanout, so it is registered first
  always_ff @(posedge clk) begin
    idle_seen <= stream_idle;
    accepted <= op_valid && op_ready;
    accepted_stream <= op_stream;
  end

  for (genvar i = 0; i < 2; i++) begin : g_settled
    assign settled[i] = idle_seen[i] && !(op_valid && op_stream == 1'(i)) &&
                        !(accepted && accepted_stream == 1'(i));
  end

  // unit sequencing
  logic setup_pending;
  logic release_held;
  logic clear_pending;
  logic fold_pending;
  logic multiply;
  logic needs_keystream;
  logic needs_source;
  logic waits_settled;
  logic unit_ready;
  logic main;
  logic fire;

  assign setup_pending = unit.segment_first && !setup_done;
  assign release_held = keystream_held &&
                        ((unit.kind == UNIT_CIPHER && unit.issue) || (unit.kind == UNIT_TAG && unit.j0) ||
                         unit.kind == UNIT_END);
  assign clear_pending = unit.record_first && hashing && !cleared;
  assign fold_pending = unit.kind == UNIT_END && save && block_pending && !context_now.save_tag;
  assign multiply = hashing && ((unit.kind == UNIT_HEADER || unit.kind == UNIT_CIPHER) && unit.block_end ||
                                unit.kind == UNIT_LENGTH);
  assign needs_keystream = unit.kind == UNIT_CIPHER || (unit.kind == UNIT_TAG && unit.j0);

  always_comb begin
    op_issue = 1'b0;
    issue_stream = stream;
    issue_code = OP_MULTIPLY;
    issue_data = unit.kind == UNIT_LENGTH ? length_block : block | block_in;
    checkpoint_read = 1'b0;
    fire = 1'b0;
    if (!unit_valid) begin
    end else if (setup_pending) begin
      issue_stream = context_now.stream;
      if (step == STEP_START) begin
        op_issue = !context_now.start_error && op_free;
        issue_code = OP_SET_H;
        issue_data = context_now.hash_key;
      end else if (step == STEP_RELOAD) begin
        checkpoint_read = settled[context_now.stream] && !op_valid;
      end else if (context_now.reload == RELOAD_ACCUMULATOR) begin
        op_issue = 1'b1;
        issue_code = OP_SET_Y;
        issue_data = checkpoint_read_data;
      end
    end else if (release_held) begin
    end else if (clear_pending) begin
      op_issue = settled[stream] && op_free;
      issue_code = OP_SET_Y;
      issue_data = '0;
    end else if (fold_pending) begin
      op_issue = op_free;
      issue_code = OP_FOLD;
      issue_data = block;
    end else begin
      fire = unit_ready && (!pushes || beat_ready);
      op_issue = fire && multiply;
    end
  end

  assign main = unit_valid && !setup_pending && !release_held && !clear_pending && !fold_pending;
  assign waits_settled = (unit.kind == UNIT_TAG && unit.j0) || (unit.kind == UNIT_END && save);

  // a tag unit with no bytes only applies E(K, J0) after the segment's last
  // beat has gone, so it must not wait for a beat of the next packet
  assign needs_source = byte_unit && !(unit.kind == UNIT_TAG && unit.count == 5'd0);
  assign unit_ready = (!needs_source || source_valid) &&
                      (!needs_keystream || keystream_valid) &&
                      (!multiply || op_free) &&
                      (!waits_settled || settled[stream]);

  assign unit_advance = fire;
  assign keystream_pop = (unit_valid && !setup_pending && release_held) ||
                         (fire && unit.kind == UNIT_CIPHER && unit.block_end) ||
                         (fire && unit.kind == UNIT_TAG && unit.j0);
  assign payload_pop = fire && byte_unit && unit.beat_last && !unit.gap;
  assign gap_pop = fire && byte_unit && unit.beat_last && unit.gap;

  assign beat_valid = main && pushes && unit_ready;
  assign beat_data = error_now ? 128'b0 : assembled | lanes_out;
  assign beat_last = unit.segment_last;
  assign beat_user = error_now ? {context_now.descriptor[63:2], KIND_ERROR} : context_now.descriptor;

  // the address follows the unit, so the sram address never waits for fire
  assign checkpoint_address = unit.kind == UNIT_END ? context_now.save_address : context_now.reload_address;
  assign checkpoint_write = fire && unit.kind == UNIT_END && save;
  assign checkpoint_write_accumulator = context_now.save_tag ? tag : y_now;
  // the top bit marks a written checkpoint
  assign checkpoint_write_meta = {1'b1, context_now.save_meta};

  assign context_release = fire && unit.kind == UNIT_END;
  assign context_release_index = unit.context_index;

  always_ff @(posedge clk) begin
    error_event <= '0;
    if (fire && unit.error && !segment_error) begin
      error_event[unit.header_error ? ERROR_HEADER_BAD : ERROR_LENGTH_MISMATCH] <= 1'b1;
    end
  end

  assign idle = !setup_done && !keystream_held && !op_valid;

  // segment state
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= STEP_START;
      setup_done <= 1'b0;
      keystream_held <= 1'b0;
      cleared <= 1'b0;
      block_pending <= 1'b0;
      segment_error <= 1'b0;
    end else if (unit_valid) begin
      if (setup_pending) begin
        case (step)
          STEP_START: begin
            stream <= context_now.stream;
            segment_error <= context_now.start_error;
            block_pending <= 1'b0;
            if (context_now.start_error || op_free) begin
              if (context_now.start_error || context_now.reload == RELOAD_NONE) begin
                setup_done <= 1'b1;
              end else begin
                step <= STEP_RELOAD;
              end
            end
          end
          STEP_RELOAD: begin
            if (checkpoint_read) begin
              step <= STEP_RELOAD_DATA;
            end
          end
          default: begin
            step <= STEP_START;
            setup_done <= 1'b1;
          end
        endcase
      end else if (release_held) begin
        keystream_held <= 1'b0;
      end else if (clear_pending) begin
        if (op_issue) begin
          cleared <= 1'b1;
        end
      end else if (fold_pending) begin
        if (op_issue) begin
          block_pending <= 1'b0;
        end
      end else if (fire) begin
        cleared <= 1'b0;
        if (error_now) begin
          segment_error <= 1'b1;
        end
        if (unit.kind == UNIT_CIPHER) begin
          keystream_held <= !unit.block_end;
        end
        if (multiply) begin
          block_pending <= 1'b0;
        end else if (hashing && (unit.kind == UNIT_HEADER || unit.kind == UNIT_CIPHER)) begin
          block_pending <= 1'b1;
        end
        if (unit.kind == UNIT_END) begin
          setup_done <= 1'b0;
          block_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
    end else if (op_issue) begin
      op_valid <= 1'b1;
    end else if (op_ready) begin
      op_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (op_issue) begin
      op_code <= issue_code;
      op_stream <= issue_stream;
    end
  end

  // wide holding registers
  logic op_clk;
  logic block_clk;
  logic tag_clk;
  logic assembled_clk;
  logic block_load;
  logic tag_load;
  logic assembled_load;

  assign block_load = fire && hashing && (unit.kind == UNIT_HEADER || unit.kind == UNIT_CIPHER) ||
                      unit_valid && setup_pending && step == STEP_START;
  assign tag_load = fire && unit.kind == UNIT_TAG && unit.j0 ||
                    unit_valid && setup_pending && step == STEP_RELOAD_DATA && context_now.reload == RELOAD_TAG;
  assign assembled_load = fire && byte_unit && !unit.gap || reset;

  ktls_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_issue),
    .test_enable (test_enable),
    .gated_clk   (op_clk)
  );

  ktls_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_load),
    .test_enable (test_enable),
    .gated_clk   (block_clk)
  );

  ktls_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_load),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  ktls_clock_gate u_assembled_gate (
    .clk         (clk),
    .enable      (assembled_load),
    .test_enable (test_enable),
    .gated_clk   (assembled_clk)
  );

  always_ff @(posedge op_clk) begin
    op_data <= issue_data;
  end

  always_ff @(posedge block_clk) begin
    if (setup_pending || unit.block_end) begin
      block <= '0;
    end else begin
      block <= block | block_in;
    end
  end

  always_ff @(posedge tag_clk) begin
    tag <= setup_pending ? checkpoint_read_data : tag_now;
  end

  // cleared by reset, because a packet cut by rst_n leaves lanes behind
  always_ff @(posedge assembled_clk) begin
    if (reset || unit.beat_last) begin
      assembled <= '0;
    end else begin
      assembled <= assembled | lanes_out;
    end
  end

endmodule
