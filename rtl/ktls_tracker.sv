module ktls_tracker
  import ktls_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_enable,

  // intake head
  input  logic                      head_valid,
  input  logic [127:0]              head_data,
  input  logic [15:0]               head_keep,
  input  logic [4:0]                head_count,
  input  logic                      head_last,
  input  logic [63:0]               head_user,
  input  logic                      head_first,
  output logic                      head_pop,

  // payload fifo
  output logic                      fifo_write,
  input  logic                      fifo_space,

  // work units and segment contexts
  output logic                      unit_write,
  output unit_t                     unit,
  input  logic                      unit_space,
  output key_context_t [1:0]        key_context,
  output hash_context_t [1:0]       hash_context,
  input  logic                      context_release,
  input  logic                      context_release_index,
  input  logic                      engine_idle,

  // ring: hash key block and round keys of a context load
  output logic                      hash_request,
  output logic [127:0]              hash_state,
  output logic [4:0]                hash_connection,
  output logic                      hash_aes256,
  input  logic                      hash_accept,
  input  logic                      ring_out_valid,
  input  logic [127:0]              ring_out_state,
  input  logic                      ring_out_hash,
  output logic                      key_write,
  output logic [4:0]                key_connection,
  output logic [3:0]                key_round,
  output logic [127:0]              key_data,

  // gap fetch
  output logic                      fetch_request,
  output logic [31:0]               fetch_sequence,
  output logic [15:0]               fetch_length,
  output logic [4:0]                fetch_connection,

  // checkpoints, saved and reloaded by the alignment unit
  input  logic                      checkpoint_read,
  input  logic [7:0]                checkpoint_address,
  output logic [127:0]              checkpoint_read_data,
  input  logic                      checkpoint_write,
  input  logic [127:0]              checkpoint_write_accumulator,
  input  logic [63:0]               checkpoint_write_meta,

  output logic [31:0]               connection_valid,
  output logic [7:0]                error_event,
  output logic                      context_load_event
);

  localparam logic [4:0] TRACK_IDLE = 5'd0;
  localparam logic [4:0] TRACK_SEGMENT_WAIT = 5'd1;
  localparam logic [4:0] TRACK_READ_B = 5'd2;
  localparam logic [4:0] TRACK_SETUP = 5'd3;
  localparam logic [4:0] TRACK_EXTEND = 5'd4;
  localparam logic [4:0] TRACK_PREPARE = 5'd5;
  localparam logic [4:0] TRACK_SEARCH_WAIT = 5'd6;
  localparam logic [4:0] TRACK_SEARCH = 5'd7;
  localparam logic [4:0] TRACK_DECIDE = 5'd8;
  localparam logic [4:0] TRACK_WALK = 5'd9;
  localparam logic [4:0] TRACK_WRITE_PREPARE = 5'd10;
  localparam logic [4:0] TRACK_WRITE_NUMBER = 5'd11;
  localparam logic [4:0] TRACK_WRITE_A = 5'd12;
  localparam logic [4:0] TRACK_WRITE_B = 5'd13;
  localparam logic [4:0] TRACK_DISCARD = 5'd14;
  localparam logic [4:0] TRACK_LOAD_WAIT = 5'd15;
  localparam logic [4:0] TRACK_LOAD = 5'd16;
  localparam logic [4:0] TRACK_HASH = 5'd17;
  localparam logic [4:0] TRACK_HASH_WAIT = 5'd18;
  localparam logic [4:0] TRACK_LOAD_WRITE = 5'd19;
  localparam logic [4:0] TRACK_INVALIDATE = 5'd20;
  localparam logic [4:0] TRACK_GAP = 5'd21;

  logic [4:0] state;

  // connection state words
  // word A: counter base, record number, latest checkpoint (sequence, size state, offset, valid)
  // word B: hash key, key start, latest slot, fresh-data flag
  // word A goes straight into the segment's key context and the hash key into
  // its hash context, so only the rest of word B is held here
  logic         conn_enable;
  logic         conn_write;
  logic [5:0]   conn_address;
  logic [255:0] conn_write_data;
  logic [255:0] conn_read_data;

  logic [127:0] state_base;
  logic [63:0]  state_number;
  logic [31:0]  state_key_start;
  logic [2:0]   state_slot;
  logic         state_fresh_far;

  ktls_sram_64x256 u_conn_sram (
    .clk        (clk),
    .enable     (conn_enable),
    .write      (conn_write),
    .address    (conn_address),
    .write_data (conn_write_data),
    .read_data  (conn_read_data)
  );

  // checkpoints
  logic         meta_enable;
  logic         meta_write;
  logic [7:0]   meta_address;
  logic [63:0]  meta_write_data;
  logic [63:0]  meta_read_data;
  logic         search_read;
  logic [7:0]   search_address;
  logic         invalidate;
  logic [7:0]   invalidate_address;

  // the alignment unit never touches a checkpoint while the tracker searches
  // or invalidates, because both wait for an idle engine, so the address and
  // data follow the tracker state and only the enables see the unit's fire
  assign meta_enable = checkpoint_write || search_read || invalidate;
  assign meta_write = checkpoint_write || invalidate;
  assign meta_address = state == TRACK_INVALIDATE ? invalidate_address :
                        state == TRACK_SEARCH ? search_address : checkpoint_address;
  assign meta_write_data = state == TRACK_INVALIDATE ? 64'b0 : checkpoint_write_meta;

  ktls_sram_256x128 u_ckpt_acc_sram (
    .clk        (clk),
    .enable     (checkpoint_read || checkpoint_write),
    .write      (checkpoint_write),
    .address    (checkpoint_address),
    .write_data (checkpoint_write_accumulator),
    .read_data  (checkpoint_read_data)
  );

  ktls_sram_256x64 u_ckpt_meta_sram (
    .clk        (clk),
    .enable     (meta_enable),
    .write      (meta_write),
    .address    (meta_address),
    .write_data (meta_write_data),
    .read_data  (meta_read_data)
  );

  // descriptor of the packet at the head
  logic [1:0]  head_kind;
  logic [4:0]  head_connection;
  logic [31:0] head_sequence;

  assign head_kind = head_user[1:0];
  assign head_connection = head_user[6:2];
  assign head_sequence = head_user[63:32];

  // segment being set up
  logic [63:0] descriptor;
  logic        retransmit;
  logic [4:0]  connection;
  logic [14:0] segment_offset;
  logic [9:0]  segment_number_low;
  logic [31:0] segment_sequence;
  logic        orphan;
  logic        slot;
  logic [1:0]  slot_busy;
  logic        slot_free;
  logic        free_slot;

  assign retransmit = descriptor[0];
  assign connection = descriptor[6:2];
  assign segment_offset = descriptor[21:7];
  assign segment_number_low = descriptor[31:22];
  assign segment_sequence = descriptor[63:32];
  assign slot_free = !slot_busy[0] || !slot_busy[1];
  assign free_slot = slot_busy[0];
  assign state_base = key_context[slot].counter_base;
  assign state_number = key_context[slot].record_number;

  // retransmission context
  logic        context_pending;
  logic [4:0]  context_connection;
  logic [31:0] context_sequence;
  logic [63:0] context_number;
  logic [31:0] context_record_start;
  logic [14:0] context_size;
  logic [15:0] context_length;
  logic        head_orphan;

  assign head_orphan = context_pending &&
                       !(head_kind == KIND_RETRANSMIT && head_connection == context_connection &&
                         head_sequence == context_sequence);

  // connection valid and key size
  logic [31:0] aes256_bits;

  // record number extension
  // the low ten bits come from the descriptor and the nearest record to the
  // current one is taken, so the high part moves by at most one; the carry
  // or borrow crosses the high bytes through flags registered a cycle before
  logic        extend_wrap;
  logic        extend_down;
  logic        extend_up;
  logic [6:0]  high_bytes_full;
  logic [6:0]  high_bytes_empty;
  logic [55:0] high_part;
  logic [55:0] extend_high;
  logic [63:0] extended_number;

  assign high_part = {2'b0, state_number[63:10]};

  always_ff @(posedge clk) begin
    extend_wrap <= segment_number_low < state_number[9:0];
    extend_down <= segment_number_low - state_number[9:0] > 10'd511 &&
                   (state_number[63:10] != 54'b0 || segment_number_low < state_number[9:0]);
    for (int i = 0; i < 7; i++) begin
      high_bytes_full[i] <= &high_part[8*i +: 8];
      high_bytes_empty[i] <= high_part[8*i +: 8] == 8'd0;
    end
  end

  assign extend_up = extend_wrap && !extend_down;

  always_comb begin
    logic carry;
    logic borrow;
    carry = extend_up;
    borrow = !extend_wrap && extend_down;
    for (int i = 0; i < 7; i++) begin
      extend_high[8*i +: 8] = high_part[8*i +: 8] + {7'b0, carry} - {7'b0, borrow};
      carry = carry && high_bytes_full[i];
      borrow = borrow && high_bytes_empty[i];
    end
  end

  assign extended_number = {extend_high[53:0], segment_number_low};

  // checks
  // the latest checkpoint compares sit directly on the sram output, because
  // each is a single compare into a register and the fast start then sees
  // only registered flags
  logic        latest_match;
  logic        number_match;
  logic        latest_in_tag;
  logic [15:0] tag_limit;
  logic        context_agrees;
  logic        before_key;
  logic        reaches_tag;
  logic [14:0] context_payload_end;

  logic connection_loaded;
  logic offset_nonzero;

  always_ff @(posedge clk) begin
    connection_loaded <= connection_valid[connection];
    offset_nonzero <= segment_offset != 15'd0;
    if (state == TRACK_READ_B) begin
      latest_match <= conn_read_data[255] && conn_read_data[223:192] == segment_sequence &&
                      conn_read_data[254:240] == segment_offset;
      number_match <= conn_read_data[137:128] == segment_number_low;
      latest_in_tag <= conn_read_data[239] && {1'b0, conn_read_data[238:224]} <= tag_limit;
    end
    if (state == TRACK_EXTEND) begin
      before_key <= (context_record_start - state_key_start) >= 32'h8000_0000;
    end
    context_agrees <= sum_equals(context_record_start, {17'b0, segment_offset}, segment_sequence) &&
                      segment_number_low == context_number[9:0] &&
                      context_size >= 15'd22 && context_size <= 15'd16645 &&
                      segment_offset < context_size;
    reaches_tag <= {1'b0, segment_offset} + context_length > {1'b0, context_payload_end};
  end

  // record of the segment
  // a segment that does not start from its latest checkpoint moves its key
  // context to the extended or stated record in EXTEND
  logic [63:0]  number;
  logic [127:0] base;

  assign number = retransmit ? context_number : extended_number;
  assign base = state_base ^ nonce_position(state_number ^ number);

  // checkpoint search
  logic [3:0]  search_step;
  logic        found;
  logic [2:0]  found_slot;
  logic [14:0] found_offset;
  logic [15:0] found_size;
  logic [2:0]  compare_slot;
  logic        fresh_hit_register;
  logic        retransmit_match;
  logic [14:0] match_offset;
  logic [15:0] match_size;
  logic        meta_valid;
  logic [31:0] meta_sequence;
  logic [14:0] meta_offset;
  logic [15:0] meta_size;
  logic        fresh_hit;
  logic        retransmit_hit;

  // slot s - k is read at step k and compared on the sram output a cycle
  // later, so its result is taken at step k + 2
  assign search_read = state == TRACK_SEARCH && search_step < 4'd8;
  assign search_address = {connection, state_slot - search_step[2:0]};
  assign compare_slot = state_slot - search_step[2:0] + 3'd2;
  assign meta_sequence = meta_read_data[31:0];
  assign meta_offset = meta_read_data[46:32];
  assign meta_size = meta_read_data[62:47];
  assign meta_valid = meta_read_data[63];

  assign fresh_hit = fresh_hit_register;
  assign retransmit_hit = retransmit_match && (!found || match_offset > found_offset);

  always_ff @(posedge clk) begin
    fresh_hit_register <= meta_valid && meta_sequence == segment_sequence && meta_offset == segment_offset;
    retransmit_match <= meta_valid && sum_equals(context_record_start, {17'b0, meta_offset}, meta_sequence) &&
                        meta_offset <= segment_offset;
    match_offset <= meta_offset;
    match_size <= meta_size;
  end

  // walker
  logic        walk_start;
  logic [15:0] walk_gap;
  logic [14:0] walk_offset;
  logic [15:0] walk_size;
  logic [15:0] walk_payload_left;
  logic [14:0] walk_tag_left;
  logic        walk_hash;
  logic        walk_skip;
  logic        walk_length_check;
  logic [1:0]  walk_reload;
  logic [2:0]  walk_reload_slot;
  logic        walk_beat_pop;
  logic        walk_busy;
  logic        walk_ending;
  logic [14:0] walk_end_offset;
  logic [15:0] walk_end_size;
  logic [15:0] walk_end_records;
  logic [16:0] walk_end_bytes;
  logic        end_in_tag;
  logic        walk_end_error;

  ktls_record_walker u_walker (
    .clk                (clk),
    .reset              (reset),
    .start              (walk_start),
    .start_context      (slot),
    .start_gap          (walk_gap),
    .start_offset       (walk_offset),
    .start_size         (walk_size),
    .start_payload_left (walk_payload_left),
    .start_tag_left     (walk_tag_left),
    .start_hash         (walk_hash),
    .start_skip         (walk_skip),
    .start_length_check (walk_length_check),
    .start_length       (context_length),
    .beat_valid         (head_valid && state == TRACK_WALK),
    .beat_data          (head_data),
    .beat_count         (head_count),
    .beat_last          (head_last),
    .beat_pop           (walk_beat_pop),
    .fifo_space         (fifo_space),
    .unit_valid         (unit_write),
    .unit               (unit),
    .unit_space         (unit_space),
    .busy               (walk_busy),
    .ending             (walk_ending),
    .end_offset         (walk_end_offset),
    .end_size           (walk_end_size),
    .end_records        (walk_end_records),
    .end_bytes          (walk_end_bytes),
    .end_in_tag         (end_in_tag),
    .end_error          (walk_end_error)
  );

  assign fifo_write = walk_beat_pop;

  // segment end
  // the write-back takes the end point from the save fields of the segment
  // context, which are registered when the walk ends
  logic [31:0] end_sequence;
  logic [63:0] end_number;
  logic [31:0] saved_sequence;
  logic [14:0] saved_offset;
  logic [15:0] saved_size;
  logic        fresh_far;

  assign end_sequence = segment_sequence + {15'b0, walk_end_bytes};
  assign saved_sequence = hash_context[slot].save_meta[31:0];
  assign saved_offset = hash_context[slot].save_meta[46:32];
  assign saved_size = hash_context[slot].save_meta[62:47];

  always_ff @(posedge clk) begin
    fresh_far <= state_fresh_far || (saved_sequence - state_key_start) >= 32'h4000_0000;
  end

  // context load
  logic [4:0]  load_beat;
  logic        load_aes256;
  logic        load_malformed;
  logic [4:0]  load_rounds;
  logic        load_beat_aes256;
  logic [2:0]  invalidate_step;
  logic [63:0] load_number;

  assign load_beat_aes256 = load_beat == 5'd0 ? head_data[96] : load_aes256;
  assign load_rounds = load_beat_aes256 ? 5'd14 : 5'd10;
  assign invalidate = state == TRACK_INVALIDATE;
  assign invalidate_address = {connection, invalidate_step};

  // a good load ends at a count of NR + 2, or of NR + 3 when its last beat
  // gives the record number, so the low bit of the count tells which
  assign load_number = load_beat[0] ? end_number : 64'b0;

  assign key_write = state == TRACK_LOAD && head_valid && load_beat >= 5'd2 && load_beat <= load_rounds + 5'd1;
  assign key_connection = connection;
  assign key_round = 4'(load_beat - 5'd1);
  assign key_data = head_data;

  assign hash_request = state == TRACK_HASH;
  assign hash_state = key_context[1].counter_base;
  assign hash_connection = connection;
  assign hash_aes256 = load_aes256;

  // intake pops outside the walk
  logic control_pop;

  assign control_pop = head_valid &&
                       ((state == TRACK_IDLE && head_first && head_kind == KIND_RETRANSMIT_CONTEXT) ||
                        state == TRACK_DISCARD || state == TRACK_LOAD);
  assign head_pop = walk_beat_pop || control_pop;

  // connection state port
  always_comb begin
    conn_enable = 1'b0;
    conn_write = 1'b0;
    conn_address = {connection, 1'b0};
    conn_write_data = '0;
    case (state)
      TRACK_IDLE: begin
        conn_enable = head_valid && head_first && !head_kind[1] && slot_free;
        conn_address = {head_connection, 1'b0};
      end
      TRACK_SEGMENT_WAIT: begin
        conn_enable = slot_free;
      end
      TRACK_READ_B: begin
        conn_enable = 1'b1;
        conn_address = {connection, 1'b1};
      end
      TRACK_WRITE_A: begin
        conn_enable = 1'b1;
        conn_write = 1'b1;
        conn_write_data = {1'b1, saved_offset, saved_size, saved_sequence, end_number,
                           key_context[slot].counter_base ^ nonce_position(key_context[slot].record_number ^ end_number)};
      end
      TRACK_WRITE_B: begin
        conn_enable = 1'b1;
        conn_write = 1'b1;
        conn_address = {connection, 1'b1};
        conn_write_data = {92'b0, fresh_far, state_slot + 3'd1, state_key_start, hash_context[slot].hash_key};
      end
      TRACK_LOAD_WRITE: begin
        conn_enable = 1'b1;
        conn_write = 1'b1;
        conn_write_data = {1'b0, 15'b0, 16'b0, segment_sequence, load_number,
                           key_context[1].counter_base ^ {32'b0, key_context[0].counter_base[95:0]} ^
                           nonce_position(load_number)};
      end
      TRACK_HASH_WAIT: begin
        conn_enable = ring_out_valid && ring_out_hash;
        conn_write = 1'b1;
        conn_address = {connection, 1'b1};
        conn_write_data = {92'b0, 1'b0, 3'd7, segment_sequence, ring_out_state};
      end
      default: begin
      end
    endcase
  end

  // held part of word B
  always_ff @(posedge clk) begin
    if (state == TRACK_SETUP) begin
      state_key_start <= conn_read_data[159:128];
      state_slot <= conn_read_data[162:160];
      state_fresh_far <= conn_read_data[163];
    end
  end

  // walker start parameters
  // each is registered in the state before the one that may start the walk,
  // with the distances to the tag and to the record end, so the walker's
  // start logic begins at a register
  logic        found_in_tag;
  logic [15:0] next_size;
  logic [14:0] next_offset;
  logic [15:0] next_limit;

  always_comb begin
    next_size = walk_size;
    next_offset = walk_offset;
    case (state)
      TRACK_READ_B: begin
        next_size = conn_read_data[239:224];
        next_offset = segment_offset;
      end
      TRACK_EXTEND: begin
        if (retransmit) begin
          next_size = {1'b1, context_size};
        end else if (!offset_nonzero) begin
          next_size = '0;
        end
      end
      TRACK_GAP: begin
        if (!retransmit) begin
          next_size = found_size;
        end else begin
          next_offset = found ? found_offset : 15'd0;
        end
      end
      default: begin
      end
    endcase
  end

  // offset + 16, which tag_limit already holds while word A is on the sram
  // output
  assign next_limit = state == TRACK_READ_B ? tag_limit : {1'b0, next_offset} + 16'd16;

  always_ff @(posedge clk) begin
    walk_size <= next_size;
    walk_offset <= next_offset;
    walk_payload_left <= {1'b0, next_size[14:0]} - next_limit;
    walk_tag_left <= next_size[14:0] - next_offset;
    case (state)
      TRACK_READ_B: begin
        walk_gap <= '0;
        walk_hash <= 1'b1;
        walk_length_check <= 1'b0;
      end
      TRACK_EXTEND: begin
        if (retransmit) begin
          walk_hash <= 1'b0;
          walk_length_check <= 1'b1;
        end
      end
      TRACK_GAP: begin
        if (!retransmit) begin
          found_in_tag <= found_size[15] && {1'b0, segment_offset} + 16'd16 >= {1'b0, found_size[14:0]};
        end else begin
          walk_gap <= {1'b0, segment_offset - (found ? found_offset : 15'd0)};
          walk_hash <= 1'b1;
          found_in_tag <= found_offset >= context_payload_end;
        end
      end
      default: begin
      end
    endcase
  end

  // walker start, with the accumulator reload of the segment
  logic retransmit_refused;

  assign retransmit_refused = !connection_loaded || orphan || !context_pending || !context_agrees ||
                              (before_key && !state_fresh_far);

  always_comb begin
    walk_start = 1'b0;
    walk_skip = 1'b0;
    walk_reload = RELOAD_NONE;
    walk_reload_slot = state_slot;
    case (state)
      TRACK_SETUP: begin
        walk_reload_slot = conn_read_data[162:160];
        walk_reload = latest_in_tag ? RELOAD_TAG : RELOAD_ACCUMULATOR;
        if (!retransmit && (!connection_loaded || orphan)) begin
          walk_start = 1'b1;
          walk_skip = 1'b1;
        end else if (!retransmit && offset_nonzero && latest_match && number_match) begin
          walk_start = 1'b1;
        end
      end
      TRACK_PREPARE: begin
        if (!retransmit && !offset_nonzero) begin
          walk_start = 1'b1;
        end else if (!retransmit && latest_match) begin
          walk_start = 1'b1;
          walk_reload = latest_in_tag ? RELOAD_TAG : RELOAD_ACCUMULATOR;
        end else if (retransmit && retransmit_refused) begin
          walk_start = 1'b1;
          walk_skip = 1'b1;
        end else if (retransmit && !reaches_tag) begin
          walk_start = 1'b1;
        end
      end
      TRACK_DECIDE: begin
        walk_start = 1'b1;
        walk_reload_slot = found_slot;
        walk_skip = !retransmit && !found;
        if (found) begin
          walk_reload = found_in_tag ? RELOAD_TAG : RELOAD_ACCUMULATOR;
        end
      end
      default: begin
      end
    endcase
    if (walk_skip) begin
      walk_reload = RELOAD_NONE;
    end
  end

  // the gap start is added in two steps, both settled before the request
  logic [16:0] fetch_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_request <= 1'b0;
    end else begin
      fetch_request <= state == TRACK_DECIDE && retransmit && walk_gap != 16'd0;
    end
    fetch_low <= {1'b0, context_record_start[15:0]} + (found ? {2'b0, found_offset} : 17'd0);
    fetch_sequence <= {context_record_start[31:16] + {15'b0, fetch_low[16]}, fetch_low[15:0]};
    fetch_length <= walk_gap;
    fetch_connection <= connection;
  end

  // errors found at the start of a segment
  logic [7:0] error_found;

  always_comb begin
    error_found = '0;
    if (state == TRACK_IDLE && head_valid && head_first) begin
      if (head_orphan || (head_kind == KIND_RETRANSMIT_CONTEXT && (!head_last || head_keep != 16'hFFFF))) begin
        error_found[ERROR_LENGTH_MISMATCH] = 1'b1;
      end
    end
    if (state == TRACK_SETUP && !retransmit) begin
      if (!connection_loaded) begin
        error_found[ERROR_UNLOADED] = 1'b1;
      end else if (orphan) begin
        error_found[ERROR_LENGTH_MISMATCH] = 1'b1;
      end
    end
    if (state == TRACK_PREPARE && retransmit) begin
      if (!connection_loaded) begin
        error_found[ERROR_UNLOADED] = 1'b1;
      end else if (orphan || !context_pending || !context_agrees) begin
        error_found[ERROR_LENGTH_MISMATCH] = 1'b1;
      end else if (before_key && !state_fresh_far) begin
        error_found[ERROR_RETRANSMIT_REFUSED] = 1'b1;
      end
    end
    if (state == TRACK_DECIDE && !retransmit && !found) begin
      error_found[ERROR_CHECKPOINT_MISSING] = 1'b1;
    end
    if (state == TRACK_LOAD && head_valid && head_last &&
        (load_malformed || head_keep != 16'hFFFF ||
         (load_beat != load_rounds + 5'd1 && load_beat != load_rounds + 5'd2))) begin
      error_found[ERROR_CONTEXT_MALFORMED] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    error_event <= error_found;
    context_load_event <= (state == TRACK_LOAD && head_valid && head_last && error_found[ERROR_CONTEXT_MALFORMED]) ||
                          (state == TRACK_INVALIDATE && invalidate_step == 3'd7);
  end

  // segment contexts
  logic segment_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy <= '0;
    end else begin
      if (context_release) begin
        slot_busy[context_release_index] <= 1'b0;
      end
      if (walk_start) begin
        slot_busy[slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      segment_error <= walk_skip;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_context
    logic key_clk;
    logic hash_clk;
    logic key_load;
    logic hash_load;

    // a context load holds its iv in the first key context and round key 0
    // in the second, both free while the load runs
    assign key_load = (slot == 1'(i) && (state == TRACK_READ_B || state == TRACK_EXTEND)) ||
                      (state == TRACK_LOAD && head_valid && load_beat == 5'(i));
    assign hash_load = slot == 1'(i) && (state == TRACK_SETUP || walk_start || walk_ending);

    ktls_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_load),
      .test_enable (test_enable),
      .gated_clk   (key_clk)
    );

    ktls_clock_gate u_hash_gate (
      .clk         (clk),
      .enable      (hash_load),
      .test_enable (test_enable),
      .gated_clk   (hash_clk)
    );

    key_context_t  key_register;
    hash_context_t hash_register;

    always_ff @(posedge key_clk) begin
      if (state == TRACK_LOAD) begin
        key_register.counter_base <= head_data;
      end else if (state == TRACK_READ_B) begin
        key_register.counter_base <= conn_read_data[127:0];
        key_register.record_number <= conn_read_data[191:128];
        key_register.connection <= connection;
        key_register.aes256 <= aes256_bits[connection];
      end else begin
        key_register.counter_base <= base;
        key_register.record_number <= number;
      end
    end

    // the hash key is taken while word B is on the sram output
    always_ff @(posedge hash_clk) begin
      if (walk_ending) begin
        hash_register.save <= !retransmit && !walk_end_error && !segment_error;
        hash_register.save_tag <= end_in_tag;
        hash_register.save_address <= {connection, state_slot + 3'd1};
        hash_register.save_meta <= {walk_end_size, walk_end_offset, end_sequence};
      end else begin
        if (state == TRACK_SETUP) begin
          hash_register.hash_key <= conn_read_data[127:0];
        end
        if (walk_start) begin
          hash_register.descriptor <= descriptor;
          hash_register.stream <= retransmit;
          hash_register.start_error <= walk_skip;
          hash_register.reload <= walk_reload;
          hash_register.reload_address <= {connection, walk_reload_slot};
          hash_register.save <= 1'b0;
        end
      end
    end

    assign key_context[i] = key_register;
    assign hash_context[i] = hash_register;
  end

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= TRACK_IDLE;
      context_pending <= 1'b0;
      connection_valid <= '0;
      aes256_bits <= '0;
    end else begin
      case (state)
        TRACK_IDLE: begin
          if (head_valid && head_first) begin
            descriptor <= head_user;
            tag_limit <= {1'b0, head_user[21:7]} + 16'd16;
            orphan <= head_orphan;
            slot <= free_slot;
            if (head_orphan) begin
              context_pending <= 1'b0;
            end
            case (head_kind)
              KIND_RETRANSMIT_CONTEXT: begin
                if (!head_orphan && head_last && head_keep == 16'hFFFF) begin
                  context_pending <= 1'b1;
                  context_connection <= head_connection;
                  context_sequence <= head_sequence;
                  context_number <= head_data[63:0];
                  context_record_start <= head_data[95:64];
                  context_size <= head_data[110:96];
                  context_payload_end <= head_data[110:96] - 15'd16;
                  context_length <= head_data[127:112];
                end
                if (!head_last) begin
                  state <= TRACK_DISCARD;
                end
              end
              KIND_CONTEXT_LOAD: begin
                state <= TRACK_LOAD_WAIT;
              end
              default: begin
                state <= slot_free ? TRACK_READ_B : TRACK_SEGMENT_WAIT;
              end
            endcase
          end
        end
        TRACK_SEGMENT_WAIT: begin
          slot <= free_slot;
          if (slot_free) begin
            state <= TRACK_READ_B;
          end
        end
        TRACK_READ_B: begin
          state <= TRACK_SETUP;
        end
        TRACK_SETUP: begin
          state <= walk_start ? TRACK_WALK : TRACK_EXTEND;
        end
        TRACK_EXTEND: begin
          state <= TRACK_PREPARE;
        end
        TRACK_PREPARE: begin
          if (retransmit) begin
            context_pending <= 1'b0;
          end
          state <= walk_start ? TRACK_WALK : TRACK_SEARCH_WAIT;
        end
        TRACK_SEARCH_WAIT: begin
          search_step <= '0;
          found <= 1'b0;
          if (engine_idle) begin
            state <= TRACK_SEARCH;
          end
        end
        TRACK_SEARCH: begin
          search_step <= search_step + 4'd1;
          if (search_step >= 4'd2) begin
            if (!retransmit && fresh_hit && !found) begin
              found <= 1'b1;
              found_slot <= compare_slot;
              found_size <= match_size;
            end
            if (retransmit && retransmit_hit) begin
              found <= 1'b1;
              found_slot <= compare_slot;
              found_offset <= match_offset;
            end
          end
          if (search_step == 4'd9) begin
            state <= TRACK_GAP;
          end
        end
        TRACK_GAP: begin
          state <= TRACK_DECIDE;
        end
        TRACK_DECIDE: begin
          state <= TRACK_WALK;
        end
        TRACK_WALK: begin
          if (walk_ending) begin
            state <= !retransmit && !walk_end_error && !segment_error ? TRACK_WRITE_PREPARE : TRACK_IDLE;
          end
        end
        TRACK_WRITE_PREPARE: begin
          state <= TRACK_WRITE_NUMBER;
        end
        TRACK_WRITE_NUMBER: begin
          state <= TRACK_WRITE_A;
        end
        TRACK_WRITE_A: begin
          state <= TRACK_WRITE_B;
        end
        TRACK_WRITE_B: begin
          state <= TRACK_IDLE;
        end
        TRACK_DISCARD: begin
          if (head_valid && head_last) begin
            state <= TRACK_IDLE;
          end
        end
        TRACK_LOAD_WAIT: begin
          load_beat <= '0;
          load_malformed <= 1'b0;
          if (engine_idle && !walk_busy) begin
            connection_valid[connection] <= 1'b0;
            state <= TRACK_LOAD;
          end
        end
        TRACK_LOAD: begin
          if (head_valid) begin
            if (load_beat != 5'd31) begin
              load_beat <= load_beat + 5'd1;
            end
            if (load_beat == 5'd0) begin
              load_aes256 <= head_data[96];
            end
            if (head_keep != 16'hFFFF || load_beat > load_rounds + 5'd1) begin
              load_malformed <= 1'b1;
            end
            if (head_last) begin
              state <= error_found[ERROR_CONTEXT_MALFORMED] ? TRACK_IDLE : TRACK_HASH;
            end
          end
        end
        TRACK_HASH: begin
          if (hash_accept) begin
            state <= TRACK_HASH_WAIT;
          end
        end
        TRACK_HASH_WAIT: begin
          invalidate_step <= '0;
          if (ring_out_valid && ring_out_hash) begin
            state <= TRACK_LOAD_WRITE;
          end
        end
        TRACK_LOAD_WRITE: begin
          state <= TRACK_INVALIDATE;
        end
        TRACK_INVALIDATE: begin
          invalidate_step <= invalidate_step + 3'd1;
          if (invalidate_step == 3'd7) begin
            connection_valid[connection] <= 1'b1;
            aes256_bits[connection] <= load_aes256;
            state <= TRACK_IDLE;
          end
        end
        default: begin
          state <= TRACK_IDLE;
        end
      endcase
    end
  end

  // record number at the segment end, added in two steps
  // the carry out of the low 16 bits crosses the high bytes through flags
  // taken in the first step, so no 48-bit chain sits in one cycle
  logic [16:0] end_low;
  logic [5:0]  end_bytes_full;
  logic [47:0] end_high;

  always_ff @(posedge clk) begin
    if (state == TRACK_WRITE_PREPARE) begin
      end_low <= {1'b0, state_number[15:0]} + {1'b0, walk_end_records};
      for (int i = 0; i < 6; i++) begin
        end_bytes_full[i] <= &state_number[16+8*i +: 8];
      end
    end
    if (state == TRACK_WRITE_NUMBER) begin
      end_number <= {end_high, end_low[15:0]};
    end
    // free while a load runs, so it holds the load's last beat
    if (state == TRACK_LOAD) begin
      end_number <= head_data[63:0];
    end
  end

  always_comb begin
    logic carry;
    carry = end_low[16];
    for (int i = 0; i < 6; i++) begin
      end_high[8*i +: 8] = state_number[16+8*i +: 8] + {7'b0, carry};
      carry = carry && end_bytes_full[i];
    end
  end

endmodule
