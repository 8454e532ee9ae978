Rebuild of release 1.0 from a clean clone
=========================================

Run r12 is a plain ``make signoff`` of commit df726eb (release 1.0.1) in a fresh clone, as one command with nothing
pulled in between, an empty home folder, ``build`` a link to an empty folder and the locked limits beside the clone.
It is the check that release 1.0's database and views rebuild from the committed files, and its database is the
start of the logic ECO of release 1.1.

The order of the derates in the SDC views
-----------------------------------------

A rebuild of db7281c in another session had given the nine views of release 1.0 byte for byte but the two SDC views,
which held the same lines with the two ``set_timing_derate -cell_delay`` lines of ``fakeram_256x128`` six lines
later. ``write_sdc`` writes the derates of library cells in the order of a table keyed by the cells' addresses, so the
order follows where each session allocates the cells. The writer cannot be told to sort them, so ``view_sdc.tcl``
now sorts each run of such lines by cell name and then by text after ``write_sdc`` has written them (81e0c4e).

Four sessions of the writer on r11's database show it:

.. list-table::
   :header-rows: 1

   * - Writer
     - Libraries read
     - Order of the library-cell derates
   * - before 81e0c4e
     - in the flow's order
     - 256x128, 256x64, 7_64x256, regfile (the committed views of release 1.0)
   * - before 81e0c4e
     - in reverse
     - regfile, 7_64x256, 256x64, 256x128
   * - 81e0c4e
     - in the flow's order
     - 7_64x256, 256x128, 256x64, regfile
   * - 81e0c4e
     - in reverse
     - 7_64x256, 256x128, 256x64, regfile, the same file byte for byte

Three more sessions of the old writer with the libraries in the flow's order gave the committed order each time, so a
session on this machine alone does not show the fault; a different allocation does. The two SDC views of release
1.0.1 (df726eb) are the new writer's on r11's database. They hold exactly the lines of release 1.0, and only the
``fakeram7_64x256`` pair moved. The other seven views are release 1.0's.

The run
-------

r12 ran ``make signoff`` of df726eb as one command, with no ``SIGNOFF_FLAGS``, 8 threads a stage and 12 for detailed
routing, on a machine that ran other jobs beside it. It started at 23:17 and sign-off ended at 03:00.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 5.0
   * - Floorplan to stitching
     - 3.8
   * - Global placement, resizing and repair
     - 25.4
   * - Clock tree
     - 16.6
   * - Global route with its repair rounds
     - 27.1
   * - Detailed route
     - 74.9
   * - Timing ECO, finish and GDS
     - 8.4
   * - Abstract, models, SDC views and pin order
     - 12.3
   * - ``signoff run`` on 8 threads
     - about 42

Every figure that r11 gave came again. Placement ended at +0.14 ps, the global-route repair went from -94.5 to
-12.1 and then +10.0 ps, and the timing ECO took setup from -15.36 to +13.87 ps at SS with 988 SLVT swaps, hold
+11.24 ps at FF. The synthesized netlist, the placed database, the DEF, the GDS and the netlist of the finished
database equal r11's byte for byte; the routed and final ``.odb`` files differ in their bytes but give the same DEF.

Sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 3 s
    PASS  drc          3 of 3 items passed, 2240 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=0.013869 hold_slack_ns=0.011235 ... power_mw=66.072 ...
    SIGNOFF PASS rodeo_ktls: 31 passed; not applicable: frozen, antenna, levels

``rebuilt`` compared the nine views written again by the run, the two SDC views among them, with the committed
``views/`` of release 1.0.1, and each was equal.

``make signoff`` went on with the views and the project's own checks and exited with status 0 after 4 hours 23
minutes. Each check passed and failed on its bad input: clock tree (latest sink 312.8 ps, skew 58.0 ps at SS), SLVT
share 3.0%, scan shift through all eight chains, four-state reset, outline, feed points, views, model match (1,004
arcs at each corner, clock-to-output within 9.8, 6.7 and 5.1 ps at SS, TT and FF), pin order and the ECO's lookup.

