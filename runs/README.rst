Runs
====

Each run below decided something about the flow or the design, and its record gives the tool's lines, the diagnosis, the fix and the figures before and after. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 30 ps of setup uncertainty, ideal clocks and placement parasitics. The SRAM views are typical only, so every slack here is an estimate. Area and cells count standard cells without taps or macros, after synthesis for the runs that were not placed and in the last database of the others.

.. list-table::
   :header-rows: 1

   * - Run
     - Id
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - `first_synthesis <first_synthesis.rst>`_
     - r1
     - scan stitching
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - 10,983
     - 88,815
   * - `early_sdc <early_sdc.rst>`_
     - r2
     - early sign-off of r1
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - 10,983
     - 88,815
   * - `lvt_rvt_placement <lvt_rvt_placement.rst>`_
     - r3
     - timing repair, no database
     - -0.306
     - -1,290.8
     - not timed
     - 0.099
     - not routed
     - 11,332
     - 86,820
   * - `fanout_limit <fanout_limit.rst>`_
     - r4
     - flow checks, failed
     - -0.043
     - -9.3
     - -0.005
     - 0.099
     - not routed
     - 11,201
     - 87,574
   * - `placed <placed.rst>`_
     - r5
     - flow checks, passed
     - -0.125
     - -91.8
     - -0.006
     - 0.099
     - not routed
     - 11,184
     - 87,446
   * - `repair_passes <repair_passes.rst>`_
     - r6
     - timing repair of r5, two passes
     - -0.071
     - -22.2
     - -0.006
     - 0.099
     - not routed
     - 11,197
     - 87,496
   * - `current_rtl <current_rtl.rst>`_
     - r7
     - flow checks, passed
     - +0.0003
     - 0.0
     - -0.006
     - 0.098
     - not routed
     - 10,306
     - 80,479
   * - `landing <landing.rst>`_
     - r8
     - flow checks, passed
     - +0.000
     - 0.0
     - -0.006
     - 0.10 or less
     - not routed
     - 10,440 (synthesis)
     - 84,706
   * - `clock_tree <clock_tree.rst>`_
     - b1
     - clock tree on the database of r4, propagated clocks
     - -0.060
     - -37.5
     - +0.019
     - not routed
     - not routed
     - 12,350
     - 100,068
   * - `global_route <global_route.rst>`_
     - b2
     - global route of b1; detailed route stopped after its second pass
     - -0.027
     - -6.0
     - +0.020
     - 0
     - 5,573 after the second pass
     - 12,392
     - 100,469
   * - `gate_span <gate_span.rst>`_
     - b3
     - global route of a clock tree on the database of r4, gate groups held to 30 um
     - -0.017
     - -2.4
     - +0.020
     - 0
     - not routed
     - 12,412
     - 100,142
   * - `release <release.rst>`_
     - r9
     - GDS and sign-off of the frozen RTL
     - +0.004 after the ECO (-0.014 before)
     - 0.0
     - +0.014 at FF
     - 0
     - 0
     - 10,928
     - 85,902

   * - `kept_registers <kept_registers.rst>`_
     - r10
     - GDS and sign-off with every register kept, the ECO in the chain
     - +0.012 after the ECO (-0.035 before)
     - 0.0
     - +0.010 at FF
     - 0
     - 0 from the router, 1 from the deck
     - 11,166
     - 88,106
   * - `closure <closure.rst>`_
     - r11
     - GDS, SIGNOFF PASS and the release run
     - +0.014 after the ECO (-0.015 before)
     - 0.0
     - +0.011 at FF
     - 0
     - 0
     - 11,194
     - 88,538
   * - `rebuild <rebuild.rst>`_
     - r12
     - plain ``make signoff`` of release 1.0.1 from a clean clone, SIGNOFF PASS
     - +0.014 after the ECO (-0.015 before)
     - 0.0
     - +0.011 at FF
     - 0
     - 0
     - 11,194
     - 88,538
   * - `logic_eco <logic_eco.rst>`_ (trial)
     - r13
     - release 1.1's logic ECO on r11's database, a 65-cell cone: patch, route, fill and extraction; timing stage crashed
     - -0.066 before the timing stage
     - -4.8
     - +0.011 at FF
     - 0
     - 0 from the router of the touched nets
     - not measured
     - 88,597
   * - `logic_eco <logic_eco.rst>`_
     - r14
     - release 1.1's logic ECO on r11's database by resubstitution (9 cells) to GDS; sign-off of the ECO level passed every check (29 in the recording run, rebuilt and faults in a run of their own)
     - +0.014 (as release 1.0)
     - 0.0
     - +0.011 at FF
     - 0
     - 0 from the router of the touched nets; sign-off routing and drc passed
     - 11,195
     - 88,547
   * - `release_1_1 <release_1_1.rst>`_
     - r15
     - ``make signoff SIGNOFF_FLAGS=--release`` of both levels from a clean clone: release 1.0 rebuilt byte for byte and SIGNOFF PASS (31), release 1.1's ECO equal to r14's and SIGNOFF PASS (32), both with the release bars
     - +0.014 (both levels)
     - 0.0
     - +0.011 at FF
     - 0
     - 0 from the router of the touched nets; sign-off routing and drc passed
     - 11,195
     - 88,547
   * - `release_1_2 <release_1_2.rst>`_
     - r16
     - release 1.2's RTL laid out from a clean clone to GDS, views written into ``views-1.2/``, ``signoff run --record`` SIGNOFF PASS (30), then ``--release`` SIGNOFF PASS (31)
     - +0.013 after the ECO (-0.008 before)
     - 0.0
     - +0.012 at FF
     - 0
     - 0
     - 11,082
     - 86,831
   * - `release_1_2 <release_1_2.rst>`_
     - r17
     - ``make signoff SIGNOFF_FLAGS=--release`` of release 1.2 from a clean clone: r16's database, GDS and views again byte for byte, SIGNOFF PASS (31) with the release bars
     - +0.013 (as r16)
     - 0.0
     - +0.012 at FF
     - 0
     - 0
     - 11,082
     - 86,831
   * - `release_1_2_1 <release_1_2_1.rst>`_
     - r18
     - release 1.2.1: views written again on r16's database with the early models, ``make signoff SIGNOFF_FLAGS=--release`` SIGNOFF PASS (31), 1,328 model arcs per corner within 3% or 10 ps
     - +0.013 (r16's database)
     - 0.0
     - +0.012 at FF
     - 0
     - 0
     - 11,082
     - 86,831

Hold is taken at the fast corner before the clock tree, and is repaired after it. The figures of r9 to r12 are those
of their sign-off runs, on extracted parasitics and propagated clocks. r9's setup figure after the ECO is the flow's,
since its sign-off ran on the database without the ECO.
