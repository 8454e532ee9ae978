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
load the contexts again before it sends segments. It also ends every packet in progress on both streams: the TX DMA
must restart with the first beat of a packet, and the transmit path must drop an output packet whose last beat has not
arrived. A gap response that was in flight is discarded when it arrives. ``lite_rst_n`` alone loses an AXI4-Lite access
in progress and changes nothing else.

Streams
-------

The transmit path must drop every output packet whose descriptor kind is 3 on its first or on its last beat. Such a
packet carries zeros where its payload could not be encrypted correctly.

The host must load a connection's context only at a record boundary. The rest of a record that was interrupted by a
load can be sent as retransmissions.

Pins
----

The segment intake and the fetch port are on the west edge, the output on the east edge, and the AXI4-Lite port,
clocks, resets and scan on the north edge. Each east pin of the output stream sits within one routing track of the
offset of its intake partner (``out_tdata[i]`` with ``seg_tdata[i]``, and likewise for ``tkeep``, ``tuser``,
``tlast``, ``tvalid`` and ``tready``), so a column of macros can be joined by straight wires from each macro's east
edge to the next one's west edge.

Power
-----

Signals use M1 to M7. M8 and M9 are left to the chip grid. The macro's supply is reached where the chip's M8 straps
cross the macro's M7 straps. The static IR-drop analysis of the macro assumes M8 straps of each supply running
east-west every 24 um across the macro, fed from the chip grid without drop of their own. The limit of 2% drop on each
rail is the macro's share, and the chip's own grid drop comes on top of it.

Views
-----

``make views`` writes the hand-off views of the routed macro into ``build/rodeo_ktls/views``: the abstract LEF, a
Liberty timing model for each of SS, TT and FF, the netlist, the extracted SPEF, and an SDC for each of the modes
``func`` and ``shift``. Every signal port but ``clk`` and ``lite_clk`` is buffered inside the macro by a BUFx4, so
the models hold for any wire that the chip attaches.

Each model was written in a session with only its own corner loaded, from the constraints without the port driving
cells, because the chip times its own drivers. The models carry no on-chip variation. The chip must apply its own
derates to the macro as one cell, as it does for the SRAMs. ``make model-match`` compares each model with the flat
macro timed the same way, without derates, against the specification's 3% or 10 ps.
