Release 1.2 from a clean clone
==============================

Run r16 laid out release 1.2, the RTL with the five repairs of release 1.1's faults, in a fresh clone with an empty
home folder, ``build`` a link to an empty folder and the locked limits beside the clone. ``make gds power-sources``
ran the layout stages of commit 52de0be. The Liberty models' derates came in after that (7e75a9f), and touch only the
view scripts, so ``make release RELEASE_RUN=r16`` of 7e75a9f kept every layout stage ("inputs unchanged") and wrote
the views into ``views-1.2/``. ``signoff run --record`` then ran on the same database and renewed
``runs/signoff.csv``.

The flow, the floorplan and the frozen outline are release 1.0's. Only the RTL differs, so the run shows what the
repairs cost: 79,347 cells after synthesis against release 1.0's 80,574, and a layout that closed in the same way.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 5.8
   * - Floorplan to stitching
     - 4.7
   * - Global placement, resizing and repair
     - 21.9
   * - Clock tree
     - 13.7
   * - Global route with its repair rounds
     - 22.9
   * - Detailed route
     - 84.9
   * - Timing ECO, finish and GDS
     - 10.0
   * - Abstract, models, SDC views and pin order (``make release``)
     - 13.6
   * - ``signoff run --record`` on 10 threads
     - 44

Lines from the logs::

    route repair round 1: worst setup slack -112.8 ps before, 7.8 ps after the incremental route
    detailed route: 0 violations left
    before: setup -7.95 ps at SS (tns -32.62), hold 11.73 ps at FF
    after: 428 cells to SLVT (flip-flops 43, buffers and inverters 101, other combinational cells 284), no clock-tree cell, setup 12.77 ps at SS (tns 0.00), hold 11.73 ps at FF

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r11, r12)
     - Release 1.2 (r16)
   * - Cells after synthesis
     - 80,574
     - 79,347
   * - Cell area (um2)
     - 11,194
     - 11,082
   * - Setup at SS after the timing ECO (ps)
     - +13.9 (988 SLVT swaps)
     - +12.8 (428 SLVT swaps)
   * - Hold at FF (ps)
     - +11.2
     - +11.7
   * - Latest clock sink and skew at SS (ps)
     - 312.8 and 58.0
     - 307.8 and 66.8
   * - SLVT share
     - 3.0%
     - 1.5%
   * - Power on the workload run (mW)
     - 66.1
     - 65.0
   * - Static IR drop
     - 1.41%
     - 1.41%

The recorded sign-off run (``build/signoff/record``)::

    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  slack        36 of 36 items passed, 656 s
    PASS  lvs          7 of 7 items passed, 700 s
    PASS  bench        15 of 15 items passed, 1030 s
    PASS  clocks       16 of 16 items passed, 1585 s
    PASS  ir           2 of 2 items passed, 1834 s
    PASS  drc          3 of 3 items passed, 2060 s
    PASS  routing      6 of 6 items passed, 2157 s
    PASS  mutants      2 of 2 items passed, 2205 s
    PASS  faults       3 of 3 items passed, 444 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_aes128_gbps=25.24 bench_aes256_gbps=18.08 bench_aes256_first_beat_cycles=36 synth_cells=79347 ... cell_area_um2=11082 wire_length_um=7.7487e+05 power_mw=65.009 period_ns=1 setup_slack_ns=0.012774 hold_slack_ns=0.011733 ...
    SIGNOFF PASS rodeo_ktls: 30 passed; not applicable: frozen, antenna, levels, record

The project's own checks then passed on the database, and each failed on its bad input: clock tree, SLVT share, scan
shift through all eight chains, four-state reset (``XCHECK PASS: every control output known in 406 clk cycles``),
outline, feed points, views, model match (1,004 arcs at each corner), pin order and the timing ECO's lookup.

.. image:: release_1_2.png

The picture is r16's finished database (``6_final.def``).

Release bars
------------

