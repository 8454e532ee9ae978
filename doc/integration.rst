Rodeo-KTLS integration notes
============================

The chip places 16 copies of ``rodeo_ktls``, eight for each 100G port, in columns between the TX DMA on the west and
the transmit path on the east. The ports, formats and registers are given in the interface page. This page gives what
the chip must provide around the macro.

Clocks
------

``clk`` is the 1.0 GHz core clock. ``lite_clk`` is the chip's divide-by-2 of ``clk``, so each ``lite_clk`` rising edge
falls on a ``clk`` rising edge and ``lite_clk`` rises on every second ``clk`` rising edge. The two clocks are timed
together as one synchronous pair, and the paths between them are ordinary 1 ns paths. The chip must therefore deliver
both clocks to the macro's clock pins with the same phase and balance both to one insertion delay. The ``lite_clk``
tree inside the macro is built to the insertion delay of the ``clk`` tree, so the macro shows one figure for both.

In scan shift both clocks run at 100 MHz, and ``scan_en`` is held at 1.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum assertion
     - Release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Any time. The macro synchronizes it to ``clk`` with two flip-flops.
   * - ``lite_rst_n``
     - 4 ``lite_clk`` cycles
     - Any time. The macro synchronizes it to ``lite_clk`` with two flip-flops.

Each reset can be asserted alone. ``rst_n`` alone empties the engine and unloads every connection, so the host must
load the contexts again before it sends segments (section "Streams"). It also ends every packet in progress on both
streams: the TX DMA must restart with the first beat of a packet, and the transmit path must drop an output packet
whose last beat has not arrived. A gap response that was in flight is discarded when it arrives. ``lite_rst_n`` alone
loses an AXI4-Lite access in progress and changes nothing else.

``rst_n`` alone also returns the registers to their reset values, one ``lite_clk`` edge after the engine, and the
AXI4-Lite port takes no address or data while they are in reset. A write answered just before they enter reset is
reset with them, and a write that is still waiting is completed after the reset. The host must therefore write
CONTROL, and any other register that it set, again after the reset. The port takes requests again from the second
``lite_clk`` edge at or after the first ``clk`` edge at which the engine is out of reset (interface page, section
"Resets").

Streams
-------

The transmit path must drop every output packet whose descriptor kind is 3 on its first or on its last beat. Such a
packet carries zeros where its payload could not be encrypted correctly.

The host must load a connection's context only at a record boundary. The rest of a record that was interrupted by a
load can be sent as retransmissions.

A new key is loaded without the record-number beat, at the sequence of its first record. A connection whose key is
already in use is loaded again with the same key and IV, at the sequence of its next record and with that record's
full number in the load's last beat (interface page, section "Context load"). This applies after ``rst_n`` and when a
connection's context was replaced by another connection's and is loaded again later. A reload without the record
number would start the key again at record 0, so fresh segments would be encrypted under record numbers that the key
has already used. The reload's sequence becomes the key start, so a retransmission of a record that starts before it
can be refused (RETRANSMIT_REFUSED, interface page, section "Retransmission").

FETCH_TIMEOUT can be written while a gap request is open. A lower value never ends a request whose last response beat
was taken before the edge at which the write takes effect, so that gap is used.

Pins
----

The segment intake and the fetch port are on the west edge, the output on the east edge, and the AXI4-Lite port,
clocks, resets and scan on the north edge. Each east pin of the output stream sits within one routing track of the
offset of its intake partner (``out_tdata[i]`` with ``seg_tdata[i]``, and likewise for ``tkeep``, ``tuser``,
``tlast``, ``tvalid`` and ``tready``), so a column of macros can be joined by straight wires from each macro's east
edge to the next one's west edge.

Pin-order file
~~~~~~~~~~~~~~

