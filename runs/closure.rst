Closure run
===========

This run took the RTL with the new fetch time-out rule from synthesis to GDS in a fresh clone with an empty home
folder, at the pinned thread counts (8 for every stage, 12 for detailed routing), and then ran ``make signoff``. The
stages through global routing read the files of 9b6a28e and those after it the files of cc920f6. The two differ in
``route.tcl`` only by the via-in-pin setting of the detailed step, so make was given ``-o global_route`` from the
detailed route on, and the global route database stands as cc920f6 would build it.

.. image:: closure.png
   :width: 600

The picture is the finished database (macros green, pin-edge channels orange, M7 wires blue, pins red).

Synthesis and placement
-----------------------

Synthesis gave 80,581 cells (r10: 80,584), and the floorplan kept the frozen die at 55.8% of the core. Global
placement took 1,383 s and placement ended at +0.14 ps of setup slack with ideal clocks.

Timing at global route
----------------------

On r10 the repair at global route reached +10.0 ps, and the legalization and incremental route after it left
-41.0 ps, because legalization moved the resized cells by up to 8.8 um and their new routes were longer. The repair
now runs again on each new route. Rerun on r10's tree it gave::

    route repair round 1: worst setup slack -105.6 ps before, -41.0 ps after the incremental route
    route repair round 2: worst setup slack -41.0 ps before, 10.0 ps after the incremental route

and on this run::

    route repair round 1: worst setup slack -94.5 ps before, -12.1 ps after the incremental route
    route repair round 2: worst setup slack -12.1 ps before, 10.0 ps after the incremental route

Global routing had no overflow (M2 56.4%, M3 57.4%, M4 42.6%, M5 32.5%, M6 38.3%, M7 7.8%).

The V1 spacing error
--------------------

r10's one V1.S.2 error lay where the router reached the CLK pin of an ICGx8DC through the technology LEF's VIA12 on an
18 nm M1 arm of the pin. The via's M1 pad hung 11 nm below the arm, and its cut stood 18.4 nm corner to corner from
the cell's own V1, against the deck's 23 nm. The technology LEF spaces V1 cuts by 18 nm in every direction, so the
router took it as legal. A scan of the deck's V1 rules over the whole r10 GDS found this one V1.S.2 error and no
other (the 1,339 V1.S.4 markers are of a rule that stock blocks break). Detailed routing now keeps a via onto an M1
pin inside the pin (``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``). On r10's pin access this left no pin
without an access point, and a window of 1,601 cells routed again round the error gave no V1 marker.

Detailed routing took 4,079 s with a peak of 30.8 GB and ended clean:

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
   * - Violations, r10
     - 22,265
     - 3,208
     - 2,365
     - 49
     - 7
     - 4
     - 4
     - 0
   * - Violations, this run
     - 15,386
     - 2,706
     - 2,092
     - 32
     - 9
     - 4
     - 4
     - 0

Routed paths
------------

On the extracted routed database the worst setup slack at SS was -15.4 ps (r10: -34.6). The five worst paths::

    u_keystream_buffer/head[1]  ->  u_egress.out_tdata[55]   -15.4 ps
    u_keystream_buffer/head[0]  ->  u_egress.out_tdata[70]    -9.8 ps
    u_keystream_buffer/head[1]  ->  u_egress.out_tdata[63]    -5.6 ps
    u_keystream_buffer/head[0]  ->  u_egress.out_tdata[66]    -3.3 ps
    u_ghash/array_stream        ->  u_ghash/product[71]       -2.8 ps

The worst path leaves the keystream buffer at (172, 121) um, crosses 60 um west to the first alignment mux at
(111, 104) and comes back east to the egress register at (183, 63)::

    u_keystream_buffer/_1854_/Y   OA211x2   at 169.45 130.41
    u_align/_13953_/Y             NAND2x1   at 132.35 105.84
    u_align/_13954_/Y             AOI211x1  at 111.08 103.95
    u_align/place10152/Y          BUFx3     at 120.04 103.41   hpwl 43.52
    u_align/_13957_/Y             AO21x1    at 156.60  98.55
    u_align/_15579_/Y             AO211x2   at 171.34  98.82   hpwl 36.81
    _07881_/Y                     OA21x2    at 183.06  63.45

