import random
from pathlib import Path

import pytest

import make_vectors
from ktls_model import (
    Engine, FetchHang, EngineDisabled, TlsStream, Packet, SBOX,
    expand_key, encrypt_block, gcm_encrypt, seal_record, record_nonce, record_header,
    make_context_load, make_retransmit_context, make_segment, make_fetch_response, split_fetch_word,
    packet_bytes, beat_bytes,
    KIND_FRESH, KIND_RETRANSMIT, KIND_ERROR, TAG_BYTES,
    UNLOADED, RETRANSMIT_REFUSED, LENGTH_MISMATCH, GAP_SHORT, GAP_TIMEOUT, CONTEXT_MALFORMED,
    CHECKPOINT_MISSING, HEADER_BAD, ID_VALUE, RESPONSE_OKAY, RESPONSE_SLVERR,
)

hexbytes = bytes.fromhex


# FIPS 197, "Advanced Encryption Standard (AES)"

def test_sbox_example():
    # example of section 5.1.1
    assert SBOX[0x53] == 0xED
    assert SBOX[0x00] == 0x63


def test_key_expansion_appendix_a():
    # last expanded words of Appendix A.1 and A.3
    aes128 = expand_key(hexbytes("2b7e151628aed2a6abf7158809cf4f3c"))
    assert aes128[10][12:] == hexbytes("b6630ca6")
    aes256 = expand_key(hexbytes("603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4"))
    assert aes256[14][12:] == hexbytes("706c631e")


@pytest.mark.parametrize("key, ciphertext", [
    # Appendix C.1, AES-128
    ("000102030405060708090a0b0c0d0e0f", "69c4e0d86a7b0430d8cdb78070b4c55a"),
    # Appendix C.3, AES-256
    ("000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f", "8ea2b7ca516745bfeafc49904b496089"),
])
def test_aes_appendix_c(key, ciphertext):
    plaintext = hexbytes("00112233445566778899aabbccddeeff")
    assert encrypt_block(expand_key(hexbytes(key)), plaintext) == hexbytes(ciphertext)


# McGrew and Viega, "The Galois/Counter Mode of Operation (GCM)", Appendix B

GCM_KEY = "feffe9928665731c6d6a8f9467308308"
GCM_IV = "cafebabefacedbaddecaf888"
GCM_PLAINTEXT = ("d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
                 "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255")
GCM_AAD = "feedfacedeadbeeffeedfacedeadbeefabaddad2"

GCM_CASES = {
    2: ("00" * 16, "00" * 12, "00" * 16, "",
        "0388dace60b6a392f328c2b971b2fe78", "ab6e47d42cec13bdf53a67b21257bddf"),
    3: (GCM_KEY, GCM_IV, GCM_PLAINTEXT, "",
        "42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e"
        "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091473f5985",
        "4d5c2af327cd64a62cf35abd2ba6fab4"),
    4: (GCM_KEY, GCM_IV, GCM_PLAINTEXT[:120], GCM_AAD,
        "42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e"
        "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091",
        "5bc94fbc3221a5db94fae95ae7121a47"),
    14: ("00" * 32, "00" * 12, "00" * 16, "",
         "cea7403d4d606b6e074ec5d3baf39d18", "d0d1c8a799996bf0265b98b5d48ab919"),
    15: (GCM_KEY * 2, GCM_IV, GCM_PLAINTEXT, "",
         "522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa"
         "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad",
         "b094dac5d93471bdec1a502270e3cc6c"),
    16: (GCM_KEY * 2, GCM_IV, GCM_PLAINTEXT[:120], GCM_AAD,
         "522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa"
         "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662",
         "76fc6ece0f4e1768cddf8853bb2d551b"),
}


@pytest.mark.parametrize("case", sorted(GCM_CASES))
def test_gcm_appendix_b(case):
    key, iv, plaintext, aad, ciphertext, tag = (hexbytes(v) for v in GCM_CASES[case])
    assert gcm_encrypt(expand_key(key), iv, plaintext, aad) == (ciphertext, tag)


