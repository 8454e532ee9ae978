Rodeo-KTLS specification
========================

Rodeo-KTLS is the inline kTLS transmit engine of a 200G SmartNIC. It encrypts the TLS 1.3 records of a TCP transmit
stream with AES-128-GCM or AES-256-GCM as the segments pass from the TX DMA to the transmit path, and it rebuilds the
tag of a retransmitted segment from GHASH checkpoints and gap bytes fetched from the TX DMA. It is hardened as one flat
ASAP7 macro, ``rodeo_ktls``, at 1.0 GHz, with seven SRAM macros. The chip places 16 instances, eight for each 100G
port, so area and the fixed clock matter more than the peak rate of one copy.

What is seen at the ports and registers is given in the interface page. This page describes how the block is built.

Data flow
---------

A segment enters on the west edge with its descriptor on the first beat. The intake writes the payload into the
payload FIFO and passes the descriptor to the record tracker, which reads the connection state. The counter generator
turns the record number, the static IV and the byte offset into counter blocks, XORs them with round key 0 and injects
them into the cipher ring. Before it injects a block, the generator reserves an entry for the block's keystream in the
keystream buffer, and every block carries a sequence number of its stream.

Blocks of the two key sizes finish out of order, because an AES-128 block injected after an AES-256 block leaves the
ring first, and a finished block cannot wait in the ring. The keystream buffer therefore releases keystream in issue
order, and it never overflows under backpressure because its entries are reserved ahead. The alignment unit rotates
the keystream to the segment's byte lanes, XORs it with the payload as the payload leaves the FIFO, passes header
bytes through and writes the tag over the 16 placeholder bytes at the end of each record. A second rotator builds
record-aligned ciphertext blocks for the GHASH unit. The ciphertext leaves on the east edge in the intake format.

The generator has the next segment's state ready at a segment boundary, so the ring does not idle between segments.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Modules
     - Function
   * - Intake and output
     - ``ktls_intake``, ``ktls_egress``
     - Skid buffers, descriptor decoding, context-load and retransmission-context parsing
   * - Record tracker
     - ``ktls_tracker``
     - Connection state, checkpoints, record-number extension, retransmission, fetch port
   * - Counter generator and alignment
     - ``ktls_ctr_gen``, ``ktls_align``
     - Counter blocks, whitening, keystream buffer, byte rotation, XOR, tag insertion
   * - Cipher ring
     - ``ktls_ring``, ``ktls_round_stage``
     - ``ROUND_STAGES`` AES round stages with their round-key SRAMs
   * - GHASH unit
     - ``ktls_ghash``
     - Digit-serial GF(2^128) multiply-accumulate with a fresh and a retransmit accumulator
   * - Payload FIFO
     - ``ktls_payload_fifo``
     - 128 beats in two 128x64 register files
   * - Registers
     - ``ktls_axil_regs``
     - AXI4-Lite access to the control registers, counters and error status

SRAMs, register files, clock gates and reset synchronizers are used only through the wrappers ``ktls_sram_*``,
``ktls_rf_128x64``, ``ktls_clock_gate`` and ``ktls_reset_sync``.

Cipher ring
-----------

The ring has ``ROUND_STAGES`` stages (2 in this design). Each stage computes one full AES round a cycle: SubBytes,
ShiftRows, MixColumns (bypassed in the final round) and AddRoundKey. The S-box is a table that synthesis maps, about 10
gate levels deep, because a composite-field S-box of about 16 levels does not fit a 1 ns round at the slow corner. A
block recirculates until it has done 10 or 14 rounds. New blocks enter only at stage 0, in a cycle in which the slot
arriving from the last stage is empty or leaving. At two stages rounds 10 and 14 both fall on the last stage, so every
block leaves there and at most one block leaves a cycle. Every block carries a tag (stream, sequence number,
connection, round count, key size and block kind), so both key sizes and both streams mix freely.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - ``ROUND_STAGES``
     - AES-128
     - AES-256
     - Key macros
   * - 2
     - 1 block / 5 cycles (25.6 Gb/s)
     - 1 / 7 (18.3 Gb/s)
     - 2
   * - 3
     - 3 / 12 (32.0 Gb/s)
     - 3 / 15 (25.6 Gb/s)
     - 3

One stage would give sixteen copies only 146 Gb/s for AES-256, so it is not offered.