A first ``signoff run --release`` was stopped with its session before it ended. The second ran on the same database
with commit 92cbc95 (which differs from 9e70631 in the README only), on 4 threads beside the start of run r17, and
took 87 minutes (``build/signoff/release``)::

    PASS  rebuilt      9 of 9 items passed, 4 s
    PASS  slack        36 of 36 items passed, 2240 s
    PASS  drc          3 of 3 items passed, 4771 s
    PASS  mutants      2 of 2 items passed, 4902 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 442 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=79347 ... cell_area_um2=11082 ... power_mw=65.009 period_ns=1 setup_slack_ns=0.012774 hold_slack_ns=0.011733 ...
    SIGNOFF PASS rodeo_ktls: 31 passed; not applicable: frozen, antenna, levels

Its ``report.json`` gives the verdict PASS with ``release`` true and no check left out. While it ran, a trial of the
model-match bad inputs on a scratch folder that linked r16's views (rather than copying them) wrote the stale fast
model and the short abstract into ``build/rodeo_ktls/views`` (15:38 to 16:24). Those two views were then written
again by their own stages, and equal the release files below their heading line. The run's checks read the release
files and the database, not that folder, and its faults, which do read it, ran after the views were written again.
``signoff run --only faults`` of 42a6aeb, whose model match also reports the early side of the clock-to-output arcs,
passed on the same database (3 of 3).

Rebuild from a clean clone
--------------------------

Run r17 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10`` of commit 92cbc95 in a fresh clone, as one
command, with an empty home folder, ``build`` a link to an empty folder and the locked limits beside the clone. It
started at 15:25, beside r16's ``--release`` run and later beside further drc draws on r16 (3 to 4 threads).

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 6.2
   * - Floorplan to stitching
     - 5.3
   * - Global placement, resizing and repair
     - 25.6
   * - Clock tree
     - 14.7
   * - Global route with its repair rounds
     - 26.1
   * - Detailed route
     - 73.4
   * - Timing ECO, finish and GDS
     - 8.9
   * - Abstract, models, SDC views and pin order
     - 13.8
   * - ``signoff run --release`` on 10 threads
     - 37

The synthesized netlist, the placed, clock-tree and routed databases, the finished database, its DEF, GDS and
netlist equal r16's byte for byte (``cmp``). The global-route database differs in 60 bytes of its 94 MB, with the
same log apart from the run time (the same repair from -112.8 to +7.8 ps and 945,838 um of wire), and the detailed
route that reads it gave the same database again. The routed SPEF differs in its date line.

The configuration with the release bars (``build/signoff/full``)::

    PASS  rebuilt      9 of 9 items passed, 3 s
    PASS  slack        36 of 36 items passed, 689 s
    PASS  drc          3 of 3 items passed, 1785 s
    PASS  mutants      2 of 2 items passed, 1894 s
    PASS  faults       3 of 3 items passed, 321 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=79347 ... cell_area_um2=11082 ... power_mw=65.009 period_ns=1 setup_slack_ns=0.012774 hold_slack_ns=0.011733 ...
    SIGNOFF PASS rodeo_ktls: 31 passed; not applicable: frozen, antenna, levels

Its ``report.json`` gives the verdict PASS with ``release`` true and no check left out.

The release files that it wrote equal the committed ``views-1.2/`` byte for byte, heading lines included. The
project's own checks then passed on the database, with r16's figures (clock tree: latest sink 307.8 ps and skew 66.8
ps at SS; SLVT share 1.5%; scan shift through all eight chains; ``XCHECK PASS: every control output known in 406 clk
cycles``; outline; feed points; views; model match, 1,004 arcs at each corner; pin order, 211 of 211 east pins within
one track), and each failed on its bad input. ``make signoff`` exited with status 0 after 4 hours and 2 minutes, at
19:27.

Further drc draws
-----------------

``signoff run --only drc --seed N`` on r16's database, which r17 equals, drew 69 other windows for each of the seeds
11, 12 and 13. Each passed with no marker outside the rules that stock blocks break too. The draws overlap, and the
number of distinct windows that they covered together was not counted.

Unchecked
---------

The drc check ran the deck on 69 of the die's 342 windows in each sign-off run, the same windows each time, and on
69 more in each of the three further draws. The early side of the models'
clock-to-output arcs was measured after the runs on the same database (``make model-match``, integration notes,
section "Views"); it is reported and not judged.