@pytest.mark.parametrize("key, hash_key", [
    ("00" * 16, "66e94bd4ef8a2c3b884cfa59ca342b2e"),
    ("00" * 32, "dc95c078a2408989ad48a21492842087"),
])
def test_gcm_hash_subkey(key, hash_key):
    # H of test cases 2 and 14
    assert encrypt_block(expand_key(hexbytes(key)), bytes(16)) == hexbytes(hash_key)


# RFC 8446, "The Transport Layer Security (TLS) Protocol Version 1.3", sections 5.2 and 5.3

def test_record_nonce_and_header():
    static_iv = hexbytes("000102030405060708090a0b")
    assert record_nonce(static_iv, 0) == static_iv
    assert record_nonce(static_iv, 0x0102) == hexbytes("000102030405060708090b09")
    assert record_nonce(static_iv, 1 << 63) == hexbytes("000102038405060708090a0b")
    assert record_header(17) == hexbytes("1703030011")


# engine set-up

KEY128 = bytes(range(16))
KEY256 = bytes(range(100, 132))
STATIC_IV = hexbytes("a0a1a2a3a4a5a6a7a8a9aaab")


def loaded_engine(connection=3, sequence=1000, key=KEY128, static_iv=STATIC_IV):
    engine = Engine().enable()
    assert engine.process(make_context_load(connection, sequence, expand_key(key), static_iv)) == []
    return engine


def random_plaintexts(seed, lengths):
    rng = random.Random(seed)
    return [bytes(rng.randrange(256) for _ in range(n)) for n in lengths]


def send_fresh(engine, stream, cuts, connection=3):
    outputs = []
    for start, end in zip(cuts, cuts[1:]):
        outputs.append(engine.process(stream.segment(start, end, KIND_FRESH, connection)))
    return outputs


def stream_responder(stream, connection=3):
    def respond(word):
        sequence, length, request_connection, _ = split_fetch_word(word)
        assert request_connection == connection
        start = (sequence - stream.sequence) % (1 << 32)
        return [make_fetch_response(word, stream.data[start:start + length])]
    return respond


def retransmit(engine, stream, start, end, connection=3):
    assert engine.process(stream.retransmit_context(start, end, connection)) == []
    return engine.process(stream.segment(start, end, KIND_RETRANSMIT, connection))


def error_beats(beats):
    return [b.user & 3 == KIND_ERROR for b in beats]


# fresh segments

@pytest.mark.parametrize("key", [KEY128, KEY256], ids=["aes128", "aes256"])
def test_records_in_one_segment_match_gcm(key):
    stream = TlsStream(1000, random_plaintexts(1, [1, 15, 16, 17, 100, 700]), b"\x5a" * 16)
    engine = loaded_engine(key=key)
    [beats] = send_fresh(engine, stream, [0, len(stream.data)])
    assert packet_bytes(beats) == stream.sealed(expand_key(key), STATIC_IV)
    assert engine.register("ERROR_STATUS") == 0


@pytest.mark.parametrize("key", [KEY128, KEY256], ids=["aes128", "aes256"])
def test_split_at_every_byte(key):
    # covers boundaries inside the header, at each tag byte and at the record end
    stream = TlsStream(0xFFFFFFE0, random_plaintexts(2, [40, 3]))
    expected = stream.sealed(expand_key(key), STATIC_IV)
    for cut in range(1, len(stream.data)):
        engine = loaded_engine(sequence=0xFFFFFFE0, key=key)
        outputs = send_fresh(engine, stream, [0, cut, len(stream.data)])
        assert b"".join(packet_bytes(b) for b in outputs) == expected, "cut at %d" % cut
        assert engine.register("ERROR_STATUS") == 0


def test_record_across_many_segments():
    stream = TlsStream(5000, random_plaintexts(3, [1000, 33, 2000]))
    rng = random.Random(4)
    cuts = sorted({0, len(stream.data)} | {rng.randrange(1, len(stream.data)) for _ in range(20)})
    engine = loaded_engine(sequence=5000, key=KEY256)
    outputs = send_fresh(engine, stream, cuts)
    assert b"".join(packet_bytes(b) for b in outputs) == stream.sealed(expand_key(KEY256), STATIC_IV)