Each stage owns a 256x128 key SRAM holding eight slots for each of 32 connections. Stage s holds the keys of the
rounds r with (r - 1) mod ``ROUND_STAGES`` = s, at address {connection, (r - 1) / ``ROUND_STAGES``}. The key address is
formed from the tag in the preceding stage and presented a cycle ahead, so the key arrives early in the cycle and
meets only the final XOR while SubBytes starts from the state register. Both key SRAM ports are busy every cycle when
the ring is full, so round key 0 is kept in the connection state and applied in the generator.

Keys arrive expanded in the context load. The ring computes H = E(K, 0) once after each load. E(K, J0) is computed once
per record, issued directly after the record's last keystream block. When a segment's first beat already holds tag
bytes, this order lets GHASH finish the record's last blocks while J0 is still in the ring.

GHASH unit
----------

The multiplier is digit-serial with a 64-bit digit, so a 128-bit multiply takes two multiplier cycles (see
"Multiplication in GF(2^m): area and time dependency/efficiency/complexity analysis" and the hardware architectures
section of "Finite Field (Galois) Arithmetic"). The 128 x 64 partial-product array feeds a registered 191-bit product,
and the accumulate is a one-cycle loop that shifts by x^64, reduces by x^128 + x^7 + x^2 + x + 1 and XORs into the
128-bit state. One multiplier serves two accumulators, fresh and retransmit, each with its own H, interleaved cycle by
cycle. One accumulator takes three cycles a block (Y xor C, product, accumulate), which covers the ring's five cycles a
block.

The fresh accumulator is saved in the checkpoint SRAM at the end of every fresh segment and reloaded from there by the
next fresh segment of that connection, so the checkpoints are also the running state. A partial block is saved folded
in, as Y xor C with the multiply still pending, which is exact because the missing bytes are zero. A segment boundary
inside the header folds the partial additional data the same way. A boundary at or inside the tag stores the finished
tag, with E(K, J0) applied, so the next segment sends the rest of the tag without keystream and the GHASH value is
never exposed.

Record tracker and retransmission
---------------------------------

The connection state SRAM (64x256) holds two words for each connection, word A at the even address and word B at the
odd one.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Word
     - Bits
     - Contents
   * - A
     - [127:0]
     - Counter base of the current record: round key 0 XORed with the record's nonce in bytes 0 to 11
   * - A
     - [191:128]
     - Record number of the current record
   * - A
     - [223:192]
     - Sequence of the latest checkpoint
   * - A
     - [239:224]
     - Size state at the latest checkpoint
   * - A
     - [254:240]
     - Record offset of the latest checkpoint
   * - A
     - [255]
     - Latest checkpoint valid
   * - B
     - [127:0]
     - H
   * - B
     - [159:128]
     - Sequence at which the key's first record starts
   * - B
     - [162:160]
     - Slot of the latest checkpoint
   * - B
     - [163]
     - Fresh-data flag
   * - B
     - [255:164]
     - Zero

The current record is the one that holds the connection's next byte. A size state with bit 15 set gives the record's
size on the wire (L + 5) in bits [14:0]. With bit 15 clear the size is not yet known, and bits [7:0] hold the header's
high length byte when the checkpoint falls after it.

A segment reads word A and then word B. Word A goes straight into the segment context that the counter generator
reads, so the generator only XORs in the block counter. Its latest-checkpoint fields let a fresh segment that
continues from the newest checkpoint start without a search. A good fresh segment writes both words back at its end. A
context load writes word A with no valid checkpoint, the record number of its last beat (0 when the load has no such
beat) and round key 0 XORed with the static IV and that record number, and word B with H, its own sequence as the key
start, a clear flag and slot 7, so the first write-back goes to slot 0.

The valid and key-size bits of the 32 connections are flip-flops, so ``rst_n`` unloads every connection at once. The
checkpoint SRAMs hold eight checkpoints for each connection: a 128-bit accumulator in the 256x128 macro, and in the
256x64 macro its sequence [31:0], record offset [46:32], size state [62:47] and valid bit [63].

The descriptor carries only the low 10 bits of the record number. This is enough for fresh segments, whose record the
tracker follows, and the tracker extends it from the connection's current record. It is not enough for a
retransmission, which can lie more than 1,023 records back, so every retransmitted segment is preceded by a
retransmission context with the full record number and the record's start and length.

A segment that cannot be encrypted correctly is sent with kind 3 and its payload zeroed, so the transmit path can drop
it. It is never sent as plaintext, and the error is counted and flagged. A context load waits until the payload FIFO is
empty and the ring, the GHASH unit and the fetch port are idle.

