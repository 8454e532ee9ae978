Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who had only the requirements and the
plan. Each finding below came with a failing case, and the plan was changed as stated. A second review of the plan
added the cases D1 to D6. The rows from E1 on belong to release 1.1, a functional ECO of the signed-off layout. They
hold the errata of release 1.0 in the fetch port and the testbench, and the findings of the review of the ECO plan.
The test or run named in the last column is a run of the top-level testbench (``tb/rodeo_ktls_tb.sv``) unless it
says otherwise. For the E rows it is the testbench with the release 1.1 patch (``eco/bench.patch``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 31 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An AES-256 block injected at t and an AES-128 block at t+1 leave the ring at t+13 and t+10, so keystream is
       applied to the wrong bytes, and a finished block is lost while ``out_tready`` is low.
     - Serious
     - Keystream buffer in the alignment unit, an entry reserved before each injection, a sequence number in each
       block's tag, release in issue order.
     - ``test=backpressure``: mixed key sizes back to back with ``out_tready`` stalls
   * - R2
     - A retransmission of a segment that holds the end of record R and the start of R+1 arrives when the record
       context and all checkpoints lie in R+2, so the tracker cannot tell whether the tag is reached.
     - Serious
     - A one-beat retransmission context before every retransmitted segment gives the full record number and the
       record's start and length.
     - ``test=retransmit``: that case and a re-segmented retransmission into an old record
   * - R3
     - A one-cycle error event launched on a ``clk`` edge that is also a ``lite_clk`` edge is not sampled, so about
       half of single events are lost.
     - Serious
     - Counters and sticky bits in the ``clk`` domain, read over the 1 ns paths, writes turned into single ``clk``
       pulses.
     - ``test=registers``; unit bench ``tb/unit/axil_regs_tb.sv``
   * - R4
     - With 23-byte records, a retransmission of record 0 after 17 segments extends its 10-bit record number to 1,024
       and reuses that record's nonce.
     - Serious
     - Full 64-bit record number in the retransmission context, and refusal of records from before the key start.
     - ``test=retransmit``: that case, and old-key data after a context load
   * - R5
     - A context load for connection 3 finds the ring and GHASH idle while a segment of connection 3 still waits in
       the FIFO, so the rest of the segment is encrypted with the new key.
     - Serious
     - A context load waits until the FIFO is empty and every unit is idle.
     - ``test=context``: that case with ``out_tready`` low for 500 cycles
   * - R6
     - ``rst_n`` falls just after an edge with ``seg_tvalid`` and ``seg_tready`` high, and the next edge completes a
       transfer into logic that is being cleared.
     - Serious
     - Every handshake output is gated by its domain's synchronizer output.
     - ``test=resets``: each reset in every phase of a transfer
   * - R7
     - A lost gap response blocks the output for ever, and a late response from before ``rst_n`` is taken as the next
       request's gap.
     - Serious
     - The first response beat echoes the request word, unmatched responses are discarded, and a time-out ends a
       request.
     - ``test=fetch``: a lost response and a stale one after ``rst_n``
   * - R8
     - One round stage holds keys for only 16 connections, and the rates at 1 and 3 stages were wrong.
     - Serious
     - Rate table corrected, and the choice limited to 2 or 3 stages.
     - Synthesis cell count at 2 stages (run record of the first synthesis); unit bench ``tb/unit/ring_tb.sv`` at 2
       and 3 stages
   * - R9
     - With both clocks created at ports, the crossings check treats them as unrelated, and a small ``lite_clk`` tree
       puts 200 ps of skew on the paths between them.
     - Serious
     - The clocks are declared related, and the ``lite_clk`` tree is built to the ``clk`` tree's insertion delay.
     - Sign-off crossings check, and the project's insertion and skew script over both clocks
   * - R10
     - The slowest first-beat case (end of a block, a short last block and tag bytes in the first beat) was not the
       one measured.
     - Serious
     - A cycle budget per unit, and the directed latency run includes that case.
     - ``test=latency``: ``FIGURE aes256_first_beat_cycles``
   * - R11
     - The cell and area estimates were low, at about 57,000 placed cells.
     - Minor
     - Recount in the plan, 167 x 150 um first outline, registered 191-bit product.
     - First synthesis count, recorded in the run record
   * - R12
     - The throughput targets leave about five ring cycles a segment.
     - Minor
     - The generator has the next segment's state ready, and the workload has a single-connection phase.
     - ``test=workload``: ``FIGURE aes128_gbps`` and ``FIGURE aes256_gbps``
   * - R13
     - The south row of macros and the connection-state pin edge were too tight.
     - Minor
     - The connection-state and checkpoint SRAMs move to the north row, the register files are stacked, and pin-edge
       channels of 12 um and 8 um are kept.
     - Floorplan check ``scripts/check_floorplan.tcl``
   * - R14
     - A composite-field S-box misses the 1 ns round at the slow corner.
     - Minor
     - Table S-box.
     - Placed timing at the slow corner
   * - R15
     - A segment boundary exactly at the first tag byte leaves the next segment without E(K, J0).
     - Minor
     - A boundary at or inside the tag stores the finished tag.
     - ``test=retransmit``: segment boundaries at each tag byte
   * - R16
     - One accumulator takes three cycles a block, not two.
     - Minor
     - Rate corrected. It still covers a one-block record at two stages.
     - Unit bench ``tb/unit/ghash_tb.sv``
   * - R17
     - The size ceiling in the limits is twice the planned size, and insertion delay and skew have no goal there.
     - Not adopted
     - The ceiling is kept, because synthesis settings alone move the count by half. Insertion and skew are held by the
       project's own script over every sink of both clocks.
     - First synthesis count; clock script
   * - D1
     - A key's first record starts at sequence 0, and after 2^31 + 1,000,000 bytes a retransmission of the record at
       0x80001000 compares as older than the key start and is refused for ever.
     - Serious
     - A flag per connection, set once fresh data is 2^30 bytes past the key start, turns the comparison off.
     - ``test=retransmit``: retransmission more than 2^31 bytes past the key start
   * - D2
     - A context load in the middle of a record invalidates the checkpoint that holds the record's GHASH state, and the
       next fresh segment leaves with a wrong tag and kind 0.
     - Serious
     - A fresh segment that starts inside a record's data without a matching checkpoint is an error, and loads are
       specified at record boundaries.
     - ``test=context``: load in the middle of a record
   * - D3
     - An asynchronous reset assertion reaches the flip-flops of its domain at different times and corrupts registers
       of the other domain, and moves handshake outputs outside their budgets.
     - Serious
     - Both resets are synchronized for assertion too, and every reset and gate comes from the clocked synchronizer
       output.
     - ``test=resets``; constrained paths of the synchronizer outputs in sign-off timing
   * - D4
     - After ``rst_n`` in the middle of a segment, the rest of the segment is taken as a new packet, and the east
       neighbour completes the cut packet as good.
     - Serious
     - ``rst_n`` ends every open packet at both neighbours: the TX DMA restarts with a first beat and the transmit
       path drops its partial packet.
     - ``test=resets``: ``rst_n`` in the middle of a segment
   * - D5
     - A wrong stated length is found only after the first output beat has left with a good kind.
     - Serious
     - The kind is repeated on every output beat and is 3 on the last beat when an error was found in the segment.
     - ``test=errors``: a retransmission longer than its context states
   * - D6
     - Issuing E(K, J0) first makes the slowest first-beat case at two stages take about 39 cycles.
     - Serious
     - E(K, J0) is issued directly after the record's last keystream block.
     - ``test=latency``
   * - E1
     - FETCH_TIMEOUT is 1, and the first beat of a three-beat stale response is taken at the edge that accepts a
       request, which sets the discard flag. The responder pauses, and the time-out comes in a cycle with no beat
       taken and clears the flag. The rest of the stale response then counts in STALE_FETCH a second time, or, when
       the next request for the same gap is open, its second beat matches that request's echo word and its wrong gap
       bytes give a kind 1 segment a wrong tag. Release 1.0 does both.
     - Serious
     - A time-out never clears the discard flag. Its next state is the beat logic's value or-ed with the time-out's
       own set, so a stale response counts once and is discarded to its last beat.
     - ``test=fetch``: that case, and a stale echo taken two edges before a time-out of 40, each followed by the same
       retransmission, whose request meets the rest of the stale response
   * - E2
     - A gap request that the TX DMA never accepts hangs the engine with nothing visible to software. The first plan
       for a stall bit set it at a FETCH_TIMEOUT of 0 in the first request cycle, and ERROR_STATUS has no free bit
       for a new sticky flag, which would add a register to the frozen clock tree and scan chains.
     - Serious
     - An unaccepted request sets GAP_TIMEOUT through the existing error event from the edge that ends its cycle
       FETCH_TIMEOUT + 1, only for a FETCH_TIMEOUT other than 0, while it stays presented. A write of 1 does not
       clear the bit while the request waits. Once accepted, the request ends with GAP_TIMEOUT.
     - ``test=fetch``: a request held unaccepted at FETCH_TIMEOUT of 0, 1 and 4,096, in both phases to
       ``lite_clk``, with reads of ERROR_STATUS on the last sampled edge before the bit is due and the first one
       after it
   * - E3
     - The release target empties ``views/`` and writes release 1.1's views there, so the nine rebuilt rows of
       release 1.0's configuration fail.
     - Serious
     - Release 1.1's views go in a folder of their own (``views-1.1/``, ``RELEASE_DIR`` of ``make eco-release``), with
       rebuilt rows in the ECO configuration; ``views/`` stays as committed.
     - Run r14: ``make eco-release`` wrote ``views-1.1/`` and left ``views/`` byte for byte as committed; the ECO
       configuration's rebuilt check passed 9 of 9. Run r15 (``runs/release_1_1.rst``), one ``make signoff`` from a clean
       clone: release 1.0's configuration passed with the release bars (rebuilt 9 of 9 against ``views/``) and so
       did the ECO's (rebuilt 9 of 9 against ``views-1.1/``) on the same build.
   * - E4
     - The start database had not been shown to rebuild, and synthesizing the patched RTL into release 1.0's build
       folder changes the netlist that the floorplan stage hashes, so make would implement the block again.
     - Serious
     - A plain ``make signoff`` of the 1.0 sources from a clean clone first passes 1.0's rebuilt check; the ECO runs in
       ``build/rodeo_ktls_eco``, which only reads the 1.0 database.
     - Run r12 (``runs/rebuild.rst``): GDS, DEF and netlist equal r11's byte for byte, rebuilt 9 of 9. Run r14: every
       ECO stage wrote only into the ECO folder, and no 1.0 stage ran again. Run r15: ``make signoff`` from a clean
       clone rebuilt the 1.0 database byte for byte (DEF, GDS, netlist) and the ECO database equal to r14's.
   * - E5
     - A drc draw checks 69 of the die's 342 windows, so drawing until the whole die is covered does not end, and
       one draw misses most windows that the ECO touches.
     - Minor
     - Further draws with other seeds until every window that holds an added cell or a rerouted net is drawn; the
       windows checked and those never drawn are recorded.
     - Run r14 (``runs/logic_eco.rst``, ``eco/drc_windows.py``): 52 windows hold the ECO; the run's own draw and
       eleven further seeds checked 41, with no marker; 11 were never drawn, all over the SRAM macros, which the draw
       seldom takes (44 trial runs). ``make eco-window-drc`` ran the flow's deck on the 24 windows left by the first
       five draws, against release 1.0's layout: no judged marker that release 1.0 lacks. The item stays open for
       the 11 windows that sign-off's check has not drawn.
   * - E6
     - A stale echo beat is taken at the edge that begins the cycle in which a request times out, and STALE_FETCH
       counts it twice. Release 1.0 counts 2 for each such response, whether the echo is the request's own or that
       of an older request.
     - Minor
     - Such a beat is not used and counts once, as the interface page gives under Fetch port.
     - ``test=fetch``: the request's own echo and an older request's echo at that edge, at FETCH_TIMEOUT of 1 and 40
   * - E7
     - The testbench held a retransmission's gap request to the nearest checkpoint only when that checkpoint was among
       the last four of the connection's eight. Otherwise any earlier checkpoint of the record, even one written
       over, or the record start passed, so an engine that searched four slots would pass. The model also left out
       the checkpoints that fresh segments sent again write.
     - Minor
     - Every gap request must start at the latest of the connection's last eight checkpoints in the segment's record
       at or before the segment, or else at the record start, and only a gap of no bytes goes without a request.
       Every good fresh segment adds a checkpoint to the model.
     - ``test=fetch``: retransmissions whose nearest checkpoint is the fifth to ninth most recent.
       ``test=retransmit``: eight retransmissions behind thirteen checkpoints of one record. Release 1.0 passes
       both, and a wrong checkpoint planted in the model as the fifth most recent fails the new check and passed
       the old one.
