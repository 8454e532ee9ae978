Rodeo-KTLS interface
====================

Rodeo-KTLS takes TLS 1.3 records of a TCP transmit stream on a 128-bit AXI4-Stream intake, encrypts them with
AES-128-GCM or AES-256-GCM, writes each record's tag over its tag placeholder and sends the result on a 128-bit
AXI4-Stream output in the same format. Retransmitted segments are encrypted again, and their tags are rebuilt from
GHASH checkpoints and gap bytes fetched from the TX DMA. This page gives what is seen at the ports and registers, in
enough detail to verify the block from it.

Conventions
-----------

Byte i of a 128-bit beat is ``tdata[8i+7:8i]``, and byte 0 is the first byte on the wire (the lowest TCP sequence).
AES blocks, round keys, the hash subkey H, GHASH values and tags use the same order, so FIPS 197 input byte i is bits
``[8i+7:8i]`` and GCM's leftmost bit of a block is bit 7 of byte 0. ``tkeep`` is contiguous from lane 0 and only the
last beat of a packet may be partial. Every interface but AXI4-Lite is synchronous to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk``
     - in
     - north
     - Core clock, 1.0 GHz (100 MHz in scan shift)
   * - ``lite_clk``
     - in
     - north
     - AXI4-Lite clock, 500 MHz, divide-by-2 of ``clk`` with rising edges on every second ``clk`` rising edge
   * - ``rst_n``
     - in
     - north
     - Core reset, active low
   * - ``lite_rst_n``
     - in
     - north
     - AXI4-Lite reset, active low
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - north
     - Scan shift enable (also the clock gates' test enable) and eight chains
   * - ``seg_tdata[127:0]``, ``seg_tkeep[15:0]``, ``seg_tlast``, ``seg_tuser[63:0]``, ``seg_tvalid``
     - in
     - west
     - Segment intake
   * - ``seg_tready``
     - out
     - west
     - Segment intake ready
   * - ``fetch_req_data[63:0]``, ``fetch_req_valid``
     - out
     - west
     - Gap fetch request
   * - ``fetch_req_ready``
     - in
     - west
     - Gap fetch request ready
   * - ``fetch_rsp_data[63:0]``, ``fetch_rsp_keep[7:0]``, ``fetch_rsp_last``, ``fetch_rsp_valid``
     - in
     - west
     - Gap fetch response
   * - ``fetch_rsp_ready``
     - out
     - west
     - Gap fetch response ready
   * - ``out_tdata[127:0]``, ``out_tkeep[15:0]``, ``out_tlast``, ``out_tuser[63:0]``, ``out_tvalid``
     - out
     - east
     - Ciphertext output
   * - ``out_tready``
     - in
     - east
     - Ciphertext output ready
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - both
     - north
     - AXI4-Lite, 12-bit address, 32-bit data, on ``lite_clk`` (no ``prot`` signals)

Descriptor
----------

The descriptor is carried in ``seg_tuser`` on the first beat of each packet and is ignored on the other beats.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [1:0]
     - Kind: 0 fresh segment, 1 retransmitted segment, 2 context load, 3 retransmission context
   * - [6:2]
     - Connection, 0 to 31
   * - [21:7]
     - Record offset of the first payload byte (0 is the first header byte of its record)
   * - [31:22]
     - Low 10 bits of the record number of the record that holds the first payload byte
   * - [63:32]
     - TCP sequence of the first payload byte

For a fresh segment the engine extends the low 10 bits of the record number to the full record number that lies
nearest the number of the record that holds the connection's next byte, within -512 to +511 of it. Record numbers never
go below 0. Where the nearest number would be negative, the low 10 bits are the record number (with the next byte in
record 0, low bits 600 give record 600, not 2^64 - 424).

Records
-------

A record is a 5-byte header (type 0x17, version 0x0303, big-endian length L) followed by L bytes, of which the first
L - 16 are plaintext and the last 16 are the tag placeholder. The host sends any value in the placeholder, and the
engine replaces it with the tag. L must lie between 17 and 16,640, so a record is L + 5 bytes on the wire. A segment
can start and end anywhere in a record and can hold any number of records. The engine reads each header from the
payload as it passes.

The GCM inputs of a record follow RFC 8446, sections 5.2 and 5.3. The additional data is the 5 header bytes. The nonce
is the connection's 12-byte static IV XORed with the 64-bit record number, big-endian and right-aligned. Data block k
(from 0) is encrypted with counter value k + 2, J0 has counter value 1, and H is E(K, 0). The tag is the GHASH of the
padded additional data, the padded ciphertext and the length block, XORed with E(K, J0).

Context load
------------

A context load (kind 2) sets up one connection. Its descriptor gives the connection and, in [63:32], the TCP sequence
at which a record starts. For a new key this is the key's first record, which has record number 0. Bits [21:7] and
[31:22] must be zero.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Beat
     - Contents
   * - 0
     - [95:0] static IV, [96] key size (1 for AES-256), [127:97] zero
   * - 1 to NR + 1
     - Round keys 0 to NR, expanded by the host (NR is 10 for AES-128 and 14 for AES-256)
   * - NR + 2
     - Optional. [63:0] full record number of the record that starts at the load's sequence, [127:64] zero

A load is therefore 12 or 13 beats for AES-128 and 16 or 17 beats for AES-256, all full, with ``tlast`` on the last.
Without beat NR + 2 the record at the load's sequence has record number 0. A load of any other length, or with a
partial beat, is malformed. The connection is then left unloaded and CONTEXT_MALFORMED is set.

The intake takes at most a load's first two beats and then holds ``seg_tready`` low until the payload FIFO is empty
and the cipher ring, GHASH unit and fetch port are idle, so no earlier segment is encrypted with the new key. The
engine then writes the round keys, computes H, sets the record context (next record number from beat NR + 2 or else 0,
record start at the load's sequence), invalidates the connection's eight checkpoints and marks the connection loaded.
The load's sequence becomes the connection's key start (section "Retransmission"). Packets behind the load wait until
this is done. A load never produces output. A good load is counted in CONTEXT_LOADS, and its connection's bit in
CONNECTIONS is set, within 30 ``clk`` cycles of the edge that takes its last beat. The connection's bit in CONNECTIONS
is cleared when the engine starts on the load, before any round key is written, and set when a good load finishes, so
a connection that is loaded again reads as unloaded while its load runs.

A connection whose key is already in use is loaded again with the same key and IV and with beat NR + 2. The stated
record number gives the nonce of the record at the load's sequence, and the low 10 bits in the descriptors of later
fresh segments are extended around it. A load without beat NR + 2 starts the record numbers at 0 and is therefore for
a new key only.

A connection that is loaded again in the middle of a record loses the GHASH state of that record, because the load
invalidates the checkpoints that hold it. The host must therefore load a connection only at a record boundary, or send
the rest of an interrupted record as retransmissions, which rebuild the state from the record start. A fresh segment
that starts inside a record (record offset above 0) needs a valid checkpoint of its connection with the same sequence
and the same record offset, and is otherwise sent as an error (CHECKPOINT_MISSING). A load is malformed only through
its beat count or a partial beat. The fields that should be zero are not checked.

Retransmission
--------------

Every retransmitted segment (kind 1) is preceded by a one-beat retransmission context (kind 3) with the same
connection and sequence in its descriptor, full ``tkeep`` and ``tlast`` set. The next packet on the intake must be that
segment. Otherwise both are errors.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of ``tdata``
     - Field
   * - [63:0]
     - Full record number of the record that holds the segment's first byte
   * - [95:64]
     - TCP sequence of that record's first header byte
   * - [110:96]
     - That record's size on the wire (L + 5)
   * - [111]
     - Zero
   * - [127:112]
     - The segment's payload length in bytes

The segment's own descriptor must agree with the context in record offset and low record number, and its payload
must have the stated length. A mismatch makes it an error (LENGTH_MISMATCH). A context that is not followed by its own segment sets
LENGTH_MISMATCH. A segment that follows it instead leaves as an error, another context that follows it is dropped too,
and a context load that follows it goes ahead normally.

Keystream comes from the counter alone. The segment reaches its first record's tag when its record offset plus its
stated length exceeds the record size less 16. In that case the engine takes the valid checkpoint of that record with
the highest record offset at or before the segment's, or else the record start with an empty accumulator, and fetches
the gap between that point and the segment. A gap of zero bytes needs no request. The header bytes of the first record
are hashed as they come in the gap, and are not checked. The gap bytes are encrypted and hashed but never sent. Records
that start inside the segment are hashed from their own start. A segment that ends before its first record's tag needs
keystream only. Header bytes of the first record that are in the segment itself are checked as in a fresh segment.
When the segment starts at the second length byte, that byte is checked together with the high byte of L from the
record size in the context.

A retransmission of a record that starts before the connection's key start sequence is refused
(RETRANSMIT_REFUSED), because the current key reuses the record numbers of the old one. The comparison uses TCP's
modulo arithmetic, which only holds within 2^31 bytes. Each connection therefore has a flag that is set when a good fresh segment ends at least 2^30 bytes past the key
start, counted modulo 2^32. A retransmission is refused when its record starts at least 2^31 bytes past the key start,
counted modulo 2^32, and the flag is clear.

Fetch port
----------

One gap request is outstanding at a time.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of ``fetch_req_data``
     - Field
   * - [31:0]
     - TCP sequence of the first gap byte
   * - [47:32]
     - Gap length in bytes, 1 to 65,535
   * - [52:48]
     - Connection
   * - [63:53]
     - Request tag, one higher than that of the last accepted request, and not cleared by reset

The response's first beat echoes the request word in ``fetch_rsp_data`` with ``fetch_rsp_last`` low. The following beats
carry the gap bytes, eight per beat with byte i in ``[8i+7:8i]``, contiguous ``fetch_rsp_keep`` and ``fetch_rsp_last``
on the final beat. A request is outstanding from the edge after the one that accepts it until it ends. A first beat that
differs from the outstanding request word in any bit is stale, and so is a first beat taken while no request is
outstanding. A stale response is discarded up to and including its last beat and counted in STALE_FETCH. A response with
fewer or more bytes than requested ends the request with GAP_SHORT. The request tag is not reset, so a response that was
left over from before a reset of ``rst_n`` matches none of the next 2,047 requests.

The time-out counts only the ``clk`` cycles in which the engine waits on the TX DMA. These are every cycle from the
first cycle of ``fetch_req_valid`` to the cycle in which the echo beat is handled (the cycle after the edge that takes
it), and after that every cycle that begins with an edge at which ``fetch_rsp_ready`` was high and no beat was taken.
The cycles in which the engine holds ``fetch_rsp_ready`` low, because a gap beat waits for the cipher ring, are not
counted, so FETCH_TIMEOUT need only cover the responder's own delays, whatever the length of the gap. A response beat
does not restart the count, which therefore limits the responder's total delay over the whole request.

The request ends with GAP_TIMEOUT in the first cycle that begins with the count at FETCH_TIMEOUT or above, but not
before the second cycle after the edge that accepts it. A beat taken at the edge that begins the ending cycle is not
used. A beat taken before that edge that still waits in the port, because a gap beat waits for the cipher ring, is
used. The request then ends in the cycle after the one in which that beat is handled, or is answered if the beat is its
last. Only a write of FETCH_TIMEOUT while the request is open can begin the ending cycle while such a beat waits. An echo beat is then stale and counts once in STALE_FETCH, and the rest of a response that has already started
is discarded without a count. The end of a request never ends the discard of a stale response, so a stale response
that is being discarded when the request ends is still discarded up to and including its last beat, and counts once.
A request that is accepted at its first edge and never answered therefore ends in the FETCH_TIMEOUT-th cycle after
that edge (the second for a FETCH_TIMEOUT of 1).

A presented request is never withdrawn, so a request that is never accepted is not ended. It is shown to software
instead. Counting the first cycle of ``fetch_req_valid`` as cycle 0, each cycle n from n = FETCH_TIMEOUT on in which the
request is still not accepted sets GAP_TIMEOUT in ERROR_STATUS at the edge that ends cycle n + 1. The bit therefore
reads 1 from the edge that ends cycle FETCH_TIMEOUT + 1, and a write of 1 does not clear it while the request waits.
Once the request is accepted it ends with GAP_TIMEOUT as above. A FETCH_TIMEOUT of 0 shows nothing.

Output
------

The output has the intake's packet format. Segments leave in intake order with the intake's ``tkeep`` and ``tlast``.
Context loads and retransmission contexts give no output. ``out_tuser`` carries the segment's descriptor on every beat,
unchanged except for the kind field. The kind is 0 or 1 as received while the segment is good and 3 from the beat at
which the segment is known to be an error. On the last beat it is 3 if any error was found. From that beat on the
payload bytes are zero, so plaintext never leaves. The transmit path must drop a segment that is marked on its first
or on its last beat.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Error
     - Bit
     - Cause
   * - UNLOADED
     - 0
     - Segment for a connection that is not loaded
   * - RETRANSMIT_REFUSED
     - 1
     - Retransmission of a record from before the key start
   * - LENGTH_MISMATCH
     - 2
     - Retransmission context and segment disagree, a context is not followed by its segment, or a retransmitted
       segment has no context of its own
   * - GAP_SHORT
     - 3
     - Fetch response with more or fewer bytes than requested
   * - GAP_TIMEOUT
     - 4
     - Fetch request that waited FETCH_TIMEOUT cycles on the TX DMA
   * - CONTEXT_MALFORMED
     - 5
     - Context load of the wrong length or with a partial beat (no output)
   * - CHECKPOINT_MISSING
     - 6
     - Fresh segment that starts inside a record (record offset above 0) with no valid checkpoint at its sequence and
       offset
   * - HEADER_BAD
     - 7
     - Record header with a type other than 0x17, a version other than 0x0303, or a length outside 17 to 16,640

Each error sets its bit in ERROR_STATUS. Only the first error of a segment sets a bit, and each packet that leaves as
kind 3 counts once in SEGMENT_ERRORS. The errors that are known before the first beat leaves are checked in the order
UNLOADED, LENGTH_MISMATCH, CHECKPOINT_MISSING, RETRANSMIT_REFUSED, GAP_SHORT and GAP_TIMEOUT, and such a segment leaves
as kind 3 from its first beat. HEADER_BAD is found as the header passes, at the type byte, a version byte or the second
length byte. A retransmitted segment that is longer than its stated length is an error from the beat that holds its byte
number "stated length" (counting from 0), and one that is shorter is an error on its last beat. A segment that is an
error writes back nothing, so its connection's record context, checkpoints and fresh-data flag stay as they were.

Bytes of ``out_tdata`` in lanes where ``out_tkeep`` is low are zero.

Resets
------

Both resets are active low and asynchronous at the port. Each is synchronized, for assertion as well as for release,
by two flip-flops of its own clock. The domain is in reset from the first clock edge at which its synchronizer output
is low until the first edge at which it is high again. Every handshake output of the domain is ANDed with the
synchronizer output, so no transfer completes at an edge at which the logic behind the port is in reset, and the
outputs change only just after a clock edge.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Every connection is unloaded. The FIFO, cipher ring, GHASH unit, fetch port and output are emptied. CONTROL,
       FETCH_TIMEOUT, ERROR_STATUS and the counters return to their reset values. ``seg_tready``,
       ``fetch_req_valid``, ``fetch_rsp_ready`` and ``out_tvalid`` are low. ``out_tkeep`` and ``out_tlast`` are 0
       from the reset until the first output beat, and ``out_tdata`` and ``out_tuser`` are undefined until then.
   * - ``lite_rst_n``
     - 4 ``lite_clk`` cycles
     - The AXI4-Lite handshake state is cleared and an access in progress is lost. No register and no engine state
       changes. ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready`` and ``axil_rvalid`` are low.

The minimum length covers two edges to pass the synchronizer and two more with the logic in reset. At that length
the registers are in reset for two or three ``clk`` edges.

The registers are in the ``clk`` domain, but they follow ``rst_n`` one ``lite_clk`` edge late. They are in reset at a
``clk`` edge at which the ``clk`` domain is in reset and was already in reset at the last ``lite_clk`` edge before it,
and they leave reset together with the rest of the ``clk`` domain. ``axil_awready``, ``axil_wready`` and
``axil_arready`` are low at the ``lite_clk`` edge after each ``lite_clk`` edge at which the ``clk`` domain is in reset,
so no address or data is taken at an edge at which the registers are in reset. A write whose address and data
have both been taken is passed to the ``clk`` domain only at a ``lite_clk`` edge at which the ``clk`` domain is out of
reset, and ``axil_bvalid`` rises at that edge. The write takes effect at the next ``clk`` edge, at which the registers
are never in reset. A write whose ``axil_bvalid`` rises before the registers enter reset has therefore taken effect
and is reset with them, and a write that has not been passed when the ``clk`` domain enters reset takes effect, and is
answered, after the reset. A read
returns the registers as they are at the edge that samples them, which can be their reset values. ``rst_n`` does not
hold ``axil_bvalid`` or ``axil_rvalid``.

A write that has reached the ``clk`` domain when ``lite_rst_n`` alone is asserted takes effect even though its response
is lost. An address or data beat on its own is lost with the reset. A packet cut by ``rst_n`` is never completed. The
TX DMA must restart with a first beat, and the transmit path must discard the partial output packet.

After a reset, a port can complete its first transfer at the edge below. Edge C is the first ``clk`` edge at which
the ``clk`` synchronizer output is high again, and edge L the first ``lite_clk`` edge at which the ``lite_clk``
synchronizer output is high again. A port that a reset does not hold keeps transferring through it. The fetch request
and the output carry only work of segments taken after ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Port
     - After ``rst_n`` alone
     - After ``lite_rst_n`` alone
     - After both
   * - Segment intake
     - The ``clk`` edge after a write of 1 to CONTROL takes effect
     - Not held
     - As after ``rst_n`` alone
   * - Fetch request, fetch response and output
     - C
     - Not held
     - C
   * - AXI4-Lite address and data
     - The second ``lite_clk`` edge at or after C
     - L
     - The later of the two
   * - AXI4-Lite responses
     - Not held
     - After a request
     - After a request

Registers
---------

Addresses are byte addresses of 32-bit words. ``axil_wstrb`` is ignored, so a write always writes the whole word.
Every register lives in the ``clk`` domain and is reset by ``rst_n``, one ``lite_clk`` edge after the rest of the
domain (section "Resets").

.. list-table::
   :header-rows: 1
   :widths: 10 20 15 15 40

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ID
     - RO
     - 0x6B746C73
     - Block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0x0
     - [0] enable. While it is 0, ``seg_tready`` is low before the first beat of each packet, and a packet in
       progress completes.
   * - 0x008
     - FETCH_TIMEOUT
     - RW
     - 0x1000
     - [15:0] time-out of a gap request in ``clk`` cycles of waiting on the TX DMA, 0 for none
   * - 0x00C
     - ERROR_STATUS
     - RW1C
     - 0x0
     - Sticky error bits [7:0], as in the error table
   * - 0x010
     - SEGMENTS_IN
     - RO, write clears
     - 0x0
     - Kind 0 and kind 1 packets accepted, counted at the first beat
   * - 0x014
     - SEGMENTS_OUT
     - RO, write clears
     - 0x0
     - Packets sent, counted at the last beat
   * - 0x018
     - RETRANSMITS
     - RO, write clears
     - 0x0
     - Kind 1 packets accepted, counted at the first beat
   * - 0x01C
     - SEGMENT_ERRORS
     - RO, write clears
     - 0x0
     - Packets sent as kind 3, counted at the last beat
   * - 0x020
     - CONTEXT_LOADS
     - RO, write clears
     - 0x0
     - Context loads finished, good or malformed
   * - 0x024
     - FETCH_REQUESTS
     - RO, write clears
     - 0x0
     - Gap requests sent, counted at acceptance
   * - 0x028
     - STALE_FETCH
     - RO, write clears
     - 0x0
     - Stale fetch responses discarded
   * - 0x02C
     - CONNECTIONS
     - RO
     - 0x0
     - Bit n is set while connection n is loaded

The counters are 32 bits wide and wrap. A write to ID or CONNECTIONS answers OKAY and changes nothing. Bits that the
table does not list (CONTROL [31:1], FETCH_TIMEOUT [31:16] and ERROR_STATUS [31:8]) read as 0 and ignore writes. Any
other address reads as 0 and answers SLVERR, and a write to it changes nothing. Good accesses answer OKAY.

The whole 12-bit address is decoded, so an address that is not word aligned answers SLVERR. A write takes effect at the
``clk`` edge that ends the cycle in which ``axil_bvalid`` rises. A read returns the registers as they were one ``clk``
cycle before the ``lite_clk`` edge that samples them, which is the first ``lite_clk`` edge after the edge that accepts
the read address.

Where requests meet on one register, the outcome is fixed. A counted event and a clearing write in the same ``clk``
cycle leave the counter at 0. A counted event at a port belongs to the ``clk`` cycle that begins at the edge of its
handshake. STALE_FETCH is the exception, because a response beat is handled in the cycle after the edge that takes it
and counted a cycle later. A stale response therefore belongs to the cycle that begins at the edge after the one that
takes its first beat. An error event and a write of 1 to the same ERROR_STATUS bit in the same cycle leave the bit set.
A write needs both its address and its data, which can arrive in either order or together, and its response follows. A
read and a write can be in progress together, and their order is free. A read that meets a write to the same register
returns either the old or the new value.

Each write reaches the ``clk`` domain as a single ``clk`` pulse, and each read samples the ``clk``-domain register over
a one-cycle path, so no event is lost between ``lite_clk`` edges.