def test_output_beat_format():
    stream = TlsStream(1000, random_plaintexts(5, [30]), b"\xee" * 16)
    engine = loaded_engine()
    packet = stream.segment(0, len(stream.data), KIND_FRESH, 3)
    beats = engine.process(packet)
    assert [(b.keep, b.last, b.user) for b in beats] == [(b.keep, b.last, packet.descriptor)
                                                        for b in packet.beats]
    assert beats[-1].keep == 0x7 and beats[-1].data >> 24 == 0
    assert packet_bytes(beats)[:5] == stream.data[:5]


def test_interleaved_connections():
    first = TlsStream(100, random_plaintexts(6, [200, 50]))
    second = TlsStream(7000, random_plaintexts(7, [90, 300]))
    engine = Engine().enable()
    engine.process(make_context_load(1, 100, expand_key(KEY128), STATIC_IV))
    engine.process(make_context_load(30, 7000, expand_key(KEY256), STATIC_IV[::-1]))
    outputs = {1: b"", 30: b""}
    first_cuts = [0, 100, 260, len(first.data)]
    second_cuts = [0, 50, 200, len(second.data)]
    for index in range(3):
        for connection, stream, cuts in [(1, first, first_cuts), (30, second, second_cuts)]:
            packet = stream.segment(cuts[index], cuts[index + 1], KIND_FRESH, connection)
            outputs[connection] += packet_bytes(engine.process(packet))
    assert outputs[1] == first.sealed(expand_key(KEY128), STATIC_IV)
    assert outputs[30] == second.sealed(expand_key(KEY256), STATIC_IV[::-1])


def test_record_number_extension_past_1024():
    stream = TlsStream(0, [bytes([i & 0xFF, 0x17]) for i in range(1100)])
    engine = loaded_engine(sequence=0)
    cuts = list(range(0, len(stream.data), 1449)) + [len(stream.data)]
    outputs = send_fresh(engine, stream, cuts)
    assert b"".join(packet_bytes(b) for b in outputs) == stream.sealed(expand_key(KEY128), STATIC_IV)


def test_rekey_restarts_record_numbers():
    old = TlsStream(1000, random_plaintexts(8, [20, 20]))
    new = TlsStream(1000 + len(old.data), random_plaintexts(9, [20]))
    engine = loaded_engine()
    send_fresh(engine, old, [0, len(old.data)])
    engine.process(make_context_load(3, new.sequence, expand_key(KEY256), STATIC_IV))
    [beats] = send_fresh(engine, new, [0, len(new.data)])
    assert packet_bytes(beats) == new.sealed(expand_key(KEY256), STATIC_IV)


# retransmissions

def original_run(lengths, cuts, sequence=1000, key=KEY128, seed=10):
    stream = TlsStream(sequence, random_plaintexts(seed, lengths))
    engine = loaded_engine(sequence=sequence, key=key)
    engine.responder = stream_responder(stream)
    outputs = send_fresh(engine, stream, [c for c in cuts if c < len(stream.data)] + [len(stream.data)])
    return engine, stream, outputs


def test_retransmission_gives_original_bytes():
    cuts = [0, 150, 300, 310, 450, 700, 705, 823]
    engine, stream, outputs = original_run([300, 60, 400], cuts)
    assert len(stream.data) == 823
    for index, (start, end) in enumerate(zip(cuts, cuts[1:])):
        beats = retransmit(engine, stream, start, end)
        assert beats == [b._replace(user=b.user | KIND_RETRANSMIT) for b in outputs[index]], index
    assert engine.register("ERROR_STATUS") == 0
    assert engine.register("RETRANSMITS") == len(cuts) - 1


def test_retransmission_resegmented():
    engine, stream, _ = original_run([500, 100], [0, 200, 400, 510], seed=11)
    expected = stream.sealed(expand_key(KEY128), STATIC_IV)
    for start, end in [(250, 520), (3, 530), (505, 600), (512, 600), (521, 622), (100, 622)]:
        assert packet_bytes(retransmit(engine, stream, start, end)) == expected[start:end]
    assert engine.register("ERROR_STATUS") == 0
    gaps = [split_fetch_word(w)[:2] for w in engine.fetch_requests]
    assert gaps == [(1200, 50), (1000, 3), (1400, 105), (1510, 2), (1000, 100)]


