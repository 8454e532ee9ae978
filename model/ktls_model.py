from collections import namedtuple
from dataclasses import dataclass, field


# aes tables

def _multiply_byte(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = ((a << 1) ^ 0x1B) & 0xFF if a & 0x80 else a << 1
        b >>= 1
    return product


def _build_sbox():
    exponent = [0] * 256
    logarithm = [0] * 256
    value = 1
    for power in range(255):
        exponent[power] = value
        logarithm[value] = power
        value = _multiply_byte(value, 3)

    sbox = [0] * 256
    for a in range(256):
        inverse = exponent[(255 - logarithm[a]) % 255] if a else 0
        rotated = inverse
        result = inverse
        for _ in range(4):
            rotated = ((rotated << 1) | (rotated >> 7)) & 0xFF
            result ^= rotated
        sbox[a] = result ^ 0x63
    return sbox


SBOX = _build_sbox()
_TIMES2 = [_multiply_byte(a, 2) for a in range(256)]
_TIMES3 = [_multiply_byte(a, 3) for a in range(256)]


# aes

def expand_key(key):
    if len(key) not in (16, 24, 32):
        raise ValueError("AES key must be 16, 24 or 32 bytes")
    key_words = len(key) // 4
    rounds = key_words + 6
    words = [list(key[4 * i:4 * i + 4]) for i in range(key_words)]
    round_constant = 1
    for i in range(key_words, 4 * (rounds + 1)):
        temp = list(words[i - 1])
        if i % key_words == 0:
            temp = [SBOX[b] for b in temp[1:] + temp[:1]]
            temp[0] ^= round_constant
            round_constant = _multiply_byte(round_constant, 2)
        elif key_words > 6 and i % key_words == 4:
            temp = [SBOX[b] for b in temp]
        words.append([a ^ b for a, b in zip(words[i - key_words], temp)])
    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(rounds + 1)]


def encrypt_block(round_keys, block):
    state = [a ^ b for a, b in zip(block, round_keys[0])]
    last = len(round_keys) - 1
    for round_index in range(1, last + 1):
        state = [SBOX[b] for b in state]
        state = [state[(r + 4 * (column + r)) % 16] for column in range(4) for r in range(4)]
        if round_index != last:
            mixed = []
            for column in range(4):
                a0, a1, a2, a3 = state[4 * column:4 * column + 4]
                mixed += [
                    _TIMES2[a0] ^ _TIMES3[a1] ^ a2 ^ a3,
                    a0 ^ _TIMES2[a1] ^ _TIMES3[a2] ^ a3,
                    a0 ^ a1 ^ _TIMES2[a2] ^ _TIMES3[a3],
                    _TIMES3[a0] ^ a1 ^ a2 ^ _TIMES2[a3],
                ]
            state = mixed
        state = [a ^ b for a, b in zip(state, round_keys[round_index])]
    return bytes(state)


# ghash and gcm

_REDUCTION = 0xE1 << 120


def gf_multiply(x, y):
    product = 0
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            product ^= y
        y = (y >> 1) ^ _REDUCTION if y & 1 else y >> 1
    return product


def _block_value(data):
    return int.from_bytes(data.ljust(16, b"\0"), "big")


def ghash(hash_key, aad, ciphertext):
    accumulator = 0
    for data in (aad, ciphertext):
        for start in range(0, len(data), 16):
            accumulator = gf_multiply(accumulator ^ _block_value(data[start:start + 16]), hash_key)
    lengths = (8 * len(aad)) << 64 | 8 * len(ciphertext)
    return gf_multiply(accumulator ^ lengths, hash_key)


def counter_block(nonce, counter):
    return nonce + (counter & 0xFFFFFFFF).to_bytes(4, "big")