The pin-order file, ``rodeo_ktls_pin_order.txt``, is written from the routed database by
``flow/scripts/pin_order.tcl``. It is plain text with one pin a line in columns separated by spaces. Lines that begin
with ``#`` are comments, which give the die size, the M4 track pitch and the column names. The pins are grouped by edge
in the order west, east, north, and each edge lists its pins in order along it, from the south end of the west and
east edges and from the west end of the north edge. The supply pins are not listed, because the macro's supply is
reached on its M7 straps.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Column
     - Content
   * - edge
     - ``west``, ``east`` or ``north``
   * - pin
     - Port name, with the bit index for a bus
   * - offset
     - Centre of the pin along its edge, in um from the south-west corner of the die
   * - layer
     - Metal layer of the pin, M4 on the west and east edges and M5 on the north edge
   * - width
     - Extent of the pin along the edge, in um
   * - direction
     - ``input`` or ``output``
   * - partner
     - For an east pin of the output stream, its partner in the intake on the west edge, otherwise ``-``
   * - difference
     - Offset of the east pin less the offset of its partner, in M4 tracks, otherwise ``-``

Three lines of the file from run r10::

   west  seg_tvalid               4.044 M4   0.024 input  -                    -
   east  out_tvalid               4.044 M4   0.024 output seg_tvalid           0.00
   north scan_en                 86.652 M5   0.024 input  -                    -

``make check-pin-order`` reads the file, the abstract and the database. It fails unless all three give every pin
with the same name, edge, offset, layer, width and direction, the file keeps the order above and gives each partner
and difference correctly, and every east pin of the output stream lies within one track of its partner.

Power
-----

Signals use M1 to M7. M8 and M9 are left to the chip grid. The macro's supply is reached where the chip's M8 straps
cross the macro's M7 straps. The static IR-drop analysis of the macro assumes M8 straps of each supply running
east-west every 24 um across the macro, fed from the chip grid without drop of their own. The limit of 2% drop on each
rail is the macro's share, and the chip's own grid drop comes on top of it.

Views
-----

``make views`` writes the hand-off views of the routed macro into ``build/rodeo_ktls/views``: the abstract LEF, a
late and an early Liberty timing model for each of SS, TT and FF, the netlist, the extracted SPEF, an SDC for each of
the modes ``func`` and ``shift``, and the pin-order file. Every signal port but ``clk`` and ``lite_clk`` is buffered
inside the macro by a BUFx4, so the models hold for any wire that the chip attaches.

Each corner's two models were written in a session with only that corner loaded, from the constraints without the
port driving cells, because the chip times its own drivers. The corners are those of the ASAP7 cell libraries:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Models
     - Supply
     - Temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

The setup and hold arcs of the models carry the on-chip variation that the macro is signed off with. Each is timed
on the flat macro with the 5% early and late derates of its constraints, the late data path against the early clock
path for setup and the reverse for hold, so the chip must not derate the macro's timing checks
(``set_timing_derate -cell_check``).

The clock-to-output arcs are nominal, without derates, and differ between the two models of a corner:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Model
     - Clock-to-output arcs
     - The chip's analysis that reads it
   * - ``rodeo_ktls_ss.lib``, ``rodeo_ktls_tt.lib``, ``rodeo_ktls_ff.lib``
     - The latest path to each output, as ``write_timing_model`` gives it
     - Late (setup), at the chip's 5% late cell-delay derate; in OpenSTA ``read_liberty -max``
   * - ``rodeo_ktls_ss_early.lib``, ``rodeo_ktls_tt_early.lib``, ``rodeo_ktls_ff_early.lib``
     - The earliest path to each output from its clock, timed on the flat macro at each load of the table
     - Early (hold), at the chip's 5% early cell-delay derate; in OpenSTA ``read_liberty -min``