def test_gap_starts_at_nearest_checkpoint():
    cuts = [0, 100, 200, 300, 821]
    engine, stream, _ = original_run([800], cuts)
    retransmit(engine, stream, 250, 821)
    retransmit(engine, stream, 200, 821)
    retransmit(engine, stream, 50, 821)
    requests = [split_fetch_word(w)[:3] for w in engine.fetch_requests]
    assert requests == [(1200, 50, 3), (1000, 50, 3)]


def test_keystream_only_retransmission_fetches_nothing():
    engine, stream, outputs = original_run([800], [0, 100, 200, 821])
    beats = retransmit(engine, stream, 100, 200)
    assert packet_bytes(beats) == packet_bytes(outputs[1])
    assert engine.fetch_requests == []


def test_long_gap_after_checkpoints_move_on():
    # segment 11 holds the end of the first 16,406-byte record and is sent again after its checkpoints are gone
    engine, stream, outputs = original_run([16385] * 3, list(range(0, 33 * 1448, 1448)), seed=12)
    assert len(outputs) == 33
    beats = retransmit(engine, stream, 11 * 1448, 12 * 1448)
    assert packet_bytes(beats) == packet_bytes(outputs[11])
    assert [split_fetch_word(w)[:2] for w in engine.fetch_requests] == [(1000, 11 * 1448)]


def test_old_record_number_is_not_extended():
    # record 0 is sent again after 1,134 records, when its low ten bits would extend to 1024
    stream = TlsStream(0, [bytes([i & 0xFF, 0x17]) for i in range(63 * 18)])
    engine = loaded_engine(sequence=0)
    cuts = list(range(0, 18 * 1449 + 1, 1449))
    outputs = send_fresh(engine, stream, cuts)
    beats = retransmit(engine, stream, 0, 1449)
    assert packet_bytes(beats) == packet_bytes(outputs[0])

    # segment 17 starts with record 1071, whose low ten bits alone give 47
    beats = retransmit(engine, stream, 17 * 1449, 18 * 1449)
    assert packet_bytes(beats) == packet_bytes(outputs[17])
    assert engine.register("ERROR_STATUS") == 0


def test_stale_response_is_discarded():
    engine, stream, outputs = original_run([300], [0, 200, 321])
    serve = stream_responder(stream)

    def respond(word):
        stale = word ^ 1 << 53
        return [make_fetch_response(stale, b"\0" * 7), *serve(word)]
    engine.responder = respond
    beats = retransmit(engine, stream, 250, 321)
    assert packet_bytes(beats) == packet_bytes(outputs[1])[50:]
    assert engine.register("STALE_FETCH") == 1
    assert engine.register("ERROR_STATUS") == 0


def test_request_tag_counts_and_survives_reset():
    engine, stream, _ = original_run([300], [0, 200, 321])
    engine.request_tag = 2046
    retransmit(engine, stream, 250, 321)
    retransmit(engine, stream, 250, 321)
    engine.reset()
    engine.enable()
    engine.process(make_context_load(3, 1000, expand_key(KEY128), STATIC_IV))
    retransmit(engine, stream, 250, 321)
    assert [split_fetch_word(w)[3] for w in engine.fetch_requests] == [2046, 2047, 0]
    assert engine.fetch_requests[0] == 1200 | 50 << 32 | 3 << 48 | 2046 << 53
    assert split_fetch_word(engine.fetch_requests[2])[:2] == (1000, 250)


# refusal and the fresh-data flag

def test_retransmission_before_key_start_is_refused():
    old = TlsStream(1000, random_plaintexts(13, [100, 100]))
    engine = loaded_engine()
    send_fresh(engine, old, [0, len(old.data)])
    engine.process(make_context_load(3, 1000 + len(old.data), expand_key(KEY256), STATIC_IV))
    beats = retransmit(engine, old, 121, len(old.data))
    assert all(error_beats(beats)) and all(b.data == 0 for b in beats)
    assert engine.register("ERROR_STATUS") == 1 << RETRANSMIT_REFUSED
    assert engine.register("SEGMENT_ERRORS") == 1