r10's worst path took the same detour through (121, 107). The AOI211 at (111, 104) also takes ``retransmit_y[47]``
from the GHASH unit at (92, 104), so the placer puts the mux between the GHASH unit and the keystream buffer, 60 um
from the egress registers. The launch leaf reaches the flop
43.7 ps after the capture leaf at SS, 17.8 ps of which is returned as common path pessimism. The detour is not fixed
in this run: moving that mux stage east (cloning it, or guiding the alignment unit's placement) needs another
placement.

ECO
---

The ECO now finds every cell of a failing path through the timer's own map to the database, and a cell that it cannot
find stops the stage. On r10's routed database it swapped 494 cells (48 flip-flops) for +13.4 ps, against r10's 433
and +12.1 ps. On this run::

    before: setup -15.36 ps at SS (tns -39.86), hold 11.24 ps at FF
    round 0: 81 endpoints within 12 ps, 988 cells to SLVT (flip-flops 86, buffers and inverters 172, other
             combinational cells 730), kept 18 clock-tree cells and 0 clock gates and delay cells,
             setup 13.87 ps at SS (tns 0.00), hold 11.24 ps at FF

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
     - +0.14
     - -12.6
     - +10.0
     - -15.4
     - +13.9
   * - Total negative slack (ps)
     - 0
     - -53.3
     - 0
     - -39.9
     - 0
   * - Worst hold slack at FF (ps)
     - -3.9 (ideal clocks)
     - +20.0
     - +20.0
     - +11.2
     - +11.2

These are the flow's figures, with its own extraction and both corners loaded in one session.

Sign-off
--------

``signoff run signoff/rodeo_ktls.toml -j 12 --record`` took 27 minutes and wrote ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 479 s
    PASS  clocks       16 of 16 items passed, 984 s
    PASS  rtl          7 of 7 items passed, 1045 s
    PASS  ir           2 of 2 items passed, 1110 s
    PASS  drc          3 of 3 items passed, 1205 s
            note: the deck ran on 69 of the die's 342 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 1248 s
    PASS  mutants      2 of 2 items passed, 1298 s
    PASS  faults       3 of 3 items passed, 310 s
    SIGNOFF PASS rodeo_ktls: 29 passed; not applicable: lock, frozen, antenna, levels, record

The lock check was not applicable in the clone, which had no locked limits beside it. With them in place,
``signoff run signoff/rodeo_ktls.toml --release -j 14`` followed on the same database and took 33 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  faults       3 of 3 items passed, 334 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rodeo_ktls: 31 passed; not applicable: frozen, antenna, levels
 The scan of the deck's V1 rules over the whole GDS found no
V1.S.2 marker.

``make signoff`` itself could not serve this run: its sub-makes get no ``-o``, and the release files' make began the
global route stage again, which was stopped at once with its database untouched. Its steps were then run one by one,
each with ``-o global_route``: the GDS and feed points, the release files, ``signoff run``, the views, and the
project's checks with their bad inputs. Every own check passed and failed on its bad input::

    ss       6641    312.8     58.0  u_ghash/g_stream[0].u_key_gate.u_icg_clone_1/CLK u_align/cleared$_SDFFE_PP0P_/CLK
    tt       6641    248.7     53.4  u_regs/ar_address[5]$_DFFE_PP_/CLK u_align/cleared$_SDFFE_PP0P_/CLK
    ff       6641    213.3     57.0  u_regs/ar_address[5]$_DFFE_PP_/CLK u_align/cleared$_SDFFE_PP0P_/CLK
    clock tree: pass
    pass SLVT share 3.0% (at most 35%)
    XCHECK PASS: every control output known in 406 clk cycles
    pass outline: die 187.92 x 172.80 um as frozen
    pass model ss: 1004 arcs within 3% or 10 ps of the flat block
    pass model tt: 1004 arcs within 3% or 10 ps of the flat block
    pass model ff: 1004 arcs within 3% or 10 ps of the flat block
    Error: eco_vt.tcl, 118 ECO FAIL: u_egress.out_tdata[55]$_DFFE_PP_/D has no cell in the database
    eco_lost_cell: failed on its bad input, as it must

The scan shift passed on all eight chains, and the pin-order check passed and failed on a pin moved by two tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Worst setup and hold slack (func), SS
     - +12.1 ps, +39.9 ps
     - +13.9 ps, +29.4 ps
   * - Worst setup and hold slack (func), TT
     - +141.3 ps, +24.5 ps
     - +126.4 ps, +20.5 ps
   * - Worst setup and hold slack (func), FF
     - +206.4 ps, +9.8 ps
     - +190.4 ps, +11.2 ps
   * - Setup at SS before the ECO
     - -34.6 ps
     - -15.4 ps
   * - Cells to SLVT in the ECO
     - 434
     - 988 (86 flip-flops)
   * - Clock-pin slew at TT
     - 37.5 ps
     - 34.4 ps
   * - Static IR drop
     - 1.41% (9.9 mV)
     - 1.41% (9.8 mV)
   * - Power on the workload run
     - 65.6 mW
     - 66.1 mW (macros 36.3, clock 6.6, leakage 1.0)
   * - Cells after synthesis, placed, cell area, utilization
     - 80,584, 88,106, 11,166 um2, 59.3%
     - 80,574, 88,538, 11,194 um2, 59.4%
   * - Wire length, vias
     - 768,425 um, 965,967
     - 763,832 um, 958,415
   * - DRC errors in the windows run
     - 1
     - 0

``bash .ci/run`` on a clean clone of 066e655 with an empty HOME passed in 60 minutes. Its synthesized netlist and
placed databases (``1_synth.v``, ``3_2_place.odb``, ``3_4_placed.odb``) are byte for byte those of this run, and
their stamps are equal, so CI and this run shared the pinned thread counts' results.

Not done in this run: the detour of the alignment mux stays, so setup before the ECO is still negative.