Ordering and stalls
-------------------

The tracker handles one packet at a time, in intake order. A segment's connection-state write-back ends before the
tracker reads state for the next packet, so a fresh segment never reads state that the previous segment of its
connection has yet to write. Checkpoints are saved and reloaded by the alignment unit in the order of the work
units, so a reload always follows the save before it. A retransmission, and a fresh segment that must search all eight
checkpoints, waits until every earlier segment has left the engine, so no checkpoint in use can be overwritten. A
context load waits until the payload FIFO is empty and the ring, the GHASH unit and the fetch port are idle.

These rules were checked before the RTL in two Murphi models of the record tracker, one of the messages between the TX
DMA, the engine and the fetch responder, and one of the tracker's read-modify-write pipeline over its tables, cycle by
cycle. ``make model`` runs them. Their sizes, the properties checked, what they leave out, and the cases that the
testbench takes from them are given in the record tracker protocol models document. For release 1.1 the message
model takes a fetch response beat by beat through the discard flag, and it checks that a stale response counts once
and that a request left unaccepted past its time-out shows GAP_TIMEOUT.

Fetch port
----------

The fetch port (``ktls_fetch_port``) presents the gap request that the decide step registers and passes the gap to
the record walker in 16-byte beats. What is seen at its pins, including the time-out, is given in the interface page
(section "Fetch port"). Every response beat is registered at the pins and handled in the next cycle.
``fetch_rsp_ready`` comes straight from a register and is low only while a gap beat waits for the cipher ring. After
the edge that accepts a request the port spends one cycle before it looks for the echo beat, so the handshake, the
time-out count and the response beats keep their order at the pins.

The time-out counter is cleared while the port is idle and counts the cycles in which the port waits on the TX DMA.
A request ends with GAP_TIMEOUT once it has been accepted and the count has reached FETCH_TIMEOUT. After a failure
the rest of the gap is delivered as zero beats marked as errors. A beat that the input register kept at the last edge
holds the time-out off until it is handled, because it was taken before the ending cycle. The count stands still
while a beat waits, so only a write of FETCH_TIMEOUT can bring the time-out on in such a cycle. One flip-flop keeps
the previous value of the register that drives ``fetch_rsp_ready`` low for this.

A stale response is dropped with a discard flag, which a stale echo beat sets and the response's last beat clears. The
beats in between are neither counted nor used. When a request ends in the middle of its own response, the flag is set
for the rest of that response. The end of a request never clears the flag. Its next state is the value that the beat
logic gives, or-ed with the time-out's own set, so a stale response that is being discarded when the request times out
is still discarded up to its last beat and counts once in STALE_FETCH.

A request that the TX DMA does not accept stays presented, because a valid request is never withdrawn, and its count
runs on. From the count of FETCH_TIMEOUT on, the port raises its registered time-out event in every cycle until the
request is accepted. This is the event that sets GAP_TIMEOUT in ERROR_STATUS when a request ends, so no register is
added, and it wins over a write of 1 to the bit. A FETCH_TIMEOUT of 0 turns off both the time-out and this flag.

Control path stages
-------------------

The tracker sets up a segment in the steps below. A fresh segment that continues from its latest checkpoint, or that
belongs to an unloaded connection or follows a retransmission context that is not its own, starts its walk at the end
of the set-up step. A fresh segment at a record start, and a retransmission that is refused or needs keystream only,
starts at the end of the prepare step. A segment that searches the checkpoints starts at the end of the decision step.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Step
     - Cycles
     - Work
   * - Read word A
     - 1 or more
     - Descriptor held, word A address presented once one of the two segment contexts is free
   * - Read word B
     - 1
     - Word A into the generator's segment context, latest-checkpoint compares and walk distances registered,
       word B address presented
   * - Set up
     - 1
     - H into the alignment unit's segment context, key start, slot and flag held
   * - Extend
     - 1
     - Record number extended, or taken from the retransmission context, and the generator's segment context moved
       to that record
   * - Prepare
     - 1
     - Retransmission checked, walk started where no search is needed
   * - Wait
     - 1 or more
     - Until the engine is idle
   * - Search
     - 10
     - Slot s - k (s the latest slot) read at step k, compared on the SRAM output at step k + 1 and taken at
       step k + 2
   * - Gap
     - 1
     - Gap length and walk distances registered
   * - Decide
     - 1
     - Walk started, fetch request registered
   * - Walk
     - One per work unit
     - Record walker runs
   * - Write-back
     - 4
     - Good fresh segments only: record number at the segment end in two steps, then words A and B

