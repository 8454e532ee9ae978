Registers kept as written
=========================

Run r9 ended its sign-off with rtl, slack, clocks and electrical failed. This run took the fixes for all four from
synthesis to GDS and sign-off in a fresh clone with an empty home folder, 8 threads for every stage but detailed
routing (12). Commits were pulled into the clone between stages, and the last one that a stage reads is d894c8a.

.. image:: kept_registers.png
   :width: 600

The picture is the finished database (macros green, pin-edge channels orange, M7 wires blue, pins red).

Synthesis and the RTL
---------------------

r9 left 692 of 6,309 registers unmatched to the RTL, behind state registers that the state machine pass had
re-encoded and registers that opt_merge had joined. ``flow/scripts/synth.tcl`` now runs every synth pass of the
flow's script with ``-nofsm``, after marking every register cell keep. On that netlist the rtl check still failed::

    fail registers: 134 of 6339 registers' next states differ from the RTL: u_align.op_code[0], ...
    note: 6 registers of the RTL have no partner: u_align.step[0], u_align.step[1], hash_context[278],
          hash_context[63], hash_context[557] and 1 more

The four hash context bits are the ready flag, which was set at every walk start and never cleared, and the top bit of
the checkpoint word, which was always written 1. Synthesis takes both for constants, so the netlist differs from the
RTL from power-up until the first walk start. The flag was removed and the bit became a constant at the checkpoint
SRAM's write port (8a61664). The testbench and its figures did not change, and the rtl check then passed on the
synthesized netlist (7 of 7 items in 583 s, 154 of 20,381 points on random cycles, all in the GHASH product).

Synthesis gave 80,591 cells against 78,821, and the outline derived at 56% grew to 190.08 x 172.80 um. The floorplan
stage now keeps the frozen die (``FROZEN_DIE``), at 55.8% of the core::

    synthesized cell area         9758.2 um2 (80591 cells)
    core on the 2.16 um grid      183.60 x 168.48 um (30932.9 um2, 55.8% utilization)
    die with 2.16 um margin        187.92 x 172.80 um, width/height 1.087

Placement ended at +0.19 ps of setup slack and no negative slack. Global placement took 1,442 s.

Clock tree
----------

The leaves of 50 flip-flops over up to 84 um that gave r9 its 98.7 ps of clock-pin slew are now at most 24 within
40 um, each on a BUFx8::

    trim tree, clk: 435 leaves from 228.3 to 296.2 ps
    trim repair, clk: 435 leaves from 276.3 to 298.2 ps
    lite_clk root chain of 7 buffers: clk 265.6 ps, lite_clk 264.3 ps

The stage took 868 s and ended at -1.4 ps of setup slack (r9: -11.1 ps) and +20.0 ps of hold.

Routing
-------

Global routing had no overflow (M2 57%, M3 57%). Its design repair now keeps 20% of the slew and capacitance limits
free, and buffered 74 nets. The timing repair reached +10.0 ps, but the legalization and incremental route after it
left -41.0 ps (TNS -179 ps), on paths from the keystream buffer through the alignment unit to the egress data
registers::

    final |  2 |  813 |  15 |  0 |  13 | +0.0% | 10.028 | -27814.0 | 0.0 | 0 | u_egress.out_tdata\[12\]$_DFFE_PP_/D
    worst slack max -40.98
    tns max -178.98

These paths were 60 ps slower than with placement parasitics, and the launch and capture leaves differ by 41.6 ps at
SS, most of it the 5% derates on five unshared tree levels. Detailed routing went ahead, since the threshold voltage
ECO had recovered 17 ps on r9, and ended clean after eight passes in 4,134 s with a peak of 30.4 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 22,265
     - 3,208
     - 2,365
     - 49
     - 7
     - 4
     - 4
     - 0

ECO
---

The r9 ECO had saved its database after ``extract_parasitics``, which rewrites the wires it reads, and that GDS had
22,416 V1 enclosure errors and 13 missing wires. Extraction now runs in a session of its own (``extract.tcl``). On
the r9 routed database the ECO then took setup from -13.7 to +3.8 ps with 278 swaps, and its GDS passed drc (3 of 3,
1,429 s) and lvs (7 of 7); sign-off read -4.6 ps there, so the ECO now aims 12 ps above zero. ``finish`` reads the
ECO's database.

On this run::

    before: setup -34.58 tns -177.74 hold 9.77
    round 0: 43 endpoints within the margin, 433 cells to SLVT, setup 12.14 hold 9.77

The first sign-off found two pins over Liberty's slew limit, an HB4xp67 that hold repair put on a scan input and that
input (364.6 and 360 ps against 320). The ECO now swaps the driver of every such pin to its SLVT twin as well::

    slew: 1 drivers of pins over the limit, 1 cells to SLVT, setup 12.14 hold 9.77

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement
     - After the tree
     - After global route
     - Routed, extracted
     - After the ECO
   * - Worst setup slack at SS (ps)
     - +0.19
     - -1.4
     - -41.0
     - -34.6
     - +12.1
   * - Total negative slack (ps)
     - 0
     - -2.0
     - -179.0
     - -177.7
     - 0
   * - Worst hold slack at FF (ps)
     - +0.24 (ideal clocks)
     - +20.0
     - +13.8
     - +9.8
     - +9.8

