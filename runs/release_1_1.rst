Release 1.1 from a clean clone
==============================

Run r15 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10`` of commit a76866f in a fresh clone, as one
command with nothing pulled in between, an empty home folder, ``build`` a link to an empty folder and the locked
limits beside the clone. It builds release 1.0's database, runs release 1.0's configuration with the release bars and
the project's own checks, then builds release 1.1's logic ECO on that database and does the same for the ECO level
(``make eco-signoff``). ``SIGNOFF_FLAGS=--release`` makes both ``signoff run`` steps of ``make signoff`` release runs,
so the ECO configuration's ``--release`` run is the one inside ``make signoff``, on the database that it built. The
machine ran further drc draws of r14's ECO database beside it (3 to 4 threads).

Release 1.0
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 4.9
   * - Floorplan to stitching
     - 3.8
   * - Global placement, resizing and repair
     - 23.4
   * - Clock tree
     - 18.1
   * - Global route with its repair rounds
     - 31.8
   * - Detailed route
     - 71.8
   * - Timing ECO, finish and GDS
     - 8.1
   * - Abstract, models, SDC views and pin order
     - 10.1
   * - ``signoff run --release`` on 10 threads
     - 32.6

Every figure of r11 and r12 came again: the global-route repair went from -94.5 to -12.1 and then +10.0 ps, and the
timing ECO took setup from -15.36 to +13.87 ps at SS with 988 SLVT swaps, hold +11.24 ps at FF. The synthesized
netlist, the placed and clock-tree databases, the DEF, the GDS and the netlist of the finished database equal r12's
byte for byte (``cmp``).

Release 1.0's configuration with the release bars (``build/signoff/full``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  drc          3 of 3 items passed, 1503 s
    PASS  faults       3 of 3 items passed, 312 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=11194 ... power_mw=66.072 period_ns=1 setup_slack_ns=0.013869 hold_slack_ns=0.011235 ...
    SIGNOFF PASS rodeo_ktls: 31 passed; not applicable: frozen, antenna, levels

The project's own checks on release 1.0's database then passed, and each failed on its bad input: clock tree, SLVT
share, scan shift, four-state reset, outline, feed points, views, model match, pin order and the ECO's lookup.

Release 1.1
-----------

.. list-table::
   :header-rows: 1

   * - ECO stage
     - Seconds
   * - Patched sources and their synthesis
     - 326
   * - ``e0_cone``: 9 cells added, 0 removed (cone scope passed)
     - 72
   * - ``e1_patch``
     - 49
   * - ``e2_route``: 33 nets, 12 of them neighbours routed again, 0 violations
     - 1,458
   * - ``e2_shorts``
     - 65
   * - ``e3_fill``, ``e4_extract``
     - 37, 85
   * - ``e5_timing``: setup +13.87 ps at SS and hold +11.24 ps at FF before and after
     - 207
   * - ``e6_final``, ``e7_gds``
     - 229, 23
   * - Abstract, models, SDC views and pin order of ``views-1.1``
     - 669
   * - ``signoff run signoff/rodeo_ktls_eco.toml --release`` on 10 threads
     - 2,312

The patch record, the list of routed nets, the DEF, the GDS and the netlist of the ECO's final database equal r14's
byte for byte; its SPEF differs from r14's in the date line only. So the database that r14's record describes
(``runs/logic_eco.rst``), its views in ``views-1.1/`` and the drc draws and window check run on it there are those
of this build.

.. image:: logic_eco.png

The picture is r14's ECO region (``make eco-picture``), the same database as this run's.

The ECO configuration with the release bars (``build/signoff/eco``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  frozen       5 of 5 items passed, 556 s
    PASS  rtl          7 of 7 items passed, 1449 s
    PASS  gatesim      22 of 22 items passed, 1527 s
    PASS  routing      6 of 6 items passed, 1816 s
    PASS  drc          3 of 3 items passed, 1928 s
    PASS  mutants      2 of 2 items passed, 2036 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 273 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=80449 ... cell_area_um2=11195 ... power_mw=66.072 period_ns=1 setup_slack_ns=0.013869 hold_slack_ns=0.011235 ...
    SIGNOFF PASS rodeo_ktls_eco: 32 passed; not applicable: antenna, levels

Both ``report.json`` files give the verdict PASS with ``release`` true and no check left out. The frozen check's
figures: cells added 9, removed 0, resized 0, moved 0, nets rerouted 33, each within its goal. The two mutants that
survive are release 1.0's (``ktls_align.sv`` line 238 and ``ktls_payload_fifo.sv`` line 54, see the README's Open
items).

``make eco-signoff`` went on with the ECO's views and its own checks, and each passed and failed on its bad input:
clock tree (latest sink 312.8, 248.7 and 213.3 ps at SS, TT and FF, as release 1.0), SLVT share 3.0%, scan shift
through all eight chains (release 1.0's chain list), four-state reset (``XCHECK PASS: every control output known in
406 clk cycles``), outline, feed points, views, model match (1,004 arcs at each corner), pin order, the cone's scope,
the spliced wires' shorts, the LEF and pin-order file equal to release 1.0's below their heading, a missing cell in
the patch and a patch record without its nets. ``make signoff`` exited with status 0 after 21,421 s (5 hours 57
minutes), at 18:41.

``make eco-window-drc`` (the ECO windows that no drc draw reached, against release 1.0's layout) came in after
a76866f and is not part of this run; it ran on r14's database, which this one equals (``runs/logic_eco.rst``).