The other units of the control path have these stages and depths at two round stages.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Stages
   * - Record walker
     - One work unit a cycle. An intake beat is popped and written into the payload FIFO from a register in the
       cycle after its last unit, and the walker makes no unit in that cycle, so every intake beat takes one cycle
       more than its units and the walker takes at most one intake beat every two cycles. Gap beats have no such
       cycle.
   * - Unit queue
     - 8 entries. A unit written into an empty queue is at the counter generator's head in the next cycle, and the
       alignment unit sees an entry in the cycle after the generator has passed it.
   * - Keystream buffer
     - ``ROUND_STAGES`` + 2 entries rounded up to a power of two, one for each ring slot and two finished blocks:
       4 at two stages and 8 at three. A block from the ring is written at the end of its output cycle and can be
       released in the next cycle.
   * - Alignment unit
     - A GHASH operation waits at least one cycle in its own register, and a new one is issued only into an empty
       register. The GHASH idle flags are registered, so a stream counts as settled one cycle after the GHASH unit
       reports it idle. The checkpoint reload at a segment start, the accumulator clear at a record start, the tag
       unit that applies E(K, J0) and the checkpoint save at a segment end wait for a settled stream. The checkpoint
       address comes from the unit alone, the save address on a segment-end unit and the reload address otherwise.
   * - Payload FIFO
     - One word read ahead. A word written at one edge is read in the next cycle at the earliest and is in the head
       register two edges after its write. A new read is issued only when the head register is free or popped, so
       the FIFO gives at most one beat every two cycles.
   * - Output
     - Output register and one skid register, the only registers that ``out_tready`` reaches. ``out_tkeep`` and
       ``out_tlast`` are reset to zero, ``out_tdata`` and ``out_tuser`` are not.

One beat every two cycles is 64 Gb/s, well above the ring's rate at either key size.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 25 10 35

   * - Role
     - Kit macro
     - Count
     - Wrapper instance
   * - Round keys, one per stage
     - fakeram_256x128
     - 2
     - ``u_key_sram``
   * - Connection state
     - fakeram7_64x256
     - 1
     - ``u_conn_sram``
   * - Checkpoint accumulators
     - fakeram_256x128
     - 1
     - ``u_ckpt_acc_sram``
   * - Checkpoint metadata
     - fakeram_256x64
     - 1
     - ``u_ckpt_meta_sram``
   * - Payload FIFO, bytes 0 to 7 and 8 to 15
     - fakeregfile_128x64
     - 2
     - ``u_fifo_rf_low``, ``u_fifo_rf_high``

All are single-port except the register files, which have one read and one write port. The kit's Liberty for these
macros is typical only and sign-off derates them by 10%, so every figure that rests on them is an estimate. The kit
ships no usable simulation model for fakeram7_64x256 or the register file, so the project keeps its own models of all
four macros in ``sim/``. Read data appears after the edge that samples the address and is undefined after a cycle
without an enable, so the logic captures it in that cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 45 25

   * - Name
     - Kind
     - Function
     - Shift mode
   * - ``clk``
     - Clock
     - Core, 1.0 GHz
     - 100 MHz
   * - ``lite_clk``
     - Clock
     - AXI4-Lite, 500 MHz, rising on every second ``clk`` rising edge
     - 100 MHz
   * - ``rst_n``
     - Reset
     - ``clk`` domain, active low
     - Held high
   * - ``lite_rst_n``
     - Reset
     - ``lite_clk`` domain, active low
     - Held high
   * - ``scan_en``
     - Test
     - Scan shift enable and clock-gate test enable
     - 1

Both clocks are created at their ports and timed together, so paths between them are ordinary one-cycle paths of
1 ns. The ``lite_clk`` tree is built to the insertion delay of the ``clk`` tree, so the chip balances one figure and
the paths between the clocks keep the 80 ps skew target. Counters and sticky error bits live in the ``clk`` domain,
because a one-cycle ``clk`` event can fall between two ``lite_clk`` edges.

Each reset is synchronized for assertion and release by two flip-flops without an asynchronous clear. An asynchronous
assertion would reach the flip-flops of one domain at different times and could corrupt registers of the running
domain that they feed over the 1 ns paths, and it would move the handshake outputs outside their port budgets. Every
flip-flop but the synchronizers resets synchronously, because the ASAP7 scan flip-flop has no asynchronous reset.