def test_retransmission_far_past_key_start():
    key_start = 0x10000000
    stream = TlsStream((key_start + (1 << 31) + 64) & 0xFFFFFFFF, random_plaintexts(14, [200]))
    engine = loaded_engine(sequence=key_start)
    refused = retransmit(engine, stream, 0, 100)
    assert all(error_beats(refused))

    engine.write(0x00C, 0xFF)
    engine.responder = stream_responder(stream)
    outputs = send_fresh(engine, stream, [0, 100, len(stream.data)])
    beats = retransmit(engine, stream, 100, len(stream.data))
    assert packet_bytes(beats) == packet_bytes(outputs[1])
    assert engine.register("ERROR_STATUS") == 0


def test_fresh_data_flag_threshold():
    key_start = 5000
    near = TlsStream(key_start + (1 << 30) - 40, random_plaintexts(15, [19]))
    far_record = TlsStream(key_start - 64, random_plaintexts(16, [100]))
    engine = loaded_engine(sequence=key_start)
    corrupted = make_segment(KIND_FRESH, 3, near.sequence, 0, 0, b"\x16" + near.data[1:])
    assert all(error_beats(engine.process(corrupted)))
    assert all(error_beats(retransmit(engine, far_record, 0, 50)))
    send_fresh(engine, near, [0, 39])
    assert all(error_beats(retransmit(engine, far_record, 0, 50)))
    send_fresh(engine, near, [39, 40])
    assert not any(error_beats(retransmit(engine, far_record, 0, 50)))


# segment errors

def test_unloaded_connection():
    engine = Engine().enable()
    stream = TlsStream(0, random_plaintexts(17, [40]))
    beats = engine.process(stream.segment(0, len(stream.data), KIND_FRESH, 9))
    assert all(error_beats(beats)) and all(b.data == 0 for b in beats)
    assert [b.keep for b in beats] == [0xFFFF, 0xFFFF, 0xFFFF, 0x1FFF]
    assert engine.register("ERROR_STATUS") == 1 << UNLOADED
    assert [engine.register(n) for n in ("SEGMENTS_IN", "SEGMENTS_OUT", "SEGMENT_ERRORS")] == [1, 1, 1]


def test_retransmission_without_context():
    engine, stream, _ = original_run([100], [0, 121])
    beats = engine.process(stream.segment(0, 121, KIND_RETRANSMIT, 3))
    assert all(error_beats(beats))
    assert engine.register("ERROR_STATUS") == 1 << LENGTH_MISMATCH


def test_context_followed_by_other_packet():
    engine, stream, _ = original_run([100, 100], [0, 121])
    engine.process(stream.retransmit_context(0, 121))
    beats = engine.process(stream.segment(121, 242, KIND_FRESH, 3))
    assert all(error_beats(beats))
    assert engine.register("ERROR_STATUS") == 1 << LENGTH_MISMATCH
    assert engine.register("SEGMENT_ERRORS") == 1


@pytest.mark.parametrize("field", ["offset", "record", "size", "connection"])
def test_context_disagrees_with_segment(field):
    engine, stream, _ = original_run([100], [0, 121])
    context = stream.retransmit_context(20, 121)
    data = context.beats[0].data
    descriptor = context.descriptor
    if field == "offset":
        data ^= 1 << 64
    elif field == "record":
        data ^= 1
    elif field == "size":
        data = data & ~(0x7FFF << 96) | 21 << 96
    else:
        descriptor ^= 1 << 2
    engine.process(Packet(descriptor, [context.beats[0]._replace(data=data)]))
    beats = engine.process(stream.segment(20, 121, KIND_RETRANSMIT, 3))
    assert all(error_beats(beats))
    assert engine.register("ERROR_STATUS") == 1 << LENGTH_MISMATCH