The early model is otherwise the late one: the same pins, setup and hold arcs and clock-tree arcs, under the library
name ``rodeo_ktls_CORNER_early``. Both models' clock-to-output arcs run from the macro's clock pin and hold the
macro's clock tree, so the chip times them with propagated clocks; with ideal clocks OpenSTA takes the models'
clock-tree arcs off them (run record of release 1.2.1). The chip applies its 5% early and late cell-delay derates to the macro as one cell,
as it does for the SRAMs, and these reach only the clock-to-output arcs. The chip's own cells and nets, the clock
tree up to the macro's clock pins included, take the chip's derates as usual. The earliest and latest paths differ
most at the handshake outputs, because the reset synchronizers and the engine enable gate them: at SS the latest path
to ``out_tvalid`` starts at the ``clk`` reset synchronizer and the earliest at the output's own register, and those
to ``seg_tready`` at the engine enable and at the intake's skid register. With the derates, the latest arrival at
``out_tvalid`` is 702.0 ps and the earliest 440.1 ps, and at ``seg_tready`` 682.7 and 425.7 ps (run r18).

The SRAM and register file macros have a typical view only, at 0.70 V and 25 C, so the SS and FF models hold these
macros' delays at their typical values. Every figure of the models that passes through a macro (the key, checkpoint
and connection-state reads, and the payload FIFO) is therefore an estimate. ``make model-match`` times the flat macro
as sign-off does, with the derates, and compares each model with it against the specification's 3% or 10 ps: the
setup and hold arcs as they stand, the late model's clock-to-output arcs at the 5% late cell-delay derate against the
latest arrival at each output, and the early model's at the 5% early derate against the earliest arrival (the hold
slack against an output delay of zero, plus the hold uncertainty). It lists every arc that it compared in
``build/rodeo_ktls/reports/model_match_CORNER.txt``, and prints the counts by kind and by bus together with every port
that has no arc and the reason. ``MODEL_CORNERS`` (by default ``ss tt ff``) names the corners that it compares. On
release 1.2.1's views (run r18), each corner compares 1,328 arcs and all pass:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - Setup (340)
     - Hold (340)
     - Latest clock-to-output (324)
     - Earliest clock-to-output (324)
   * - SS
     - 0.0 ps
     - 0.0 ps
     - 11.3 ps (``scan_out[2]``, within 3%)
     - 0.2 ps
   * - TT
     - 0.0 ps
     - 0.0 ps
     - 7.8 ps
     - 0.1 ps
   * - FF
     - 0.0 ps
     - 0.0 ps
     - 5.8 ps
     - 0.1 ps

The figures are the largest differences of each kind.

Release
~~~~~~~

``make release`` copies the views that the chip receives into a folder of the repository, one for each release:
``views/`` for release 1.0.1, ``views-1.1/`` for release 1.1, ``views-1.2/`` for release 1.2 and ``views-1.2.1/`` for
release 1.2.1 (``RELEASE_DIR``, by default ``views-1.2.1``). The files are first written to the build folder's ``release``, where sign-off compares them
with the committed ones.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - File
     - Contents
     - Written by
   * - ``rodeo_ktls.lef``
     - Abstract
     - ``flow/scripts/abstract.tcl``
   * - ``rodeo_ktls_ss.lib``, ``rodeo_ktls_tt.lib``, ``rodeo_ktls_ff.lib``
     - Liberty timing models for the late analysis
     - ``flow/scripts/timing_model.tcl``
   * - ``rodeo_ktls_ss_early.lib``, ``rodeo_ktls_tt_early.lib``, ``rodeo_ktls_ff_early.lib``
     - Liberty timing models for the early analysis
     - ``flow/scripts/timing_model.tcl``
   * - ``rodeo_ktls.v``
     - Netlist
     - ``flow/scripts/finish.tcl``
   * - ``rodeo_ktls_func.sdc``, ``rodeo_ktls_shift.sdc``
     - Constraints of each mode
     - ``flow/scripts/view_sdc.tcl``
   * - ``rodeo_ktls_pin_order.txt``
     - Pin-order file
     - ``flow/scripts/pin_order.tcl``
   * - ``rodeo_ktls.gds.gz``
     - Layout, compressed with ``gzip -n``. The four kinds of SRAM and register-file macro (``fakeram_256x128``,
       ``fakeram_256x64``, ``fakeram7_64x256`` and ``fakeregfile_128x64``) are empty cells of those names, because
       the kit has their LEF abstracts but no layout. The chip must put in their place the layouts of the real
       memories, with the footprints and pins of those abstracts. The block's DRC and LVS saw no geometry inside them.
     - ``flow/scripts/gds.py``