The AXI4-Lite ready outputs must come from ``lite_clk`` flip-flops to meet their 1.1 ns output budget, so they are
gated by a ``lite_clk`` copy of the ``clk`` reset, which rises at the first ``lite_clk`` edge at which that reset is
high. The registers take the
``clk`` reset ANDed with that copy, so they enter reset only after the readies have fallen, and a write passed to the
``clk`` domain at a ``lite_clk`` edge with the ``clk`` reset low lands at the next ``clk`` edge, before them. A write
launched at the ``lite_clk`` edge after which the first synchronizer stage has seen ``rst_n`` low still lands and is
then reset with the registers. Keeping its value would need either that stage's output, which feeds only the second
stage, to hold the launch, or an effect after the reset, later than the cycle in which ``axil_bvalid`` rises.

The modes are ``func`` and ``shift``. Scan replaces every flip-flop but the synchronizers, in eight chains stitched by
location, with the ``lite_clk`` flip-flops on their own chain.

Floorplan
---------

The outline is a rectangle whose width is 1.0 to 1.2 times its height, sized for 56% utilization. The plan's first
outline follows from about 7,000 um2 of standard cells with scan and 7,034 um2 of macros (three 256x128 macros of
1,404 um2, one 256x64 of 702 um2, one 64x256 of 1,556 um2 and two register files of 281 um2), which give a core of
about 25,100 um2, or 167 x 150 um. The outline is fixed at RTL freeze from the first synthesis.

.. code-block:: text

             N: axil_  clk lite_clk rst scan
      +------------------------------------------------+
      | CKPT128 CKPTMETA CONN64x256   GHASH    regs    |
    W | tracker      counter gen               align  | E
    seg_ intake                 ring logic      out regs out_
    fetch_              KEY0 >   < KEY1    FIFO RF x2   |
      +------------------------------------------------+

Macros stand upright with their pin edge facing the logic that they serve and sit flush with the north or south core
edge, away from the west and east edges, which carry the streaming pins. The two key SRAMs stand on the south edge in
the middle, facing each other across about 50 um of ring logic. The checkpoint SRAMs and the connection-state SRAM
stand on the north edge in the west half, around the tracker. The connection-state SRAM has a data pin on every M4
track over two 12 um bands, so its pin edge gets a channel of at least 12 um, and each 256x128 pin edge gets at least
8 um. The register files stand stacked at the south-east with their pins facing the alignment and output registers.
Each east data pin sits within one track of its west partner, so the payload bus crosses the block straight.

Power, clock tree and threshold voltage
---------------------------------------

The grid has M1 rails, M5 and M7 vertical straps and M6 horizontal straps, with M5 straps over every macro to reach
its M4 supply straps. Signals use M1 to M7, because M8 and M9 carry the chip grid. Static IR drop is analysed with
feeds where the chip's M8 straps cross the block's M7 straps, with the macros at 2.0 mW (256x128 and 64x256) and
1.0 mW (the others).

The clock tree is built from the middle of the north edge with an M5 wire model and double-spaced trunks. The SRAM clock
pins are joined to the register tree, for at most 350 ps of insertion delay and 80 ps of skew. Clock gates sit on the
ring slots, the GHASH accumulators, the context registers and the register file. LVT is the main threshold voltage,
and SLVT is used only where paths need it, at most 35% of cells.

Sizes and margins
-----------------

Throughput at two stages is 128 bits every 5 cycles for AES-128 (25.6 Gb/s) and every 7 cycles for AES-256
(18.3 Gb/s). A full record of 16,384 plaintext bytes plus the content-type byte is 1,025 data blocks and one J0 block,
and in 1,448-byte segments about eleven segment boundaries fall inside a block, whose keystream is generated again in
the next segment. That gives about 1,037 ring blocks a record, or 5,185 cycles for AES-128 (25.3 Gb/s) and 7,259 for
AES-256 (18.06 Gb/s). The targets of 25.0 and 17.9 Gb/s leave about 60 cycles a record for everything else, so the
ring must not idle at segment or record boundaries.

First-beat latency
^^^^^^^^^^^^^^^^^^

