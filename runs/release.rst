First full pass of the frozen RTL
=================================

This run took the RTL frozen at 37cb1f4 from synthesis to GDS in a fresh clone with an empty home folder, 8 threads
for every stage but detailed routing (12), and then ran ``make signoff``. The back-end settings changed between
stages while the run went on, each as a commit pulled into the clone ahead of the stage that reads it, so every
database here is rebuilt by the committed files at the last commit named below. The stage stamps depend on the
thread count: a ``make picture`` with 2 threads in the middle of the run reran stitching and global placement, which
were then run again at 8.

.. image:: release.png
   :width: 600

The picture is the finished database (macros green, M7 straps blue, pins red, cells grey).

Placement
---------

Synthesis gave 78,821 cells, 5,800 fewer than the landed RTL of r8, and the floorplan stage derived a die of
187.92 x 172.80 um. Every signal port but the two clocks now gets a BUFx4 before the first design repair (341 inputs
and 324 outputs), because the hand-off models were up to 84 ps off the block where an INVx1 drove an output pin over
a long wire::

    [INFO RSZ-0027] Inserted 341 BUFx4_ASAP7_75t_R input buffers.
    [INFO RSZ-0028] Inserted 324 BUFx4_ASAP7_75t_R output buffers.
    worst slack max 0.81
    tns max 0.00
    worst slack min -0.92
    placed cells without taps and macros: 78959

The flow checks, their bad inputs, the floorplan check and the early sign-off passed on this placement, as in CI.

Clock tree
----------

The tree is now built from SLVT buffers and SLVT gate clones, and hold repair may take the HB4xp67 delay cell, which
the placement stages never use. In the ``gate_span`` run 5,638 of the 8,894 hold buffers sat on scan inputs, where
one delay cell does the work of two or three BUFx2::

    trim tree, clk: 365 leaves from 222.4 to 298.3 ps
    lite_clk root chain of 7 buffers: clk 267.7 ps, lite_clk 264.5 ps
    trim repair, clk: 365 leaves from 278.4 to 300.4 ps
    [INFO RSZ-0046] Found 5499 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0046] Found 37 endpoints with hold violations.

The database holds 5,025 HB4xp67 hold cells, and the stage took 968 s against about 3,100 s for ``gate_span``.

Routing
-------

Global routing now leaves half of M2 and 45% of M3 free (0.5 and 0.45 adjustments, 0.3 on M4 and 0.25 above),
because the b2 detailed route put nearly all its violations on M2 and M3 while M5 to M7 stood under a third used.
It had no overflow::

    M2              436252        241769           55.42%             0 /  0 /  0
    M3              598073        340260           56.89%             0 /  0 /  0
    M4              600905        251754           41.90%             0 /  0 /  0
    M5              712849        226696           31.80%             0 /  0 /  0
    M6              527668        200311           37.96%             0 /  0 /  0
    M7              535498         45085            8.42%             0 /  0 /  0

Detailed routing on 12 threads ended clean after eight passes in 4,092 s, with a peak of 30.7 GB:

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
     - 20,725
     - 2,912
     - 2,043
     - 35
     - 8
     - 5
     - 5
     - 0

The b2 route of the earlier netlist had 31,629 and 5,573 violations after its first two passes, and took 45 and 54
minutes for them on 6 threads.

ECO
---

The extracted database had 50 endpoints under the 3 ps setup margin, the worst at -13.7 ps and 108 ps of total
negative slack. The resizer's ECO (repair, legalization of the changed cells, incremental global route, detailed
route of the changed nets) failed three ways on it:

- Without an incremental global route, ``repair_timing`` crashed in ``grt::GlobalRouter::addDirtyNet`` at its first
  threshold voltage swap.
- With one, it stopped with ``RSZ-0074`` (no tree from the global routes for ``net7343``, whose guide reached one
  of its two pins), after it had taken the worst slack to -2.5 ps.
- Kept past that error, the hold repair and the legalization ran, but the detailed route of the 248 changed nets
  began at 1,250,402 violations and 35 GB, and was stopped.

A second ECO stage (``make eco``) swaps the LVT and RVT cells of the failing paths to their SLVT twins, which have
the same size, so no wire changes::

    before: setup -13.674617048949127 tns -107.99572390661463 hold 14.499512759541737
    round 0: 50 endpoints within the margin, 278 cells to SLVT, setup 3.810729524950311 hold 14.499512759541737

A whole sign-off of the finished database with these swaps took the worst setup slack from -13.7 to -4.6 ps (3
endpoints, 5.3 ps in all), but its GDS failed DRC and LVS, which the database without them had passed::

    fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS: on M2 at 22.794 26.649 um, ...
    fail rule/M2.S.6: 236 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
    fail rule/M3.S.6: 1708 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    fail rule/V1.M2.EN.2: 22416 of 'enclosure of V1 by M2 on one side : 5nm' ...

The cause was not found in the time of this run, so the chain to ``finish`` leaves the ECO out, and the figures
below are those of the database without it. Run r10 (``kept_registers.rst``) found it: the ECO saved its database
after extraction, which rewrites the wires.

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
     - +0.81
     - -11.1
     - -6.3
     - -13.7
     - +3.8
   * - Total negative slack (ps)
     - 0
     - -14.8
     - -12.4
     - -108.0
     - 0
   * - Worst hold slack at FF (ps)
     - -0.92 (ideal clocks)
     - +20.0
     - +19.1
     - +14.5
     - +14.5