The first line of each text file is a comment that names the script that wrote it, the commit from which the
database was built and the run, given to make as ``RELEASE_COMMIT`` (by default the commit checked out) and
``RELEASE_RUN``. ``make signoff`` writes the files again with the commit and run that the committed views name, so
that sign-off's comparison sees only what the writers gave.

The writers repeat exactly on one database. Each was run twice on the database of run r10 (the netlist by
``write_verilog`` with the arguments that ``finish.tcl`` gives it) and gave the same bytes. The constraints did not
repeat across sessions until release 1.0.1: ``write_sdc`` lists the derates of library cells in the order of a table
keyed by the cells' addresses, and a rebuild in another session wrote the same lines in another order.
``view_sdc.tcl`` now sorts each run of such lines by cell name. The abstract, the models, the constraints and the
netlist equal those of r10 itself, and the GDS differs from r10's only in its time fields. The GDS is now streamed
with zero time fields, because KLayout writes either the current time or zeros and does not keep the kit cells' own
dates, and ``gzip -n`` leaves the file name and time out of the compressed header. The SPEF carries the date of its
extraction and is not released.

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes the fetch port's handling of the time-out, as the interface page gives it (section "Fetch
port"). A stale fetch response counts once in STALE_FETCH and is discarded to its last beat, and a gap request that
the TX DMA leaves unaccepted past a non-zero FETCH_TIMEOUT sets GAP_TIMEOUT in ERROR_STATUS while it stays presented.
Software can therefore see a stalled TX DMA. Nothing else at the ports or in the register map changes.

The change was made as a logic ECO on release 1.0's routed database, so the outline, the pins, the power grid and
the clock tree stay as they are. The abstract and the pin-order file in ``views-1.1/`` equal those of ``views/`` but
for their first line, which ``eco/same_views.sh`` checks. The Liberty models, the netlist, the constraints of each mode
and the GDS are written again from the ECO's database by the same scripts, except the netlist, which
``eco/final.tcl`` writes. The chip can take the new views in place of the old ones without a new floorplan.

Changes in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is a new layout of the whole macro from repaired RTL, on the same outline, pin placement and power grid.
The chip must take all of its views together, because the abstract's obstructions, the models, the netlist and the
GDS are written again from the new database. It changes what is seen at the ports as follows:

- A context load can carry one more beat that gives the record number at which a connection resumes (interface page,
  section "Context load"). A load without it starts at record 0 as before, so a host that never reloads a connection
  in the middle of its key's life needs no change.
- After ``rst_n`` alone, the registers enter reset one ``lite_clk`` edge after the rest of the engine, and the AXI4-Lite
  port takes no address or data while they are in reset. A write that is still waiting when the reset begins is
  completed after it, and a write answered before the registers enter reset is reset with them (interface page,
  section "Resets").
- A gap request whose last response beat has been taken is answered, even when FETCH_TIMEOUT is lowered before the
  engine has used that beat.
- The header bytes of a retransmitted segment's first record that are in the segment itself are checked, so such a
  segment with a bad header leaves as an error with HEADER_BAD set.
- A segment that ends exactly at a record's first tag byte, or whose zeroed last beat follows the end of a record's
  data, no longer stalls the next context load or retransmission.

Changes in release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2.1 adds the three early models to release 1.2's views, written from the same database (run r16). The
other files of ``views-1.2.1/`` equal those of ``views-1.2/`` byte for byte. The chip's early (hold)
analysis reads the early model of each corner in place of the late one, and needs no allowance of its own for the
macro's outputs.