def test_segment_longer_than_context():
    engine, stream, outputs = original_run([100], [0, 121])
    context = make_retransmit_context(3, 1000, 0, 1000, 121, 40)
    engine.process(context)
    beats = engine.process(stream.segment(0, 121, KIND_RETRANSMIT, 3))
    assert error_beats(beats) == [False, False, True, True, True, True, True, True]
    assert beats[1].data == outputs[0][1].data and beats[2].data == 0
    assert engine.register("ERROR_STATUS") == 1 << LENGTH_MISMATCH


def test_segment_shorter_than_context():
    engine, stream, outputs = original_run([100], [0, 121])
    engine.process(make_retransmit_context(3, 1000, 0, 1000, 121, 60))
    beats = engine.process(stream.segment(0, 50, KIND_RETRANSMIT, 3))
    assert error_beats(beats) == [False, False, False, True]
    assert beats[0].user & 3 == KIND_RETRANSMIT and beats[3].data == 0


@pytest.mark.parametrize("length, error", [(1, GAP_SHORT), (-1, GAP_SHORT), (None, GAP_TIMEOUT)])
def test_gap_faults(length, error):
    engine, stream, _ = original_run([300], [0, 200, 321])

    def respond(word):
        if length is None:
            return []
        gap_length = split_fetch_word(word)[1] + length
        return [make_fetch_response(word, stream.data[200:200 + gap_length])]
    engine.responder = respond
    beats = retransmit(engine, stream, 250, 321)
    assert all(error_beats(beats)) and all(b.data == 0 for b in beats)
    assert engine.register("ERROR_STATUS") == 1 << error
    engine.fetch_response(make_fetch_response(engine.fetch_requests[-1], stream.data[200:250]))
    assert engine.register("STALE_FETCH") == 1


def test_no_time_out_waits():
    engine, stream, _ = original_run([300], [0, 200, 321])
    engine.write(0x008, 0)
    engine.responder = lambda word: []
    with pytest.raises(FetchHang):
        retransmit(engine, stream, 250, 321)


def test_fresh_segment_inside_record_after_load():
    stream = TlsStream(1000, random_plaintexts(18, [100]))
    engine = loaded_engine(sequence=1000)
    beats = engine.process(stream.segment(40, 121, KIND_FRESH, 3))
    assert all(error_beats(beats))
    assert engine.register("ERROR_STATUS") == 1 << CHECKPOINT_MISSING


def test_fresh_segment_with_unknown_sequence():
    stream = TlsStream(1000, random_plaintexts(19, [100]))
    engine = loaded_engine(sequence=1000)
    send_fresh(engine, stream, [0, 3])
    assert all(error_beats(engine.process(stream.segment(4, 121, KIND_FRESH, 3))))
    assert engine.register("ERROR_STATUS") == 1 << CHECKPOINT_MISSING


@pytest.mark.parametrize("position, value, found", [
    (0, 0x16, 0), (1, 0x02, 1), (2, 0x04, 2), (4, 0x10, 4), (3, 0x41, 4), (3, 0x40, None)])
def test_bad_header(position, value, found):
    # the second header occupies bytes 62 to 66, across the boundary of beats 3 and 4
    stream = TlsStream(1000, random_plaintexts(20, [41, 50, 10]))
    data = bytearray(stream.data)
    data[62 + position] = value
    engine = loaded_engine()
    beats = engine.process(make_segment(KIND_FRESH, 3, 1000, 0, 0, bytes(data)))
    if found is None:
        assert not any(error_beats(beats))
        return
    known = (62 + found) // 16
    assert error_beats(beats) == [i >= known for i in range(len(beats))]
    assert all(b.data == 0 for b in beats[known:])
    assert engine.register("ERROR_STATUS") == 1 << HEADER_BAD


def test_bad_header_across_segments():
    stream = TlsStream(1000, random_plaintexts(21, [30]))
    data = bytearray(stream.data)
    data[0] = 0x15
    engine = loaded_engine()
    first = engine.process(make_segment(KIND_FRESH, 3, 1000, 0, 0, bytes(data[:1])))
    assert error_beats(first) == [True]
    second = engine.process(make_segment(KIND_FRESH, 3, 1001, 1, 0, bytes(data[1:])))
    assert all(error_beats(second))
    assert engine.register("ERROR_STATUS") == 1 << HEADER_BAD | 1 << CHECKPOINT_MISSING


