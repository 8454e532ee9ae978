package ktls_tb_model;

  typedef logic [127:0] block_t;
  typedef byte unsigned byte_queue_t[$];

  // descriptor kinds
  localparam logic [1:0] KIND_FRESH = 2'd0;
  localparam logic [1:0] KIND_RETRANSMIT = 2'd1;
  localparam logic [1:0] KIND_LOAD = 2'd2;
  localparam logic [1:0] KIND_CONTEXT = 2'd3;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // ERROR_STATUS bits
  localparam int ERROR_UNLOADED = 0;
  localparam int ERROR_RETRANSMIT_REFUSED = 1;
  localparam int ERROR_LENGTH_MISMATCH = 2;
  localparam int ERROR_GAP_SHORT = 3;
  localparam int ERROR_GAP_TIMEOUT = 4;
  localparam int ERROR_CONTEXT_MALFORMED = 5;
  localparam int ERROR_CHECKPOINT_MISSING = 6;
  localparam int ERROR_HEADER_BAD = 7;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_FETCH_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_ERROR_STATUS = 12'h00C;
  localparam logic [11:0] REG_SEGMENTS_IN = 12'h010;
  localparam logic [11:0] REG_SEGMENTS_OUT = 12'h014;
  localparam logic [11:0] REG_RETRANSMITS = 12'h018;
  localparam logic [11:0] REG_SEGMENT_ERRORS = 12'h01C;
  localparam logic [11:0] REG_CONTEXT_LOADS = 12'h020;
  localparam logic [11:0] REG_FETCH_REQUESTS = 12'h024;
  localparam logic [11:0] REG_STALE_FETCH = 12'h028;
  localparam logic [11:0] REG_CONNECTIONS = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h6B74_6C73;

  localparam int HEADER_BYTES = 5;
  localparam int TAG_BYTES = 16;
  localparam int CHECKPOINT_SLOTS = 8;
  localparam int MIN_RECORD_LENGTH = 17;
  localparam int MAX_RECORD_LENGTH = 16640;

  function automatic logic [63:0] descriptor(logic [1:0] kind, int connection, int offset,
                                             logic [63:0] record_number, logic [31:0] seq);
    return {seq, record_number[9:0], offset[14:0], connection[4:0], kind};
  endfunction

  // AES (FIPS 197)

  byte unsigned sbox_table[256];
  bit sbox_built = 0;

  function automatic byte unsigned gf8_multiply(byte unsigned a, byte unsigned b);
    byte unsigned product = 0;
    for (int i = 0; i < 8; i++) begin
      if (b[0]) product ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
      b = b >> 1;
    end
    return product;
  endfunction

  function automatic void build_sbox();
    for (int x = 0; x < 256; x++) begin
      byte unsigned inverse = 0;
      byte unsigned value;
      if (x != 0) begin
        for (int y = 1; y < 256; y++) begin
          if (gf8_multiply(byte'(x), byte'(y)) == 8'h01) inverse = byte'(y);
        end
      end
      value = inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
              ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
      sbox_table[x] = value;
    end
    sbox_built = 1;
  endfunction

  function automatic byte unsigned sub_byte(byte unsigned x);
    if (!sbox_built) build_sbox();
    return sbox_table[x];
  endfunction

  function automatic byte unsigned times2(byte unsigned a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic block_t aes_round(block_t state, block_t round_key, bit final_round);
    block_t shifted;
    block_t mixed;
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        shifted[8 * (r + 4 * c) +: 8] = sub_byte(state[8 * (r + 4 * ((c + r) % 4)) +: 8]);
      end
    end
    if (final_round) begin
      mixed = shifted;
    end else begin
      for (int c = 0; c < 4; c++) begin
        byte unsigned a0 = shifted[32 * c +: 8];
        byte unsigned a1 = shifted[32 * c + 8 +: 8];
        byte unsigned a2 = shifted[32 * c + 16 +: 8];
        byte unsigned a3 = shifted[32 * c + 24 +: 8];
        mixed[32 * c +: 8] = times2(a0) ^ times2(a1) ^ a1 ^ a2 ^ a3;
        mixed[32 * c + 8 +: 8] = a0 ^ times2(a1) ^ times2(a2) ^ a2 ^ a3;
        mixed[32 * c + 16 +: 8] = a0 ^ a1 ^ times2(a2) ^ times2(a3) ^ a3;
        mixed[32 * c + 24 +: 8] = times2(a0) ^ a0 ^ a1 ^ a2 ^ times2(a3);
      end
    end
    return mixed ^ round_key;
  endfunction

  class aes_cipher;
    logic [255:0] key = '0;
    bit aes256 = 0;
    int rounds = 0;
    block_t round_key[15] = '{default: 0};

    // key bytes in wire order, byte i at [8i+7:8i]; AES-128 uses bytes 0 to 15
    function new(logic [255:0] cipher_key, bit long_key);
      logic [31:0] word[60];
      int key_words = long_key ? 8 : 4;
      byte unsigned rcon = 8'h01;
      key = cipher_key;
      aes256 = long_key;
      rounds = long_key ? 14 : 10;
      for (int i = 0; i < key_words; i++) word[i] = cipher_key[32 * i +: 32];
      for (int i = key_words; i < 4 * (rounds + 1); i++) begin
        logic [31:0] temp = word[i - 1];
        if (i % key_words == 0) begin
          temp = {temp[7:0], temp[31:8]};
          temp = {sub_byte(temp[31:24]), sub_byte(temp[23:16]), sub_byte(temp[15:8]), sub_byte(temp[7:0])};
          temp[7:0] = temp[7:0] ^ rcon;
          rcon = times2(rcon);
        end else if (key_words > 6 && i % key_words == 4) begin
          temp = {sub_byte(temp[31:24]), sub_byte(temp[23:16]), sub_byte(temp[15:8]), sub_byte(temp[7:0])};
        end
        word[i] = word[i - key_words] ^ temp;
      end
      for (int r = 0; r < 15; r++) begin
        round_key[r] = '0;
        if (r <= rounds) round_key[r] = {word[4 * r + 3], word[4 * r + 2], word[4 * r + 1], word[4 * r]};
      end
    endfunction

    // the load carries expanded keys only, so a decoded load builds its cipher this way
    function void use_round_keys(const ref block_t keys[15], input bit aes256);
      this.aes256 = aes256;
      rounds = aes256 ? 14 : 10;
      key = '0;
      round_key = keys;
    endfunction

    function block_t encrypt(block_t plain);
      block_t state = plain ^ round_key[0];
      for (int r = 1; r <= rounds; r++) state = aes_round(state, round_key[r], r == rounds);
      return state;
    endfunction
  endclass

  // GCM (SP 800-38D)

  function automatic block_t byte_reverse(block_t value);
    block_t result;
    for (int i = 0; i < 16; i++) result[8 * i +: 8] = value[8 * (15 - i) +: 8];
    return result;
  endfunction

  // GCM numbers bit 0 as the leftmost bit, which is bit 7 of byte 0; after the byte
  // reversal it is bit 127, and the right shift of the specification is >> 1
  function automatic block_t ghash_multiply(block_t x, block_t y);
    logic [127:0] a = byte_reverse(x);
    logic [127:0] v = byte_reverse(y);
    logic [127:0] z = '0;
    for (int i = 127; i >= 0; i--) begin
      if (a[i]) z ^= v;
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'b0}) : (v >> 1);
    end
    return byte_reverse(z);
  endfunction

  function automatic block_t bytes_to_block(const ref byte unsigned bytes[$], input int first, input int count);
    block_t block = '0;
    for (int i = 0; i < count && i < 16; i++) block[8 * i +: 8] = bytes[first + i];
    return block;
  endfunction

  function automatic block_t counter_block(logic [95:0] nonce, logic [31:0] counter);
    return {counter[7:0], counter[15:8], counter[23:16], counter[31:24], nonce};
  endfunction

  function automatic block_t length_block(longint unsigned aad_bytes, longint unsigned text_bytes);
    logic [63:0] aad_bits = aad_bytes * 8;
    logic [63:0] text_bits = text_bytes * 8;
    return byte_reverse({aad_bits, text_bits});
  endfunction

  function automatic void gcm_encrypt(aes_cipher cipher, logic [95:0] nonce,
                                      const ref byte unsigned aad[$], const ref byte unsigned text[$],
                                      ref byte unsigned result[$], output block_t tag);
    block_t hash_key = cipher.encrypt('0);
    block_t accumulator = '0;
    block_t keystream;
    byte unsigned ciphertext[$];
    for (int i = 0; i < aad.size(); i += 16) begin
      accumulator = ghash_multiply(accumulator ^ bytes_to_block(aad, i, aad.size() - i), hash_key);
    end
    for (int i = 0; i < text.size(); i++) begin
      if (i % 16 == 0) keystream = cipher.encrypt(counter_block(nonce, i / 16 + 2));
      ciphertext.push_back(text[i] ^ keystream[8 * (i % 16) +: 8]);
    end
    for (int i = 0; i < ciphertext.size(); i += 16) begin
      accumulator = ghash_multiply(accumulator ^ bytes_to_block(ciphertext, i, ciphertext.size() - i), hash_key);
    end
    accumulator = ghash_multiply(accumulator ^ length_block(aad.size(), text.size()), hash_key);
    tag = accumulator ^ cipher.encrypt(counter_block(nonce, 1));
    result = ciphertext;
  endfunction

  // TLS 1.3 record protection (RFC 8446, sections 5.2 and 5.3)

  function automatic logic [95:0] record_nonce(logic [95:0] iv, logic [63:0] record_number);
    logic [95:0] nonce = iv;
    for (int j = 0; j < 8; j++) nonce[8 * (11 - j) +: 8] ^= record_number[8 * j +: 8];
    return nonce;
  endfunction

  function automatic logic [255:0] random_bits256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32 * i +: 32] = $urandom();
    return value;
  endfunction

  // one packet on the intake or the output
  class ktls_packet;
    string name = "";
    logic [63:0] user = '0;
    logic [127:0] data[$];
    logic [15:0] keep[$];
    int bytes = 0;
    int phase = -1;
    longint unsigned accept_cycle = 0;
    realtime accept_time;
    bit accepted = 0;
    ktls_packet source;
    bit error = 0;
    int error_bit = -1;
    int error_by_beat = 0;
    longint unsigned error_after_cycle = 0;
    bit mismatched = 0;
    logic [63:0] beat_user[$];

    function new(string name, logic [63:0] user);
      this.name = name;
      this.user = user;
    endfunction

    function void add_bytes(const ref byte unsigned stream[$], input int first, input int count);
      for (int i = 0; i < count; i++) begin
        int lane = bytes % 16;
        if (lane == 0) begin
          data.push_back('0);
          keep.push_back('0);
        end
        data[data.size() - 1][8 * lane +: 8] = stream[first + i];
        keep[keep.size() - 1][lane] = 1'b1;
        bytes++;
      end
    endfunction

    function void add_beat(logic [127:0] value, logic [15:0] strobe = 16'hffff);
      data.push_back(value);
      keep.push_back(strobe);
      bytes += $countones(strobe);
    endfunction

    function int beats();
      return data.size();
    endfunction

    function logic [1:0] kind();
      return user[1:0];
    endfunction

    function void expect_error(int error_bit, int by_beat);
      error = 1;
      this.error_bit = error_bit;
      error_by_beat = by_beat < data.size() ? by_beat : data.size() - 1;
    endfunction

    function logic [63:0] user_at(int beat);
      return beat < beat_user.size() ? beat_user[beat] : user;
    endfunction

    function string difference(ktls_packet other);
      if (beats() != other.beats()) return $sformatf("%0d beats against %0d", beats(), other.beats());
      foreach (data[i]) begin
        logic [127:0] mask = keep_mask(keep[i]);
        if (keep[i] != other.keep[i]) return $sformatf("beat %0d keep %04h against %04h", i, keep[i], other.keep[i]);
        if (user_at(i) != other.user_at(i)) begin
          return $sformatf("beat %0d tuser %016h against %016h", i, user_at(i), other.user_at(i));
        end
        if ((data[i] & mask) != (other.data[i] & mask)) begin
          return $sformatf("beat %0d data %032h against %032h", i, data[i] & mask, other.data[i] & mask);
        end
      end
      return "";
    endfunction
  endclass

  // one connection's byte stream as the host sends it and as it must leave
  class connection_model;
    int number = 0;
    bit aes256 = 0;
    aes_cipher cipher;
    logic [95:0] iv = '0;
    logic [31:0] key_start = '0;
    logic [31:0] base = '0;
    byte unsigned plain[$];
    byte unsigned expected[$];
    int record_first[$];
    int record_size[$];
    logic [63:0] record_number[$];
    bit record_bad[$];
    logic [63:0] next_number = '0;
    int sent = 0;
    int boundary[$];

    function new(int number, bit aes256);
      this.number = number;
      new_key(aes256);
      start($urandom());
    endfunction

    function void new_key(bit aes256);
      logic [255:0] key = random_bits256();
      logic [255:0] iv_bits = random_bits256();
      this.aes256 = aes256;
      cipher = new(key, aes256);
      iv = iv_bits[95:0];
    endfunction

    function void start(logic [31:0] key_start);
      this.key_start = key_start;
      base = key_start;
      plain.delete();
      expected.delete();
      record_first.delete();
      record_size.delete();
      record_number.delete();
      record_bad.delete();
      boundary.delete();
      next_number = 0;
      sent = 0;
    endfunction

    // continue the stream at another sequence with the next record number, to reach
    // large distances from the key start without sending the bytes between
    function void jump(logic [31:0] new_base);
      base = new_base;
      plain.delete();
      expected.delete();
      record_first.delete();
      record_size.delete();
      record_number.delete();
      record_bad.delete();
      boundary.delete();
      sent = 0;
    endfunction

    function int stream_end();
      return plain.size();
    endfunction

    function void add_record(int text_length, byte unsigned content_type = 8'h17,
                             logic [15:0] version = 16'h0303, int stated_length = -1);
      byte unsigned header[$];
      byte unsigned text[$];
      byte unsigned ciphertext[$];
      block_t tag;
      int length = text_length + TAG_BYTES;
      int header_length = stated_length >= 0 ? stated_length : length;
      bit bad = content_type != 8'h17 || version != 16'h0303
                || header_length < MIN_RECORD_LENGTH || header_length > MAX_RECORD_LENGTH
                || header_length != length;
      header = '{content_type, version[15:8], version[7:0], header_length[15:8], header_length[7:0]};
      for (int i = 0; i < text_length; i++) text.push_back(byte'($urandom()));
      gcm_encrypt(cipher, record_nonce(iv, next_number), header, text, ciphertext, tag);
      record_first.push_back(plain.size());
      record_size.push_back(HEADER_BYTES + length);
      record_number.push_back(next_number);
      record_bad.push_back(bad);
      foreach (header[i]) begin
        plain.push_back(header[i]);
        expected.push_back(header[i]);
      end
      foreach (text[i]) begin
        plain.push_back(text[i]);
        expected.push_back(ciphertext[i]);
      end
      for (int i = 0; i < TAG_BYTES; i++) begin
        plain.push_back(byte'($urandom()));
        expected.push_back(tag[8 * i +: 8]);
      end
      next_number++;
    endfunction

    function void add_full_records(int count);
      for (int i = 0; i < count; i++) add_record(16384);
    endfunction

    function int record_at(int position);
      int low = 0;
      int high = record_first.size() - 1;
      while (low < high) begin
        int middle = (low + high + 1) / 2;
        if (record_first[middle] <= position) low = middle;
        else high = middle - 1;
      end
      return low;
    endfunction

    function int record_end(int index);
      return record_first[index] + record_size[index];
    endfunction

    function int tag_first(int index);
      return record_end(index) - TAG_BYTES;
    endfunction

    function logic [31:0] seq_at(int position);
      return base + position;
    endfunction

    // the context load of this key at the key start. The beat after round key NR gives the next
    // record number. A load of NR + 2 beats leaves it out, and another length or a partial beat
    // makes the load malformed
    function ktls_packet load_packet(int beats = -1, bit partial_keep = 0);
      logic [63:0] user = descriptor(KIND_LOAD, number, 0, 0, key_start);
      ktls_packet packet = new($sformatf("load c%0d", number), user);
      int total = beats >= 0 ? beats : cipher.rounds + 2;
      packet.add_beat({31'b0, aes256, iv});
      for (int r = 0; r + 1 < total; r++) begin
        logic [255:0] filler = random_bits256();
        if (r <= cipher.rounds) packet.add_beat(cipher.round_key[r]);
        else if (r == cipher.rounds + 1) packet.add_beat({64'b0, next_number});
        else packet.add_beat(filler[127:0]);
      end
      if (partial_keep) packet.keep[packet.keep.size() - 1] = 16'h7fff;
      return packet;
    endfunction

    // the same key loaded again where the stream ends, at the next record
    function ktls_packet reload_packet();
      jump(seq_at(stream_end()));
      key_start = base;
      return load_packet(cipher.rounds + 3);
    endfunction
  endclass

  function automatic logic [127:0] keep_mask(logic [15:0] keep);
    logic [127:0] mask;
    for (int i = 0; i < 16; i++) mask[8 * i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  function automatic logic [63:0] extend_record_number(logic [9:0] low, logic [63:0] reference);
    logic [63:0] candidate = {reference[63:10], low};
    if (candidate < reference) candidate += 64'd1024;
    return candidate;
  endfunction

  // record state for a stream of bytes, used where the bench decodes the records
  // from the payload itself instead of building them
  class record_state;
    int offset = 0;
    byte unsigned header[5] = '{default: 0};
    int length = 0;
    logic [63:0] number = '0;
    logic [95:0] nonce = '0;
    block_t accumulator = '0;
    block_t partial = '0;
    int partial_count = 0;
    block_t keystream = '0;
    block_t tag = '0;
    bit header_bad = 0;
    bit header_known = 0;

    function record_state copy();
      record_state other = new();
      other.offset = offset;
      other.header = header;
      other.length = length;
      other.number = number;
      other.nonce = nonce;
      other.accumulator = accumulator;
      other.partial = partial;
      other.partial_count = partial_count;
      other.keystream = keystream;
      other.tag = tag;
      other.header_bad = header_bad;
      other.header_known = header_known;
      return other;
    endfunction
  endclass

  class record_encryptor;
    aes_cipher cipher;
    logic [95:0] iv = '0;
    block_t hash_key = '0;

    function new(aes_cipher cipher, logic [95:0] iv);
      this.cipher = cipher;
      this.iv = iv;
      hash_key = cipher.encrypt('0);
    endfunction

    function record_state begin_record(logic [63:0] number);
      record_state state = new();
      state.number = number;
      state.nonce = record_nonce(iv, number);
      return state;
    endfunction

    // a retransmission that does not reach its tag needs only the counter, so the
    // state starts inside the record with the length taken from its context
    function record_state enter_record(logic [63:0] number, int offset, int size);
      record_state state = begin_record(number);
      state.offset = offset;
      state.length = size - HEADER_BYTES;
      state.header_known = 1;
      if (offset > HEADER_BYTES) begin
        int index = offset - HEADER_BYTES;
        state.keystream = cipher.encrypt(counter_block(state.nonce, index / 16 + 2));
      end
      return state;
    endfunction

    function byte unsigned step(record_state state, byte unsigned value);
      byte unsigned result = value;
      if (state.offset < HEADER_BYTES) begin
        state.header[state.offset] = value;
        if (state.offset == HEADER_BYTES - 1) begin
          block_t aad = '0;
          state.length = {state.header[3], state.header[4]};
          state.header_bad = state.header[0] != 8'h17 || state.header[1] != 8'h03 || state.header[2] != 8'h03
                             || state.length < MIN_RECORD_LENGTH || state.length > MAX_RECORD_LENGTH;
          state.header_known = 1;
          for (int i = 0; i < HEADER_BYTES; i++) aad[8 * i +: 8] = state.header[i];
          state.accumulator = ghash_multiply(aad, hash_key);
        end
      end else if (state.offset < HEADER_BYTES + state.length - TAG_BYTES) begin
        int index = state.offset - HEADER_BYTES;
        if (index % 16 == 0) state.keystream = cipher.encrypt(counter_block(state.nonce, index / 16 + 2));
        result = value ^ state.keystream[8 * (index % 16) +: 8];
        state.partial[8 * (index % 16) +: 8] = result;
        state.partial_count++;
        if (state.partial_count == 16 || index == state.length - TAG_BYTES - 1) begin
          state.accumulator = ghash_multiply(state.accumulator ^ state.partial, hash_key);
          state.partial = '0;
          state.partial_count = 0;
        end
      end else begin
        int index = state.offset - HEADER_BYTES - (state.length - TAG_BYTES);
        if (index == 0) begin
          block_t lengths = length_block(HEADER_BYTES, state.length - TAG_BYTES);
          state.tag = ghash_multiply(state.accumulator ^ lengths, hash_key)
                      ^ cipher.encrypt(counter_block(state.nonce, 1));
        end
        result = state.tag[8 * index +: 8];
      end
      state.offset++;
      if (state.header_known && state.offset == HEADER_BYTES + state.length) begin
        logic [63:0] next = state.number + 1;
        state.offset = 0;
        state.number = next;
        state.nonce = record_nonce(iv, next);
        state.accumulator = '0;
        state.partial = '0;
        state.partial_count = 0;
        state.header_known = 0;
        state.header_bad = 0;
      end
      return result;
    endfunction
  endclass

  // fresh segments and context loads decoded from the intake beats alone
  class stream_decoder;
    record_encryptor encryptor[32];
    record_state state[32];
    logic [31:0] next_seq[32] = '{default: 0};

    function ktls_packet process(ktls_packet packet);
      int number = packet.user[6:2];
      int offset = packet.user[21:7];
      logic [31:0] seq = packet.user[63:32];
      logic [63:0] error_user = {packet.user[63:2], KIND_ERROR};
      ktls_packet result;
      bit failed = 0;
      int position = 0;
      if (packet.kind() == KIND_LOAD) begin
        bit aes256 = packet.data[0][96];
        int rounds = aes256 ? 14 : 10;
        bit good = packet.beats() == rounds + 2 || packet.beats() == rounds + 3;
        foreach (packet.keep[i]) if (packet.keep[i] != 16'hffff) good = 0;
        encryptor[number] = null;
        state[number] = null;
        if (good) begin
          block_t keys[15];
          aes_cipher cipher = new('0, aes256);
          for (int r = 0; r < 15; r++) keys[r] = r <= rounds ? packet.data[r + 1] : '0;
          cipher.use_round_keys(keys, aes256);
          encryptor[number] = new(cipher, packet.data[0][95:0]);
          state[number] = encryptor[number].begin_record(packet.beats() == rounds + 3 ?
                                                         packet.data[rounds + 2][63:0] : 64'b0);
          next_seq[number] = seq;
        end
        return null;
      end
      if (packet.kind() != KIND_FRESH) return null;

      result = new(packet.name, packet.user);
      if (encryptor[number] == null) begin
        failed = 1;
      end else if (offset == 0) begin
        record_state current = state[number];
        logic [63:0] reference = current.offset == 0 ? current.number : current.number + 1;
        state[number] = encryptor[number].begin_record(extend_record_number(packet.user[31:22], reference));
      end else if (seq != next_seq[number] || state[number].offset != offset) begin
        failed = 1;
      end
      foreach (packet.data[i]) begin
        logic [127:0] value = '0;
        for (int lane = 0; lane < 16; lane++) begin
          if (packet.keep[i][lane] && !failed) begin
            value[8 * lane +: 8] = encryptor[number].step(state[number], packet.data[i][8 * lane +: 8]);
            if (state[number].header_bad) failed = 1;
          end
        end
        if (failed) value = '0;
        result.add_beat(value, packet.keep[i]);
        result.beat_user.push_back(failed ? error_user : packet.user);
        position += $countones(packet.keep[i]);
      end
      if (failed) begin
        state[number] = null;
        if (encryptor[number] != null) state[number] = encryptor[number].begin_record(0);
      end
      next_seq[number] = seq + position;
      return result;
    endfunction
  endclass

  // known answers: FIPS 197 Appendix C, and test cases 2, 3, 4, 14, 15 and 16 of
  // "The Galois/Counter Mode of Operation (GCM)", McGrew and Viega, Appendix B
  function automatic byte_queue_t hex_bytes(string text);
    byte_queue_t result;
    for (int i = 0; i + 1 < text.len(); i += 2) begin
      string pair = text.substr(i, i + 1);
      result.push_back(byte'(pair.atohex()));
    end
    return result;
  endfunction

  function automatic logic [255:0] hex_key(string text);
    byte_queue_t bytes = hex_bytes(text);
    logic [255:0] key = '0;
    foreach (bytes[i]) key[8 * i +: 8] = bytes[i];
    return key;
  endfunction

  function automatic bit gcm_case(string key, string iv, string plain, string aad, string cipher_text,
                                  string tag_text, output string message);
    byte_queue_t key_bytes = hex_bytes(key);
    logic [255:0] key_value = hex_key(key);
    aes_cipher cipher;
    byte_queue_t text = hex_bytes(plain);
    byte_queue_t associated = hex_bytes(aad);
    byte_queue_t want = hex_bytes(cipher_text);
    byte_queue_t want_tag = hex_bytes(tag_text);
    byte_queue_t iv_bytes = hex_bytes(iv);
    byte_queue_t result;
    logic [95:0] nonce = '0;
    block_t tag;
    bit good = 1;
    foreach (iv_bytes[i]) nonce[8 * i +: 8] = iv_bytes[i];
    cipher = new(key_value, key_bytes.size() == 32);
    gcm_encrypt(cipher, nonce, associated, text, result, tag);
    if (result.size() != want.size()) good = 0;
    foreach (want[i]) if (i < result.size() && result[i] != want[i]) good = 0;
    foreach (want_tag[i]) if (tag[8 * i +: 8] != want_tag[i]) good = 0;
    message = $sformatf("tag %032h", byte_reverse(tag));
    return good;
  endfunction

  function automatic int model_self_test(ref string failures[$]);
    string message;
    int cases = 0;
    aes_cipher cipher;
    logic [255:0] key;
    block_t result;
    byte_queue_t plain_bytes = hex_bytes("00112233445566778899aabbccddeeff");
    block_t plain = '0;
    foreach (plain_bytes[i]) plain[8 * i +: 8] = plain_bytes[i];

    // constructor arguments are always plain variables here, because a function
    // call written as a constructor argument arrived in the constructor as zero
    key = hex_key("000102030405060708090a0b0c0d0e0f");
    cipher = new(key, 0);
    result = cipher.encrypt(plain);
    cases++;
    if (byte_reverse(result) != 128'h69c4e0d86a7b0430d8cdb78070b4c55a)
      failures.push_back($sformatf("FIPS 197 C.1 gives %032h", byte_reverse(result)));

    key = hex_key("000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f");
    cipher = new(key, 1);
    result = cipher.encrypt(plain);
    cases++;
    if (byte_reverse(result) != 128'h8ea2b7ca516745bfeafc49904b496089)
      failures.push_back($sformatf("FIPS 197 C.3 gives %032h", byte_reverse(result)));

    cases++;
    if (!gcm_case("00000000000000000000000000000000", "000000000000000000000000",
                  "00000000000000000000000000000000", "",
                  "0388dace60b6a392f328c2b971b2fe78", "ab6e47d42cec13bdf53a67b21257bddf", message))
      failures.push_back({"GCM test case 2: ", message});
    cases++;
    if (!gcm_case("feffe9928665731c6d6a8f9467308308", "cafebabefacedbaddecaf888",
                  {"d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72",
                   "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255"}, "",
                  {"42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e",
                   "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091473f5985"},
                  "4d5c2af327cd64a62cf35abd2ba6fab4", message))
      failures.push_back({"GCM test case 3: ", message});
    cases++;
    if (!gcm_case("feffe9928665731c6d6a8f9467308308", "cafebabefacedbaddecaf888",
                  {"d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72",
                   "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b39"},
                  "feedfacedeadbeeffeedfacedeadbeefabaddad2",
                  {"42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e",
                   "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091"},
                  "5bc94fbc3221a5db94fae95ae7121a47", message))
      failures.push_back({"GCM test case 4: ", message});
    cases++;
    if (!gcm_case("0000000000000000000000000000000000000000000000000000000000000000",
                  "000000000000000000000000", "00000000000000000000000000000000", "",
                  "cea7403d4d606b6e074ec5d3baf39d18", "d0d1c8a799996bf0265b98b5d48ab919", message))
      failures.push_back({"GCM test case 14: ", message});
    cases++;
    if (!gcm_case("feffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308",
                  "cafebabefacedbaddecaf888",
                  {"d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72",
                   "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255"}, "",
                  {"522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa",
                   "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad"},
                  "b094dac5d93471bdec1a502270e3cc6c", message))
      failures.push_back({"GCM test case 15: ", message});
    cases++;
    if (!gcm_case("feffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308",
                  "cafebabefacedbaddecaf888",
                  {"d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72",
                   "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b39"},
                  "feedfacedeadbeeffeedfacedeadbeefabaddad2",
                  {"522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa",
                   "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662"},
                  "76fc6ece0f4e1768cddf8853bb2d551b", message))
      failures.push_back({"GCM test case 16: ", message});
    return cases;
  endfunction

endpackage
