package ktls_pkg;

  parameter int ROUND_STAGES = 2;

  // error bits, as in ERROR_STATUS
  localparam int ERROR_UNLOADED = 0;
  localparam int ERROR_RETRANSMIT_REFUSED = 1;
  localparam int ERROR_LENGTH_MISMATCH = 2;
  localparam int ERROR_GAP_SHORT = 3;
  localparam int ERROR_GAP_TIMEOUT = 4;
  localparam int ERROR_CONTEXT_MALFORMED = 5;
  localparam int ERROR_CHECKPOINT_MISSING = 6;
  localparam int ERROR_HEADER_BAD = 7;

  // descriptor kinds
  localparam logic [1:0] KIND_FRESH = 2'd0;
  localparam logic [1:0] KIND_RETRANSMIT = 2'd1;
  localparam logic [1:0] KIND_CONTEXT_LOAD = 2'd2;
  localparam logic [1:0] KIND_RETRANSMIT_CONTEXT = 2'd3;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // keystream buffer: a block for each ring slot and two finished ones,
  // rounded up to a power of two; the ring tag carries the entry and, on top,
  // a flag for the hash key block
  localparam int KEYSTREAM_DEPTH = 1 << $clog2(ROUND_STAGES + 2);
  localparam int KEYSTREAM_INDEX_BITS = $clog2(KEYSTREAM_DEPTH);
  localparam int RING_TAG_WIDTH = KEYSTREAM_INDEX_BITS + 1;

  // work units, in the order the tracker walks a segment
  localparam logic [2:0] UNIT_HEADER = 3'd0;
  localparam logic [2:0] UNIT_CIPHER = 3'd1;
  localparam logic [2:0] UNIT_LENGTH = 3'd2;
  localparam logic [2:0] UNIT_TAG = 3'd3;
  localparam logic [2:0] UNIT_ZERO = 3'd4;
  localparam logic [2:0] UNIT_END = 3'd5;

  localparam int UNIT_QUEUE_DEPTH = 8;

  typedef struct packed {
    logic [2:0]  kind;
    logic [4:0]  count;
    logic [3:0]  lane;
    logic [3:0]  position;
    logic [14:0] value;
    logic        segment_first;
    logic        record_first;
    logic        issue;
    logic        block_end;
    logic        j0;
    logic        hash;
    logic        gap;
    logic        beat_last;
    logic        segment_last;
    logic        error;
    logic        header_error;
    logic        context_index;
  } unit_t;

  // segment context seen by the counter generator
  typedef struct packed {
    logic [127:0] counter_base;
    logic [63:0]  record_number;
    logic [4:0]   connection;
    logic         aes256;
  } key_context_t;

  // reload of the accumulator at the start of a segment
  localparam logic [1:0] RELOAD_NONE = 2'd0;
  localparam logic [1:0] RELOAD_ACCUMULATOR = 2'd1;
  localparam logic [1:0] RELOAD_TAG = 2'd2;

  // segment context seen by the alignment unit
  typedef struct packed {
    logic [127:0] hash_key;
    logic [63:0]  descriptor;
    logic         stream;
    logic         start_error;
    logic [1:0]   reload;
    logic [7:0]   reload_address;
    logic         save;
    logic         save_tag;
    logic [7:0]   save_address;
    logic [62:0]  save_meta;
  } hash_context_t;

  // record size state: known size (L + 5), or the high length byte of a split header
  function automatic logic [15:0] size_state(logic known, logic [14:0] size, logic [7:0] high);
    return known ? {1'b1, size} : {8'b0, high};
  endfunction

  // record number into the nonce bytes 4 to 11, big-endian
  function automatic logic [127:0] nonce_position(logic [63:0] number);
    logic [127:0] placed;
    placed = '0;
    for (int i = 0; i < 8; i++) begin
      placed[8*(4+i) +: 8] = number[8*(7-i) +: 8];
    end
    return placed;
  endfunction

  // a + b == sum, modulo 2^32, without a carry chain: the carry into each bit
  // is fixed by the three operands and is checked against the carry out of
  // the bit below
  function automatic logic sum_equals(logic [31:0] a, logic [31:0] b, logic [31:0] sum);
    logic [31:0] carry;
    logic [31:0] generated;
    carry = a ^ b ^ sum;
    generated = (a & b) | (a & carry) | (b & carry);
    return carry == {generated[30:0], 1'b0};
  endfunction

  // 32-bit big-endian counter into bytes 12 to 15
  function automatic logic [127:0] counter_position(logic [15:0] counter);
    logic [127:0] placed;
    placed = '0;
    placed[127:120] = counter[7:0];
    placed[119:112] = counter[15:8];
    return placed;
  endfunction

endpackage