These are the flow's figures, with its own extraction and both corners loaded in one session.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/rodeo_ktls.toml -j 14 --record`` on the finished database without the
ECO (1,399 s), and wrote ``runs/signoff.csv``::

    FAIL  structure    4 of 6 items passed, 83 s
    PASS  lvs          7 of 7 items passed, 523 s
    FAIL  electrical   11 of 13 items passed, 582 s
            fail slew/func/SS: 61 pins over; worst u_align/tag[15]$_DFF_P_/SE 0.3881 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 585 s
            fail setup/func/SS: -0.013675 ns (at least 0), u_tracker/u_walker/finishing$_SDFFE_PP0P_/QN to
            u_tracker/g_context[1].u_hash_gate.u_icg_clone_15/ENA; 30 of 20552 endpoints miss, by 0.1133 ns in all
    PASS  gatesim      22 of 22 items passed, 937 s
    FAIL  clocks       14 of 16 items passed, 1119 s
            fail slew/func/TT: 98.659 ps (at most 60), u_tracker/u_walker/lane[3]$_SDFFE_PP0P_/CLK; 141 of 6352 pins over
    PASS  drc          3 of 3 items passed, 1184 s
    PASS  mutants      2 of 2 items passed, 1224 s
    PASS  ir           2 of 2 items passed, 1234 s
    PASS  routing      6 of 6 items passed, 1388 s
    FAIL  rtl          4 of 6 items passed, 1399 s
            fail registers: 692 of 6309 registers' next states differ from the RTL: u_intake.head_count[2], ...
    SIGNOFF FAIL rodeo_ktls (not signed off): 22 passed; failed: rtl, structure, slack, clocks, electrical

Size, placement, design, grid, bench, crossings, equiv, coverage, parasitics, corners, power, exceptions,
constrained, sdc, macros and goals passed as well. The lock check was not applicable in the clone, which has no
locked copy beside it, and CI judges it. Structure failed on two constant outputs and 20 unread inputs that the
register map leaves unused; with those listed under ``[[allow]]`` it passed (7 of 7) in the run with the ECO. The
other four failures stand in the pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup and hold slack (func), SS
     - -13.7 ps, +40.0 ps
   * - Worst setup and hold slack (func), TT
     - +134.2 ps, +25.9 ps
   * - Worst setup and hold slack (func), FF
     - +198.6 ps, +14.5 ps
   * - Mean clock arrival at SS, skew, port skew
     - 268.0 ps, 54.6 ps, 32.2 ps
   * - Clock-pin slew at TT
     - 98.7 ps
   * - Static IR drop
     - 1.40% (9.8 mV)
   * - Power on the workload run
     - 64.3 mW (macros 36.3, clock 5.6, leakage 1.0)
   * - Cells placed, cell area, utilization
     - 85,902, 10,928 um2, 58.6%
   * - Wire length, vias
     - 753,229 um, 935,278
   * - DRC violations
     - 0

Own checks
----------

The project's own checks ran on the same finished database, rebuilt from the detailed route after the ECO trial::

    ss       6657    300.3     69.9  u_ghash/g_stream[0].u_key_gate.u_icg_clone_5/CLK u_tracker/hash_state[98]$_DFF_P_/CLK
    tt       6657    235.8     58.8  u_ghash/g_stream[0].u_key_gate.u_icg_clone_5/CLK u_tracker/hash_state[98]$_DFF_P_/CLK
    ff       6657    203.2     55.8  u_ghash/g_stream[0].u_key_gate.u_icg_clone_5/CLK u_align/cleared$_SDFFE_PP0P_/CLK
    clock tree: pass
    SCAN pass: chain 0 of 893 flip-flops, 258 bits through, inverted
    SCAN pass: chain 7 of 91 flip-flops, 1060 bits through, inverted
    XCHECK PASS: every control output known in 406 clk cycles
    pass SLVT share 1.0% (at most 35%)
    pass outline: die 187.92 x 172.80 um as frozen

Against the ``gate_span`` trial on the earlier netlist, the SLVT tree brought the latest sink at SS from 364.6 to
300.3 ps and the skew from 70.1 to 69.9 ps. All eight chains shift, the lite_clk flip-flops on chain 7. The
early sign-off with the configuration of this run also passed (4 checks).

``make views`` wrote the LEF, the three Liberty models, the netlist, SPEF and both SDCs, and its check passed. The
model comparison agreed on every setup and hold arc and came within 10.8, 7.4 and 5.6 ps (SS, TT, FF) on
clock-to-output, but failed on 40 of 1,004 arcs at each corner: the 20 unread AXI4-Lite inputs have arcs in the flat
timing and none in the models::

    ss setup: largest difference 0.0 ps (axil_araddr[6])
    ss hold: largest difference 0.0 ps (seg_tuser[23])
    ss output: largest difference 10.8 ps (scan_out[2])
    FAIL model ss: 40 of 1004 arcs differ from the flat block

Every own check (clock tree, SLVT share, scan shift, four-state reset, outline, feed points) failed on its bad input.