The slowest fresh AES-256 segment into an idle engine has a first beat that holds the end of block n-1, a one-byte
block n and the first tag bytes. Its first output beat needs the tag, so the latency runs through two ring passes.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Connection-state reads, word A then word B
     - 2
   * - Tracker checks on word A, record walker loaded
     - 1
   * - First work unit written
     - 1
   * - Counter generator injects block n-1 (block n follows a cycle later)
     - 1
   * - Ring, block n-1 (J0 takes its slot as it leaves)
     - 14
   * - Ring, J0
     - 14
   * - Keystream buffer write
     - 1
   * - Tag computed, rotated and merged into the beat, output register
     - 1
   * - Total
     - 35

GHASH finishes the last blocks and the length block while J0 is in the ring. The alignment unit sees the stream
settled two cycles before E(K, J0) can be released from the keystream buffer, so GHASH is not on this path even with
its idle flags registered. The payload beat reaches the head of the payload FIFO long before the tag, and the walker's
pop cycle follows the beat's last unit, so neither is on the path either.

The limit is 38 cycles. The testbench measures 36 cycles for this case, one cycle over the budget of 35. The budget
counts to the edge that loads the output register, and the testbench counts to the next edge, at which it takes the
beat with ``out_tready`` high. Both figures are within the limit.

Ring size
^^^^^^^^^

``ROUND_STAGES`` is 2. The ring synthesizes to about 21,700 cells at two stages and 32,700 at three. Two stages meet
both throughput targets, and three would add about 11,000 cells for no gain in either.

Block size
^^^^^^^^^^

The first plan estimated about 50,000 placed cells. The planned size was corrected at first synthesis to the size
measured at two round stages. The ring and the GHASH unit came within 25% of their estimates, while the record
tracker, the work unit queue and the alignment unit came to several times theirs (run r1). The specification's ceiling on the planned size is 100,000 cells. Synthesis of the current RTL (run r11) gives
80,574 cells besides the seven macros:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Unit
     - Cells
   * - GHASH unit (``u_ghash``), of which 17,985 in the digit multiplier
     - 21,825
   * - Cipher ring (``u_ring``), of which 19,104 in the 32 S-boxes
     - 21,665
   * - Record tracker (``u_tracker``), with the record walker
     - 13,471
   * - Alignment unit (``u_align``)
     - 10,147
   * - Register block (``u_regs``)
     - 2,088
   * - Counter generator (``u_ctr_gen``)
     - 1,833
   * - Fetch port (``u_fetch_port``)
     - 1,604
   * - Keystream buffer (``u_keystream_buffer``)
     - 1,439
   * - Intake, unit queue, payload FIFO control, egress and the top level, flattened by synthesis
     - 6,502
   * - Total
     - 80,574

The clock tree, scan, port buffers and timing repair bring the placed design to about 88,000 cells.

Port budgets
^^^^^^^^^^^^

At 1.0 GHz with 30 ps of setup uncertainty, a west input with a 450 ps budget leaves about 520 ps for the wire and the
first register's setup, and a west output with 500 ps leaves about 470 ps for the clock-to-output and the wire. The east
budgets of 400 ps leave about 570 ps. The intake and output registers therefore sit next to their pins, and the bus
between them crosses the block straight.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Content
   * - 1.0
     - The signed-off database of run r11 and its hand-off views
   * - 1.0.1
     - The SDC views of release 1.0 written again from its database. The writer listed the derates of library cells
       in an order that depended on the session, and it now sorts them by cell name. The design and the other views
       are unchanged.
   * - 1.1
     - Three errata of release 1.0 corrected by a logic ECO on its routed database
   * - 1.2
     - The five faults of release 1.1 repaired in the RTL, and Liberty models whose setup and hold arcs carry the 5%
       on-chip variation, laid out again from the repaired sources on the same outline
   * - 1.2.1
     - The Liberty models of release 1.2 written again from its database, with an early model at each corner that
       gives the earliest clock-to-output of each output for the chip's hold analysis. The design and the other views
       are unchanged.

The errata of release 1.0 are all in the fetch port and the testbench. The time-out cleared the discard flag, so a
stale echo beat handled in the cycle of a time-out was counted twice in STALE_FETCH, and a time-out cut short the
discard of a stale response that was running, whose next beat was then handled as a first beat. A request that the TX
DMA never accepted stopped the engine with nothing visible to software. The testbench compared an unexpected gap
request only with the last four of a connection's eight checkpoints. In release 1.1 the fetch port follows the rules
of section "Fetch port" above, and the testbench compares all eight checkpoints.

Release 1.1 was a logic ECO on the routed database of release 1.0. Its scripts and patches stay in ``eco/``, outside
the build, and run at the commit that the README names. make builds and lays out the sources in ``rtl/`` and ``tb/``.