def gcm_encrypt(round_keys, nonce, plaintext, aad=b""):
    if len(nonce) != 12:
        raise ValueError("only 96-bit IVs are used")
    hash_key = int.from_bytes(encrypt_block(round_keys, bytes(16)), "big")
    ciphertext = bytearray()
    for start in range(0, len(plaintext), 16):
        keystream = encrypt_block(round_keys, counter_block(nonce, start // 16 + 2))
        ciphertext += bytes(a ^ b for a, b in zip(plaintext[start:start + 16], keystream))
    mask = int.from_bytes(encrypt_block(round_keys, counter_block(nonce, 1)), "big")
    tag = (ghash(hash_key, aad, bytes(ciphertext)) ^ mask).to_bytes(16, "big")
    return bytes(ciphertext), tag


# tls 1.3 records

HEADER_BYTES = 5
TAG_BYTES = 16
RECORD_TYPE = 0x17
RECORD_VERSION = 0x0303
MINIMUM_LENGTH = 17
MAXIMUM_LENGTH = 16640


def record_nonce(static_iv, record_number):
    padded = record_number.to_bytes(12, "big")
    return bytes(a ^ b for a, b in zip(static_iv, padded))


def record_header(length):
    return bytes([RECORD_TYPE, RECORD_VERSION >> 8, RECORD_VERSION & 0xFF, length >> 8, length & 0xFF])


def seal_record(round_keys, static_iv, record_number, inner_plaintext):
    header = record_header(len(inner_plaintext) + TAG_BYTES)
    ciphertext, tag = gcm_encrypt(round_keys, record_nonce(static_iv, record_number), inner_plaintext, header)
    return header + ciphertext + tag


class TlsStream:
    """Host view of one connection's TLS byte stream, with placeholder tags."""

    def __init__(self, sequence, plaintexts, placeholder=b"\0" * TAG_BYTES, first_record=0):
        self.sequence = sequence
        self.plaintexts = [bytes(p) for p in plaintexts]
        self.first_record = first_record
        self.starts = []
        data = bytearray()
        for plaintext in self.plaintexts:
            self.starts.append(len(data))
            data += record_header(len(plaintext) + TAG_BYTES) + plaintext + placeholder
        self.data = bytes(data)

    def locate(self, position):
        index = max(i for i, start in enumerate(self.starts) if start <= position)
        return index, position - self.starts[index]

    def record_size(self, index):
        return len(self.plaintexts[index]) + HEADER_BYTES + TAG_BYTES

    def sealed(self, round_keys, static_iv):
        return b"".join(seal_record(round_keys, static_iv, self.first_record + i, p)
                        for i, p in enumerate(self.plaintexts))

    def segment(self, start, end, kind=0, connection=0):
        index, offset = self.locate(start)
        number = self.first_record + index
        sequence = (self.sequence + start) & 0xFFFFFFFF
        return make_segment(kind, connection, sequence, offset, number, self.data[start:end])

    def retransmit_context(self, start, end, connection=0):
        index, _ = self.locate(start)
        return make_retransmit_context(connection, (self.sequence + start) & 0xFFFFFFFF,
                                       self.first_record + index,
                                       (self.sequence + self.starts[index]) & 0xFFFFFFFF,
                                       self.record_size(index), end - start)


# packets and descriptors

KIND_FRESH = 0
KIND_RETRANSMIT = 1
KIND_CONTEXT_LOAD = 2
KIND_RETRANSMIT_CONTEXT = 3
KIND_ERROR = 3

FULL_KEEP = 0xFFFF

Beat = namedtuple("Beat", "data keep last")
Packet = namedtuple("Packet", "descriptor beats")
OutputBeat = namedtuple("OutputBeat", "data keep last user")


def make_descriptor(kind, connection, sequence=0, offset=0, record_number=0):
    return (kind | connection << 2 | (offset & 0x7FFF) << 7 | (record_number & 0x3FF) << 22
            | (sequence & 0xFFFFFFFF) << 32)


def split_descriptor(descriptor):
    return (descriptor & 3, descriptor >> 2 & 0x1F, descriptor >> 7 & 0x7FFF,
            descriptor >> 22 & 0x3FF, descriptor >> 32 & 0xFFFFFFFF)


def beats_from_bytes(payload, lanes=16):
    beats = []
    for start in range(0, max(len(payload), 1), lanes):
        chunk = payload[start:start + lanes]
        last = start + lanes >= len(payload)
        beats.append(Beat(int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, last))
    return beats


def beat_bytes(data, keep, lanes=16):
    return bytes(data >> 8 * lane & 0xFF for lane in range(lanes) if keep >> lane & 1)


def packet_bytes(beats, lanes=16):
    return b"".join(beat_bytes(b.data, b.keep, lanes) for b in beats)


def make_segment(kind, connection, sequence, offset, record_number, payload):
    return Packet(make_descriptor(kind, connection, sequence, offset, record_number), beats_from_bytes(payload))


def make_context_load(connection, sequence, round_keys, static_iv, record_number=None):
    aes256 = 1 if len(round_keys) == 15 else 0
    first = int.from_bytes(static_iv, "little") | aes256 << 96
    beats = [Beat(first, FULL_KEEP, False)]
    beats += [Beat(int.from_bytes(key, "little"), FULL_KEEP, False) for key in round_keys]
    if record_number is not None:
        beats.append(Beat(record_number & (1 << 64) - 1, FULL_KEEP, False))
    beats[-1] = beats[-1]._replace(last=True)
    return Packet(make_descriptor(KIND_CONTEXT_LOAD, connection, sequence), beats)


def make_retransmit_context(connection, sequence, record_number, record_start, record_size, length):
    data = (record_number & (1 << 64) - 1 | (record_start & 0xFFFFFFFF) << 64 | (record_size & 0x7FFF) << 96
            | (length & 0xFFFF) << 112)
    return Packet(make_descriptor(KIND_RETRANSMIT_CONTEXT, connection, sequence),
                  [Beat(data, FULL_KEEP, True)])


def make_fetch_word(sequence, length, connection, tag):
    return (sequence & 0xFFFFFFFF) | (length & 0xFFFF) << 32 | (connection & 0x1F) << 48 | (tag & 0x7FF) << 53


def split_fetch_word(word):
    return word & 0xFFFFFFFF, word >> 32 & 0xFFFF, word >> 48 & 0x1F, word >> 53 & 0x7FF


def make_fetch_response(word, gap):
    beats = [Beat(word, 0xFF, False)]
    beats += beats_from_bytes(gap, lanes=8) if gap else []
    if len(beats) == 1:
        beats[0] = beats[0]._replace(last=True)
    return beats


# registers and error bits

UNLOADED = 0
RETRANSMIT_REFUSED = 1
LENGTH_MISMATCH = 2
GAP_SHORT = 3
GAP_TIMEOUT = 4
CONTEXT_MALFORMED = 5
CHECKPOINT_MISSING = 6
HEADER_BAD = 7

ERROR_NAMES = ["UNLOADED", "RETRANSMIT_REFUSED", "LENGTH_MISMATCH", "GAP_SHORT", "GAP_TIMEOUT",
               "CONTEXT_MALFORMED", "CHECKPOINT_MISSING", "HEADER_BAD"]

ID_VALUE = 0x6B746C73
COUNTERS = {
    0x010: "SEGMENTS_IN",
    0x014: "SEGMENTS_OUT",
    0x018: "RETRANSMITS",
    0x01C: "SEGMENT_ERRORS",
    0x020: "CONTEXT_LOADS",
    0x024: "FETCH_REQUESTS",
    0x028: "STALE_FETCH",
}
REGISTER_ADDRESSES = {
    "ID": 0x000,
    "CONTROL": 0x004,
    "FETCH_TIMEOUT": 0x008,
    "ERROR_STATUS": 0x00C,
    "CONNECTIONS": 0x02C,
    **{name: address for address, name in COUNTERS.items()},
}
RESPONSE_OKAY = 0
RESPONSE_SLVERR = 2

CONNECTION_COUNT = 32
CHECKPOINT_SLOTS = 8
SEQUENCE_MODULUS = 1 << 32
FRESH_DATA_REACH = 1 << 30


class EngineDisabled(Exception):
    pass


class FetchHang(Exception):
    pass


# engine state

@dataclass
class _Record:
    number: int
    offset: int = 0
    size: int = None
    header: bytearray = field(default_factory=bytearray)
    accumulator: int = 0
    pending: bytearray = field(default_factory=bytearray)
    tag: bytes = None
    hashing: bool = True
    check_header: bool = True

    def copy(self):
        return _Record(self.number, self.offset, self.size, bytearray(self.header), self.accumulator,
                       bytearray(self.pending), self.tag, self.hashing, self.check_header)


@dataclass
class _Checkpoint:
    sequence: int
    offset: int
    record: _Record

    @property
    def record_start(self):
        return (self.sequence - self.offset) % SEQUENCE_MODULUS


@dataclass
class _Connection:
    valid: bool = False
    round_keys: list = None
    static_iv: bytes = None
    hash_key: int = 0
    key_start: int = 0
    next_record: int = 0
    fresh_far: bool = False
    checkpoints: list = field(default_factory=lambda: [None] * CHECKPOINT_SLOTS)
    latest_slot: int = CHECKPOINT_SLOTS - 1


def _extend_record_number(low, base):
    number = base + ((low - base) & 0x3FF)
    if number - base > 511 and number >= 1024:
        number -= 1024
    return number


class Engine:
    def __init__(self, request_tag=0):
        self.request_tag = request_tag
        self.responder = None
        self.fetch_requests = []
        self.reset()

    def reset(self):
        self.connections = [_Connection() for _ in range(CONNECTION_COUNT)]
        self.pending_context = None
        self.control = 0
        self.fetch_timeout = 0x1000
        self.error_status = 0
        self.counters = {name: 0 for name in COUNTERS.values()}

    def enable(self):
        self.write(REGISTER_ADDRESSES["CONTROL"], 1)
        return self

    # registers

    def read(self, address):
        address &= 0xFFC
        if address == 0x000:
            return ID_VALUE, RESPONSE_OKAY
        if address == 0x004:
            return self.control, RESPONSE_OKAY
        if address == 0x008:
            return self.fetch_timeout, RESPONSE_OKAY
        if address == 0x00C:
            return self.error_status, RESPONSE_OKAY
        if address in COUNTERS:
            return self.counters[COUNTERS[address]], RESPONSE_OKAY
        if address == 0x02C:
            return self.connection_valid(), RESPONSE_OKAY
        return 0, RESPONSE_SLVERR

    def write(self, address, data):
        address &= 0xFFC
        if address == 0x004:
            self.control = data & 1
        elif address == 0x008:
            self.fetch_timeout = data & 0xFFFF
        elif address == 0x00C:
            self.error_status &= ~data & 0xFF
        elif address in COUNTERS:
            self.counters[COUNTERS[address]] = 0
        elif address not in (0x000, 0x02C):
            return RESPONSE_SLVERR
        return RESPONSE_OKAY

    def register(self, name):
        return self.read(REGISTER_ADDRESSES[name])[0]

    def connection_valid(self):
        return sum(1 << i for i, c in enumerate(self.connections) if c.valid)

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF

    def _flag(self, error):
        self.error_status |= 1 << error

    # intake

    def process(self, packet):
        if not self.control & 1:
            raise EngineDisabled("CONTROL enable is clear, so no packet is accepted")
        kind, connection, _, _, sequence = split_descriptor(packet.descriptor)

        context = self.pending_context
        self.pending_context = None
        orphan = context is not None and not (kind == KIND_RETRANSMIT and context[0] == connection
                                              and context[1] == sequence)
        if orphan:
            self._flag(LENGTH_MISMATCH)
            context = None

        if kind == KIND_CONTEXT_LOAD:
            self._context_load(connection, sequence, packet.beats)
            return []
        if kind == KIND_RETRANSMIT_CONTEXT:
            if orphan or len(packet.beats) != 1 or packet.beats[0].keep != FULL_KEEP:
                self._flag(LENGTH_MISMATCH)
            else:
                self.pending_context = (connection, sequence, packet.beats[0].data)
            return []
        return self._segment(packet, context, orphan)

    def fetch_response(self, beats):
        if beats:
            self._count("STALE_FETCH")

    # context load

    def _context_load(self, connection, sequence, beats):
        state = self.connections[connection]
        self._count("CONTEXT_LOADS")
        rounds = 14 if beats[0].data >> 96 & 1 else 10
        if len(beats) not in (rounds + 2, rounds + 3) or any(b.keep != FULL_KEEP for b in beats):
            state.valid = False
            self._flag(CONTEXT_MALFORMED)
            return

        # the beat after round key NR, when present, gives the record number at the load's sequence
        round_keys = [b.data.to_bytes(16, "little") for b in beats[1:rounds + 2]]
        next_record = beats[rounds + 2].data & (1 << 64) - 1 if len(beats) == rounds + 3 else 0
        self.connections[connection] = _Connection(
            valid=True,
            round_keys=round_keys,
            static_iv=(beats[0].data & (1 << 96) - 1).to_bytes(12, "little"),
            hash_key=int.from_bytes(encrypt_block(round_keys, bytes(16)), "big"),
            key_start=sequence,
            next_record=next_record,
        )

    # segments

    def _segment(self, packet, context, orphan):
        kind, connection, offset, record_low, sequence = split_descriptor(packet.descriptor)
        state = self.connections[connection]
        self._count("SEGMENTS_IN")
        if kind == KIND_RETRANSMIT:
            self._count("RETRANSMITS")

        record = None
        stated_length = None
        if not state.valid:
            error = UNLOADED
        elif orphan:
            error = LENGTH_MISMATCH
        elif kind == KIND_FRESH:
            record, error = self._fresh_start(state, offset, record_low, sequence)
        else:
            record, error, stated_length = self._retransmit_start(state, connection, offset, record_low,
                                                                   sequence, context)

        output = []
        received = 0
        for index, beat in enumerate(packet.beats):
            last = index == len(packet.beats) - 1
            lanes = [lane for lane in range(16) if beat.keep >> lane & 1]
            payload = bytes(beat.data >> 8 * lane & 0xFF for lane in lanes)

            if error is None and stated_length is not None:
                total = received + len(payload)
                if total > stated_length or (last and total < stated_length):
                    error = LENGTH_MISMATCH
            received += len(payload)

            if error is None:
                cipher, record, header_bad = self._walk(state, record, payload)
                if header_bad:
                    error = HEADER_BAD

            if error is None:
                data = sum(byte << 8 * lane for byte, lane in zip(cipher, lanes))
                user = packet.descriptor
            else:
                data = 0
                user = packet.descriptor & ~3 | KIND_ERROR
            output.append(OutputBeat(data, beat.keep, last, user))

        self._count("SEGMENTS_OUT")
        if error is not None:
            self._flag(error)
            self._count("SEGMENT_ERRORS")
        elif kind == KIND_FRESH:
            self._write_back(state, record, (sequence + received) % SEQUENCE_MODULUS)
        return output

    def _fresh_start(self, state, offset, record_low, sequence):
        number = _extend_record_number(record_low, state.next_record)
        if offset == 0:
            return _Record(number), None

        for step in range(CHECKPOINT_SLOTS):
            checkpoint = state.checkpoints[(state.latest_slot - step) % CHECKPOINT_SLOTS]
            if checkpoint and checkpoint.sequence == sequence and checkpoint.offset == offset:
                record = checkpoint.record.copy()
                record.number = number
                return record, None
        return None, CHECKPOINT_MISSING

    def _write_back(self, state, record, end):
        state.latest_slot = (state.latest_slot + 1) % CHECKPOINT_SLOTS
        state.checkpoints[state.latest_slot] = _Checkpoint(end, record.offset, record.copy())
        state.next_record = record.number
        if (end - state.key_start) % SEQUENCE_MODULUS >= FRESH_DATA_REACH:
            state.fresh_far = True

    def _retransmit_start(self, state, connection, offset, record_low, sequence, context):
        if context is None:
            return None, LENGTH_MISMATCH, None
        data = context[2]
        number = data & (1 << 64) - 1
        record_start = data >> 64 & 0xFFFFFFFF
        record_size = data >> 96 & 0x7FFF
        length = data >> 112 & 0xFFFF

        agrees = (offset == (sequence - record_start) % SEQUENCE_MODULUS and record_low == number & 0x3FF
                  and HEADER_BYTES + MINIMUM_LENGTH <= record_size <= HEADER_BYTES + MAXIMUM_LENGTH
                  and offset < record_size)
        if not agrees:
            return None, LENGTH_MISMATCH, None

        before_key = (record_start - state.key_start) % SEQUENCE_MODULUS >= SEQUENCE_MODULUS // 2
        if before_key and not state.fresh_far:
            return None, RETRANSMIT_REFUSED, None

        if offset + length <= record_size - TAG_BYTES:
            record = _Record(number, offset, record_size, hashing=False, check_header=False)
            return record, None, length

        # the first record takes its size from the context, so its header is hashed but never checked
        base = None
        for step in range(CHECKPOINT_SLOTS):
            checkpoint = state.checkpoints[(state.latest_slot - step) % CHECKPOINT_SLOTS]
            if (checkpoint and checkpoint.record_start == record_start and checkpoint.offset <= offset
                    and (base is None or checkpoint.offset > base.offset)):
                base = checkpoint
        record = base.record.copy() if base else _Record(number)
        record.number = number
        record.size = record_size
        record.check_header = False

        gap_length = offset - record.offset
        if gap_length:
            gap_start = (record_start + record.offset) % SEQUENCE_MODULUS
            gap, error = self._fetch(connection, gap_start, gap_length)
            if error is not None:
                return None, error, None
            _, record, _ = self._walk(state, record, gap)
        return record, None, length

    # gap fetch

    def _fetch(self, connection, sequence, length):
        word = make_fetch_word(sequence, length, connection, self.request_tag)
        self.request_tag = (self.request_tag + 1) & 0x7FF
        self.fetch_requests.append(word)
        self._count("FETCH_REQUESTS")

        responses = self.responder(word) if self.responder else []
        result = None
        for beats in responses:
            if result is not None or beats[0].data != word:
                self._count("STALE_FETCH")
                continue
            gap = b"".join(beat_bytes(b.data, b.keep, 8) for b in beats[1:])
            result = (gap, None) if len(gap) == length else (None, GAP_SHORT)
        if result is not None:
            return result
        if self.fetch_timeout == 0:
            raise FetchHang("fetch request %016x has no response and FETCH_TIMEOUT is 0" % word)
        return None, GAP_TIMEOUT

    # record walk

    def _walk(self, state, record, payload):
        output = bytearray()
        keystream_index = None
        keystream = None
        for byte in payload:
            offset = record.offset
            if offset < HEADER_BYTES:
                if record.check_header and not _header_byte_good(offset, byte, record.header):
                    return output, record, True
                record.header.append(byte)
                output.append(byte)
                if offset == HEADER_BYTES - 1:
                    if record.size is None:
                        record.size = (record.header[3] << 8 | record.header[4]) + HEADER_BYTES
                    if record.hashing:
                        record.accumulator = gf_multiply(_block_value(bytes(record.header)), state.hash_key)
            elif offset < record.size - TAG_BYTES:
                position = offset - HEADER_BYTES
                if keystream_index != (record.number, position // 16):
                    keystream_index = (record.number, position // 16)
                    nonce = record_nonce(state.static_iv, record.number)
                    keystream = encrypt_block(state.round_keys, counter_block(nonce, position // 16 + 2))
                cipher = byte ^ keystream[position % 16]
                output.append(cipher)
                if record.hashing:
                    record.pending.append(cipher)
                    if len(record.pending) == 16:
                        record.accumulator = gf_multiply(record.accumulator ^ _block_value(record.pending),
                                                         state.hash_key)
                        record.pending.clear()
                    if offset == record.size - TAG_BYTES - 1:
                        record.tag = _finish_tag(state, record)
            else:
                output.append(record.tag[offset - record.size + TAG_BYTES])

            record.offset += 1
            if record.offset == record.size:
                record = _Record(record.number + 1)
        return output, record, False


def _header_byte_good(offset, byte, header):
    if offset == 0:
        return byte == RECORD_TYPE
    if offset in (1, 2):
        return byte == 0x03
    if offset == 4:
        length = header[3] << 8 | byte
        return MINIMUM_LENGTH <= length <= MAXIMUM_LENGTH
    return True


def _finish_tag(state, record):
    accumulator = record.accumulator
    if record.pending:
        accumulator = gf_multiply(accumulator ^ _block_value(record.pending), state.hash_key)
    plaintext_bytes = record.size - HEADER_BYTES - TAG_BYTES
    lengths = (8 * HEADER_BYTES) << 64 | 8 * plaintext_bytes
    accumulator = gf_multiply(accumulator ^ lengths, state.hash_key)
    nonce = record_nonce(state.static_iv, record.number)
    mask = int.from_bytes(encrypt_block(state.round_keys, counter_block(nonce, 1)), "big")
    return (accumulator ^ mask).to_bytes(16, "big")