These are the flow's figures, with its own extraction and both corners loaded in one session.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/rodeo_ktls.toml -j 14 --record`` twice on this run. The first, before the
slew swaps, failed electrical on the two pins above and listed the pending rows of rtl, slack and clocks as having
nothing left to fail. The second, on the database with the slew swap, took 1,425 s and wrote ``runs/signoff.csv``::

    PASS  electrical   13 of 13 items passed, 591 s
    PASS  slack        36 of 36 items passed, 594 s
    PASS  rtl          7 of 7 items passed, 918 s
    OPEN  drc          3 of 4 items passed, 1195 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2
            end-cap : 23nm' at (177.12, 78.67) in rodeo_ktls; stock blocks have none
    PASS  clocks       16 of 16 items passed, 1220 s
    SIGNOFF OPEN rodeo_ktls (not signed off): 26 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

The V1 error lies at a via of ``u_align/u_assembled_gate.u_icg_clone_3_gclk_trim_tree_0_0_out`` (177.129,
78.651 um). The router's rules do not hold this deck rule, and the deck ran on 69 of the die's 342 windows. It stands
in the pending list. The lock check was not applicable in the clone, and CI judges it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r9
     - r10
   * - Worst setup and hold slack (func), SS
     - -13.7 ps, +40.0 ps
     - +12.1 ps, +39.9 ps
   * - Worst setup and hold slack (func), TT
     - +134.2 ps, +25.9 ps
     - +141.3 ps, +24.5 ps
   * - Worst setup and hold slack (func), FF
     - +198.6 ps, +14.5 ps
     - +206.4 ps, +9.8 ps
   * - Mean clock arrival at SS, skew, port skew
     - 268.0 ps, 54.6 ps, 32.2 ps
     - 274.7 ps, 49.4 ps, 34.1 ps
   * - Clock-pin slew at TT
     - 98.7 ps
     - 37.5 ps
   * - Registers not matched to the RTL
     - 692 of 6,309
     - none
   * - Static IR drop
     - 1.40% (9.8 mV)
     - 1.41% (9.9 mV)
   * - Power on the workload run
     - 64.3 mW (macros 36.3, clock 5.6, leakage 1.0)
     - 65.6 mW (macros 36.3, clock 6.2, leakage 1.0)
   * - Cells after synthesis, placed, cell area, utilization
     - 78,814, 85,902, 10,928 um2, 58.6%
     - 80,584, 88,106, 11,166 um2, 59.3%
   * - Wire length, vias
     - 753,229 um, 935,278
     - 768,425 um, 965,967
   * - DRC errors in the windows run
     - 0
     - 1

Own checks
----------

The project's own checks ran on the same finished database::

    ss       6650    308.8     66.3  u_ghash/g_stream[1].u_state_gate.u_icg_clone_4/CLK u_ring/out_state[5]$_DFF_P_/CLK
    tt       6650    240.8     54.8  u_ghash/g_stream[1].u_state_gate.u_icg_clone_4/CLK u_ring/out_state[5]$_DFF_P_/CLK
    ff       6650    203.6     48.4  u_ghash/g_stream[1].u_state_gate.u_icg_clone_4/CLK u_ring/out_state[5]$_DFF_P_/CLK
    clock tree: pass
    pass SLVT share 2.5% (at most 35%)
    SCAN pass: chain 0 of 892 flip-flops, 258 bits through
    SCAN pass: chain 7 of 92 flip-flops, 1058 bits through
    XCHECK PASS: every control output known in 406 clk cycles
    pass outline: die 187.92 x 172.80 um as frozen
    pass power sources: signoff/rodeo_ktls.toml lists the feed points of this database
    pass views: all checks in build/rodeo_ktls/views

The model comparison now leaves out the 20 AXI4-Lite inputs that reach no endpoint, and passed at every corner::

    ss output: largest difference 10.1 ps (scan_out[2])
    pass model ss: 1004 arcs within 3% or 10 ps of the flat block
    tt output: largest difference 6.7 ps (scan_out[5])
    pass model tt: 1004 arcs within 3% or 10 ps of the flat block
    ff output: largest difference 5.1 ps (scan_out[2])
    pass model ff: 1004 arcs within 3% or 10 ps of the flat block

Every own check failed on its bad input (clock tree, SLVT share, scan shift, four-state reset, outline, feed points,
views and model comparison), and ``make signoff`` ended with status 0. The early sign-off on this run's placement
passed (4 checks).

A trial of a metal ECO for the V1 error (the net's wire destroyed on the finished database and ``detailed_route`` run
again with the global route's guides, on 4 threads) spent 16 minutes on pin access and was stopped 10% into its first
pass with no violation reported so far, for lack of time. It is not part of the flow.