# context loads

@pytest.mark.parametrize("defect", ["short", "long", "keep", "aes256_length"])
def test_malformed_context_load(defect):
    engine = loaded_engine()
    load = make_context_load(3, 1000, expand_key(KEY128), STATIC_IV)
    beats = list(load.beats)
    if defect == "short":
        beats = beats[:-1]
    elif defect == "long":
        beats = beats + [beats[-1], beats[-1]]
    elif defect == "keep":
        beats[5] = beats[5]._replace(keep=0x7FFF)
    else:
        beats[0] = beats[0]._replace(data=beats[0].data | 1 << 96)
    assert engine.process(Packet(load.descriptor, beats)) == []
    assert engine.register("CONNECTIONS") == 0
    assert engine.register("ERROR_STATUS") == 1 << CONTEXT_MALFORMED
    assert engine.register("CONTEXT_LOADS") == 2
    stream = TlsStream(1000, random_plaintexts(22, [10]))
    assert all(error_beats(engine.process(stream.segment(0, 31, KIND_FRESH, 3))))


@pytest.mark.parametrize("key, number", [(KEY128, 70000), (KEY256, 0x0123456789ABFFFE)], ids=["aes128", "aes256"])
def test_load_with_record_number(key, number):
    stream = TlsStream(5000, random_plaintexts(25, [40, 3, 100]), first_record=number)
    engine = Engine().enable()
    load = make_context_load(3, 5000, expand_key(key), STATIC_IV, number)
    assert len(load.beats) == len(expand_key(key)) + 2
    assert engine.process(load) == []
    outputs = send_fresh(engine, stream, [0, 50, len(stream.data)])
    assert b"".join(packet_bytes(o) for o in outputs) == stream.sealed(expand_key(key), STATIC_IV)
    assert engine.register("ERROR_STATUS") == 0

    # a load of a new key without the beat starts again at record 0
    engine.process(make_context_load(3, 9000, expand_key(KEY128), STATIC_IV))
    fresh = TlsStream(9000, random_plaintexts(26, [20]))
    assert packet_bytes(send_fresh(engine, fresh, [0, len(fresh.data)])[0]) == \
        fresh.sealed(expand_key(KEY128), STATIC_IV)


def test_load_invalidates_checkpoints():
    stream = TlsStream(1000, random_plaintexts(23, [100]))
    engine = loaded_engine()
    send_fresh(engine, stream, [0, 50])
    engine.process(make_context_load(3, 1000, expand_key(KEY128), STATIC_IV))
    assert all(error_beats(engine.process(stream.segment(50, 121, KIND_FRESH, 3))))
    assert engine.register("ERROR_STATUS") == 1 << CHECKPOINT_MISSING


# registers and reset

def test_register_map():
    engine = Engine()
    assert engine.read(0x000) == (ID_VALUE, RESPONSE_OKAY)
    assert engine.read(0x008) == (0x1000, RESPONSE_OKAY)
    assert engine.read(0x030) == (0, RESPONSE_SLVERR)
    assert engine.write(0x030, 5) == RESPONSE_SLVERR
    assert engine.write(0x000, 5) == RESPONSE_OKAY and engine.read(0x000)[0] == ID_VALUE
    engine.write(0x008, 0x12345678)
    assert engine.read(0x008)[0] == 0x5678
    with pytest.raises(EngineDisabled):
        engine.process(make_segment(KIND_FRESH, 0, 0, 0, 0, b"\x17"))


def test_sticky_bits_and_counters():
    engine = Engine().enable()
    stream = TlsStream(0, random_plaintexts(24, [10]))
    engine.process(stream.segment(0, 31, KIND_FRESH, 4))
    engine.process(make_context_load(4, 0, expand_key(KEY128)[:-1], STATIC_IV))
    assert engine.register("ERROR_STATUS") == 1 << UNLOADED | 1 << CONTEXT_MALFORMED
    engine.write(0x00C, 1 << UNLOADED)
    assert engine.register("ERROR_STATUS") == 1 << CONTEXT_MALFORMED
    engine.write(0x01C, 0xFFFFFFFF)
    assert engine.register("SEGMENT_ERRORS") == 0 and engine.register("SEGMENTS_IN") == 1
    engine.counters["SEGMENTS_IN"] = 0xFFFFFFFF
    engine.process(stream.segment(0, 31, KIND_FRESH, 4))
    assert engine.register("SEGMENTS_IN") == 0


def test_reset_unloads_and_clears():
    engine, stream, _ = original_run([100], [0, 121])
    engine.process(stream.retransmit_context(0, 121))
    engine.reset()
    assert engine.register("CONNECTIONS") == 0 and engine.register("CONTEXT_LOADS") == 0
    assert engine.register("CONTROL") == 0
    engine.enable()
    engine.process(make_context_load(3, 1000, expand_key(KEY128), STATIC_IV))
    beats = engine.process(stream.segment(0, 121, KIND_RETRANSMIT, 3))
    assert all(error_beats(beats))
    assert engine.register("ERROR_STATUS") == 1 << LENGTH_MISMATCH


# committed vectors

REPOSITORY = Path(__file__).resolve().parents[1]
VECTOR_FILE = REPOSITORY / "tests" / "cases" / "model_vectors.hex"


def read_vectors(path):
    entries = []
    for line in path.read_text().splitlines():
        if line.startswith("//"):
            continue
        value = int(line, 16)
        entries.append((value >> 248, value & (1 << 128) - 1, value >> 128 & (1 << 64) - 1,
                        value >> 192 & 0xFFFF, bool(value >> 208 & 1)))
    return entries


def test_vector_file_is_current():
    lines, _ = make_vectors.generate()
    committed = [line for line in VECTOR_FILE.read_text().splitlines() if not line.startswith("//")]
    assert committed == lines
    assert VECTOR_FILE.read_text().startswith("// generated by model/make_vectors.py")
    assert len(VECTOR_FILE.read_text().splitlines()) < 2000


def test_vector_file_against_gcm():
    entries = read_vectors(VECTOR_FILE)
    assert entries[-1][0] == 0 and all(kind in (1, 2) for kind, *_ in entries[:-1])

    # expected beats follow the intake beats of their own packet
    packets = []
    current = []
    for kind, data, user, keep, last in entries[:-1]:
        if kind == 2:
            packets[-1][1].append((data, user, keep, last))
            continue
        current.append((data, user, keep, last))
        if last:
            packets.append((current, []))
            current = []
    assert current == []

    epochs = []
    open_epoch = {}
    for intake, expected in packets:
        descriptor = intake[0][1]
        connection = descriptor >> 2 & 0x1F
        if descriptor & 3 == 2:
            assert expected == []
            round_keys = [b[0].to_bytes(16, "little") for b in intake[1:]]
            key = b"".join(round_keys[:2 if len(round_keys) == 15 else 1])
            assert expand_key(key) == round_keys
            static_iv = (intake[0][0] & (1 << 96) - 1).to_bytes(12, "little")
            open_epoch[connection] = (round_keys, static_iv, bytearray(), bytearray())
            epochs.append(open_epoch[connection])
            continue
        assert descriptor & 3 == KIND_FRESH
        assert [(b[2], b[3]) for b in intake] == [(b[2], b[3]) for b in expected]
        assert all(b[1] == descriptor for b in expected)
        open_epoch[connection][2].extend(b"".join(beat_bytes(b[0], b[2]) for b in intake))
        open_epoch[connection][3].extend(b"".join(beat_bytes(b[0], b[2]) for b in expected))

    for round_keys, static_iv, host, output in epochs:
        sealed = bytearray()
        position = 0
        number = 0
        while position < len(host):
            length = host[position + 3] << 8 | host[position + 4]
            inner = bytes(host[position + 5:position + 5 + length - TAG_BYTES])
            sealed += seal_record(round_keys, static_iv, number, inner)
            position += 5 + length
            number += 1
        assert position == len(host)
        assert output == sealed
    assert len(epochs) == 5 and {len(e[0]) for e in epochs} == {11, 15}
