Logic ECO of release 1.1
========================

Run r14 applied the fetch port fix of release 1.1 (``eco/rtl.patch``) to the routed database of release 1.0 by the
ECO stages in ``eco/``. Its final database was built by the stages as committed at c71dcfe (the last commit that any
ECO stage reads is the one before it, which widened the held wires' margin), and ``views-1.1/`` names c71dcfe and
r14 in its headers. Its start is r11's finished database, whose DEF, GDS and netlist run r12 rebuilt byte for byte
from a clean clone (``runs/rebuild.rst``), so it is the database that ``make signoff`` builds. The ECO's own folder,
``build/rodeo_ktls_eco``, only reads the 1.0 database and netlist, so no 1.0 stage ran again. The stages ran by
``make -o finish -o synth eco-gds`` in the working copy, with ``build/rodeo_ktls`` a hard-link copy of r11's folder;
each stage ran whole, with no step by hand. The route stage ran three times, as the section on it tells, and the
stages after it each time. Run r13, the first trial, is summed up at the end.

.. image:: logic_eco.png
   :width: 900

The picture is the north-west part of the finished ECO database (x 0 to 160 um, y 112 to 172.8 um, ``make
eco-picture``): cells grey, M2 to M4 faint, the 9 added cells red. Four sit beside the discard flag and the
time-out event register on the west edge (x 13 to 18 um), one beside ``response_last`` below them, one beside the
driver of the fetch port's reset branch (x 130 um), and three beside the time-out compare's last gates on the north
edge (x 153 um).

Changed cone
------------

The patched RTL went through the same synthesis script and settings (``make eco-synth``). ABC maps each module as a
whole, so the patched fetch port came out with other gates and net names than release 1.0's. ``eco/cone.py`` matches
nets by function: every register, macro and port bit is a shared variable, 4,096 random patterns propose equal nets,
and z3 proves each pair. An input of a register, macro or submodule whose function differs is a changed endpoint.
Each changed endpoint's new function is then built from nets that the 1.0 netlist already has (resubstitution): a
greedy choice among the old function's own net, the nets two gates before it, the named nets, the register outputs
and the cofactors of the old function on its state vector, joined by one cell or by a few that Yosys and ABC map
from a sum of products, and z3 proves the result equal to the new netlist's endpoint::

    module ktls_fetch_port$rodeo_ktls.u_fetch_port: 879 endpoints, 2 changed (877 proved unchanged by z3)
      changed endpoint u_fetch_port/discard$_SDFFE_PP0P_/D
        resubstituted over old _0671_, old _0915_, old _0000_, old _1396_, old reset, old _0002_
      changed endpoint u_fetch_port/timeout_event$_DFF_P_/D
        resubstituted over old expired, old fetch_req_valid, cofactor state[0]=0 state[1]=0 state[2]=1
    module ktls_record_walker$rodeo_ktls.u_tracker.u_walker: 403 endpoints, 0 changed (403 proved unchanged by z3)
    module ktls_round_stage$rodeo_ktls.u_ring.g_stage[1].u_round_stage: 696 endpoints, 0 changed (696 proved unchanged by z3)
    module rodeo_ktls: 6696 endpoints, 0 changed (6696 proved unchanged by z3)
    cells added 9, cells removed 0

The discard flag's next state is the old one (``_0671_``) or-ed with the time-out's own set for a response in
progress, five cells over the old flag's next state, the buffered time-out term (``_0915_``, the net of ``_1980_``
in the database), ``response_last``, the discard flag, the old AND3 ``_1396_`` and ``reset``. The time-out event is
the old ``expired`` or ``fetch_req_valid`` and the compare; the compare is not a net of the 1.0 netlist, since ABC
merged the state decode into its last gates, so the cone copies those three gates (``_1979_`` AO221 to an AO21,
``_1980_`` OR2 and ``_2031_`` INV; the buffer between them is a wire) with the state register's outputs held at
PORT_RECEIVE, which leaves the compare alone, and one AO21 joins them. No old gate goes dead. The cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Type
     - Inputs
   * - ``eco_1``
     - INVx1
     - ``_1396_`` (``_2653_``)
   * - ``eco_2``
     - OAI21x1
     - discard QN, ``_0914_`` (``_1980_``), ``eco_1``
   * - ``eco_3``
     - INVx4 (x1 in the patch)
     - ``reset`` (the branch of ``_1780_``)
   * - ``eco_4``
     - OA21x2
     - ``eco_1``, ``response_last`` QN, ``eco_3``
   * - ``eco_5``
     - AO21x1
     - ``eco_2``, ``eco_4``, old next state ``_0671_`` (``_2657_``); drives ``discard``'s D
   * - ``eco_6``
     - AO21x1
     - ``_0887_`` (``_1953_``), ``_0903_`` (``_1969_``), ``_0912_`` (``_1978_``)
   * - ``eco_7``
     - OR2x2
     - ``eco_6``, ``_0901_`` (``_1967_``)
   * - ``eco_8``
     - INVx4 (x1 in the patch)
     - ``eco_7``
   * - ``eco_9``
     - AO21x1
     - ``fetch_req_valid`` (``_1599_``), ``eco_8``, ``expired`` (``_2031_``); drives ``timeout_event``'s D

The first trial of this cone (with the old placement rule) left ``eco_3`` and ``eco_8`` driving 127 and 136 um of
new wire at x1 and broke the slew limit (437 ps against 320 at SS). ``apply.tcl`` now estimates each added cell's
output span from the places its neighbours give and takes a stronger twin in proportion above 40 um
(``ECO_LONG_NET_UM``): both became INVx4, and the finished database has no slew, capacitance or fanout violation.

Patch and placement
-------------------

``eco/apply.tcl`` reads the start database and the patch, fails on any cell, pin or net that the database lacks
(``tests/cases/eco_missing_cell.tcl``), and places each added cell in the run of filler sites nearest the cells of
the start database on its nets, so that the long wires are those between added cells and the old nets, some on
critical paths, get short branches. 28 fillers made way; no cell of the start database moved. The patch touched 21
nets: the 9 outputs of the added cells and 12 nets of the start database that gained a pin or, for the two
endpoints, lost one. The incremental global route then planned them.

Detailed route
--------------

A plain ``detailed_route`` reroutes the whole block of a routed database (r13's trial: 802 violations in its first
iteration, 28 GB), so the route stage routes the touched nets in a scratch session around the other nets' wires as
obstructions, keeps only their wires and splices them into the patched database (``eco/route.tcl``,
``held_shapes.py``, ``def_routes.py``, ``splice.tcl``). A round that ends with violations names the held nets under
them, and the next round routes those again too. The route stage ran three times in r14, each time from start to end
in one go, because sign-off found faults in the first two results that the router's own check could not see:

.. list-table::
   :header-rows: 1

   * - Database
     - Held wires as obstructions
     - Route stage
     - What sign-off found
   * - first
     - shapes over a guide on the guide's own layer or the cut between two guide layers, 500 nm around the guides
     - 21 nets around 21,894 obstructions, 8 violations; then 33 nets (12 held nets again) around 31,598, none
     - lvs: 6 shorts in the GDS, among them ``u_fetch_port/eco_1_Y`` to ``u_ghash/u_multiply/net12349``; every
       other check that ran passed
   * - second
     - shapes on any layer over a guide, 500 nm around the guides
     - 21 nets around 78,531 obstructions, 8 violations; then 33 nets around 120,522, none
     - routing: one spot of M5 spacing, end-of-line and V5 cut-spacing violations between ``u_fetch_port/eco_3_Y``
       and ``u_tracker/_06330_`` at 106.764 126.512 um; the 28 other checks passed
   * - third
     - shapes on any layer up to 3 um around the guides
     - 21 nets around 241,123 obstructions, 8 violations; then 33 nets (the same 12 held nets again) around
       357,383, none; ``e2_shorts`` passed (2,681 shapes against 357,383)
     - nothing: every check passed (below)

In the first database the router had landed ``eco_1_Y``'s via stack from M2 to M4 on M3 at x 6.453 um, where the net
had guides on M2 and M4 only, on a held M3 wire of ``net12349`` that ``held_shapes.py`` had left out, since it took a
shape only on its guide's layer. In the second, the router had ended a via of ``eco_3_Y`` 510 nm beyond its nearest
guide, end to end on one M5 track with a held wire just outside the 500 nm margin. The router's own check reads the
obstructions as blockages, not as another net's metal, so it showed neither. ``eco/spliced_shorts.py`` (stage
``e2_shorts``) now compares the spliced wires with the other nets' wires and fails on a short; it names 75 touching
shapes on the first database and passes the later ones, but it does not check spacing.

Fill then placed one filler in the gap that the added cells left.

Timing
------

The ECO's report (``reports/e5_timing.txt``; the timing stage swaps threshold voltages only on paths through the
added cells and their neighbours that fall under its 12 ps margin)::

    9 added cells, 42 neighbours
    before: setup 13.87 ps at SS (tns 0.00), hold 11.24 ps at FF (tns 0.00)
    paths through the added cells and their neighbours before: setup 63.60 ps at SS, hold 21.02 ps at FF
    0 cells to SLVT
    after: setup 13.87 ps at SS (tns 0.00), hold 11.24 ps at FF (tns 0.00)

Release 1.0 signed off at +13.87 ps of setup at SS and +11.24 ps of hold at FF; the ECO database reads the same
figures after extraction, before and after its timing stage, and the final stage's report (``6_final.txt``) gives
them again with no slew, capacitance or fanout violation. The worst paths through each added cell's output
(``make eco-cone-paths``, ``reports/e6_cone_paths.txt``; third database)::

    u_fetch_port/eco_1/Y     INVx1_ASAP7_75t_R      setup SS slack   205.02 ps  u_regs/fetch_timeout[15]$_SDFFE_PP0P_/QN -> u_fetch_port/discard$_SDFFE_PP0P_/D
    u_fetch_port/eco_1/Y     INVx1_ASAP7_75t_R      hold  FF slack    94.09 ps  u_fetch_port/discard$_SDFFE_PP0P_/QN -> u_fetch_port/discard$_SDFFE_PP0P_/D
    u_fetch_port/eco_2/Y     OAI21x1_ASAP7_75t_R    setup SS slack   246.93 ps  u_regs/fetch_timeout[15]$_SDFFE_PP0P_/QN -> u_fetch_port/discard$_SDFFE_PP0P_/D
    u_fetch_port/eco_2/Y     OAI21x1_ASAP7_75t_R    hold  FF slack    50.33 ps  u_fetch_port/discard$_SDFFE_PP0P_/QN -> u_fetch_port/discard$_SDFFE_PP0P_/D
    u_fetch_port/eco_3/Y     INVx4_ASAP7_75t_R      setup SS slack   471.67 ps  u_reset_sync.reset_n_out$_DFF_P_/QN -> u_fetch_port/discard$_SDFFE_PP0P_/D
    u_fetch_port/eco_3/Y     INVx4_ASAP7_75t_R      hold  FF slack   180.00 ps  u_reset_sync.reset_n_out$_DFF_P_/QN -> u_fetch_port/discard$_SDFFE_PP0P_/D
    u_fetch_port/eco_4/Y     OA21x2_ASAP7_75t_R     setup SS slack   205.02 ps  u_regs/fetch_timeout[15]$_SDFFE_PP0P_/QN -> u_fetch_port/discard$_SDFFE_PP0P_/D
    u_fetch_port/eco_4/Y     OA21x2_ASAP7_75t_R     hold  FF slack    66.10 ps  u_fetch_port/response_last$_DFFE_PN_/QN -> u_fetch_port/discard$_SDFFE_PP0P_/D
    u_fetch_port/eco_5/Y     AO21x1_ASAP7_75t_R     setup SS slack   205.02 ps  u_regs/fetch_timeout[15]$_SDFFE_PP0P_/QN -> u_fetch_port/discard$_SDFFE_PP0P_/D
    u_fetch_port/eco_5/Y     AO21x1_ASAP7_75t_R     hold  FF slack    50.33 ps  u_fetch_port/discard$_SDFFE_PP0P_/QN -> u_fetch_port/discard$_SDFFE_PP0P_/D
    u_fetch_port/eco_6/Y     AO21x1_ASAP7_75t_R     setup SS slack   437.42 ps  u_regs/fetch_timeout[15]$_SDFFE_PP0P_/QN -> u_fetch_port/timeout_event$_DFF_P_/D
    u_fetch_port/eco_6/Y     AO21x1_ASAP7_75t_R     hold  FF slack   126.03 ps  u_fetch_port/elapsed[15]$_SDFFE_PP0P_/QN -> u_fetch_port/timeout_event$_DFF_P_/D
    u_fetch_port/eco_7/Y     OR2x2_ASAP7_75t_R      setup SS slack   401.07 ps  u_regs/fetch_timeout[11]$_SDFFE_PP0P_/QN -> u_fetch_port/timeout_event$_DFF_P_/D
    u_fetch_port/eco_7/Y     OR2x2_ASAP7_75t_R      hold  FF slack   126.03 ps  u_fetch_port/elapsed[15]$_SDFFE_PP0P_/QN -> u_fetch_port/timeout_event$_DFF_P_/D
    u_fetch_port/eco_8/Y     INVx4_ASAP7_75t_R      setup SS slack   401.07 ps  u_regs/fetch_timeout[11]$_SDFFE_PP0P_/QN -> u_fetch_port/timeout_event$_DFF_P_/D
    u_fetch_port/eco_8/Y     INVx4_ASAP7_75t_R      hold  FF slack   126.03 ps  u_fetch_port/elapsed[15]$_SDFFE_PP0P_/QN -> u_fetch_port/timeout_event$_DFF_P_/D
    u_fetch_port/eco_9/Y     AO21x1_ASAP7_75t_R     setup SS slack   392.64 ps  u_regs/fetch_timeout[11]$_SDFFE_PP0P_/QN -> u_fetch_port/timeout_event$_DFF_P_/D
    u_fetch_port/eco_9/Y     AO21x1_ASAP7_75t_R     hold  FF slack    45.73 ps  u_fetch_port/state[2]$_SDFF_PP0_/QN -> u_fetch_port/timeout_event$_DFF_P_/D

Stage times of the third database on the machine beside other jobs: cone 1.5 minutes and patch 57 s (kept from the
first), route 24.7 minutes (two rounds of 12 passes at 4 threads and the splice), shorts 53 s, fill 27 s,
extraction 76 s, timing 194 s, final 268 s, GDS 27 s.

Sign-off of the ECO level
-------------------------

Sign-off of the third database, in the working copy, with the ECO configuration and its locked limits::

    signoff run signoff/rodeo_ktls_eco.toml -j 7 --out build/signoff/eco_r14c --record --only <all but rebuilt,faults>
    PASS  frozen       5 of 5 items passed, 412 s
    PASS  equiv        6 of 6 items passed, 532 s
    PASS  lvs          7 of 7 items passed, 624 s
    PASS  slack        36 of 36 items passed, 704 s
    PASS  rtl          7 of 7 items passed, 1625 s
    PASS  gatesim      22 of 22 items passed, 1865 s
    PASS  routing      6 of 6 items passed, 2134 s
    PASS  drc          3 of 3 items passed, 2316 s
    PASS  mutants      2 of 2 items passed, 2424 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=11195 ... power_mw=66.072 period_ns=1 setup_slack_ns=0.013869 hold_slack_ns=0.011235 ...
    SIGNOFF PARTIAL rodeo_ktls_eco (not signed off): 29 passed; not applicable: antenna, levels, record; not run: rebuilt, faults

The frozen check's figures: cells added 9, removed 0, resized 0, moved 0, nets rerouted 33, each within its goal.
The 28 fillers that made way are not cells of the frozen placement. After ``make eco-release RELEASE_RUN=r14`` wrote
``views-1.1/`` (commit c71dcfe in the headers), ``--only rebuilt,faults`` passed 9 of 9 and 3 of 3. A whole run in one
go afterwards (``--out build/signoff/eco_r14c_full``, 5 threads, beside the drc draws, 63 minutes)::

    PASS  faults       3 of 3 items passed, 345 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rodeo_ktls_eco: 32 passed; not applicable: antenna, levels

The project's own checks on the ECO database (``make eco-signoff-scripts eco-same-views eco-signoff-scripts-fail``,
with ``-o finish -o synth`` since ``build/rodeo_ktls`` is a copy of r11's folder):

- clock tree: latest sink and skew 312.8 and 58.0 ps at SS, 248.7 and 53.4 at TT, 213.3 and 57.0 at FF over 6,641
  sinks, as release 1.0;
- SLVT share 3.0% of 88,547 cells; scan shift through all 8 chains (release 1.0's chain list, since the ECO adds no
  flip-flop); four-state reset (``XCHECK PASS: every control output known in 406 clk cycles``); outline; feed
  points (119 a rail); model match, 1,004 arcs at SS, TT and FF; pin order;
- the ECO's own: cone scope, spliced shorts, and the LEF and pin-order file equal to release 1.0's below the heading.

Each failed on its bad input (clock tree, SLVT share, scan shift, outline, feed points, stale views and model match,
pin order, moved pin in the views, missing cell in the patch, two nets on one track).

drc draws
---------

``make eco-drc-windows`` counts the windows of the deck's grid (19 x 18 of 9.891 x 9.600 um) that hold an added
cell or a wire of a rerouted net (the 21 nets of the patch and the 12 held nets routed again): 52, along the west
edge, the north edge and the column of the reset branch. Each sign-off draw checks 69 of the 342 windows. The run's
own draw (default seed) checked 9 of the 52. To choose further seeds, runs of ``--only drc`` were started and stopped
once they had cut their 69 window files, before the deck ran, and the windows among them read from those files: seeds
2 to 6 in the session of r14, and 9 to 49 in the next (44 trial runs in all; no drc result comes from them). Each full
draw below ran with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Draw
     - Folder
     - ECO windows drawn (new)
     - drc
   * - default seed, the recording run
     - ``build/signoff/eco_r14c``
     - 9 (9)
     - PASS, 3 of 3 items, no marker outside the rules that stock blocks break
   * - seed 5
     - ``build/signoff/eco_r14c_drc_seed5``
     - 9 (8)
     - PASS, 3 of 3, 737 s at 10 threads
   * - seed 4
     - ``build/signoff/eco_r14c_drc_seed4``
     - 8 (6)
     - PASS, 3 of 3, 832 s at 10 threads
   * - seed 7
     - ``build/signoff/eco_r14c_drc_seed7``
     - 11 (4)
     - PASS, 3 of 3, 1,450 s at 5 threads
   * - seed 8
     - ``build/signoff/eco_r14c_drc_seed8``
     - 7 (1)
     - PASS, 3 of 3, 1,421 s at 5 threads
   * - seed 12
     - ``build/signoff/eco_r14c_drc_seed12``
     - 12 (4)
     - PASS, 3 of 3, 1,291 s at 4 threads
   * - seed 31
     - ``build/signoff/eco_r14c_drc_seed31``
     - 12 (3)
     - PASS, 3 of 3, 1,534 s at 3 threads
   * - seed 36
     - ``build/signoff/eco_r14c_drc_seed36``
     - 7 (2)
     - PASS, 3 of 3, 1,666 s at 3 threads
   * - seed 3
     - ``build/signoff/eco_r14c_drc_seed3``
     - 6 (1)
     - PASS, 3 of 3, 1,790 s at 3 threads
   * - seed 9
     - ``build/signoff/eco_r14c_drc_seed9``
     - 9 (1)
     - PASS, 3 of 3, 1,700 s at 3 threads
   * - seed 14
     - ``build/signoff/eco_r14c_drc_seed14``
     - 9 (1)
     - PASS, 3 of 3, 2,062 s at 3 threads
   * - seed 19
     - ``build/signoff/eco_r14c_drc_seed19``
     - 12 (1)
     - PASS, 3 of 3, 1,605 s at 3 threads

The twelve draws checked 41 of the 52 windows, each with no marker outside the rules that stock blocks break. Never
drawn: (2,13) (3,13) (5,13) (7,13) (9,13) (10,13) (4,15) (3,17) (4,17) (8,17) (9,17), 11 windows. Of these, (2,13),
(10,13), (3,17) and (4,17) came up in one trial run each (seeds 22, 23, 21 and 40); seed 21's draw was started and
stopped at the end of the session, and 22, 23 and 40 were not run.
The trial runs show why the last windows stay out: the draw seldom takes a window over the SRAM macros. Of the 44
trial runs, the windows of the block's north-west, over the checkpoint and connection SRAMs, came up in at most one
run each, while windows of standard cells came up in 8 to 18. Seven of the ECO's windows came up in none: (3,13),
(5,13), (7,13), (9,13), (4,15), (8,17) and (9,17) (column, row). Their rerouted nets cross the macros on the upper
metals.

The windows that no draw checked were run through the flow's KLayout deck by ``make eco-window-drc``
(``eco/window_drc.py``), a check of the project's own that stands in for the draws there: each window, 1 um wider, is cut from the ECO's GDS and from release 1.0's, the deck runs on
both cuts, and a marker touching the window that only the ECO's cut has fails, but for V5.M6.AUX.2 (the deck wants a
V5 exactly as wide as the M6 wire across it, which the router's own VIA_VIA56 breaks wherever it ends an M6 wire;
release 1.0's cuts of these windows hold 1,726 such markers). On r14's database, run on the 24 windows that the first
five draws had left::

    column  row   ECO   1.0   new unjudged  new markers
         0    5   473   473     0        0
         0    8   371   371     0        0
         1   13   399   399     0        0
         2   13   294   294     0        0
         3   13   420   420     0        0
         5   13   361   361     0        0
         6   13   349   349     0        0
         7   13   294   294     0        0
         8   13   395   391     4        4  V5.M6.AUX.2 at (87.120,125.888), ...
         9   13   432   432     0        0
        10   13   470   467     3        3  V5.M6.AUX.2 at (102.528,125.760), ...
         4   15   241   241     0        0
         4   16   307   307     0        0
         2   17   255   255     0        0
         3   17   344   344     0        0
         4   17   266   266     0        0
         5   17   352   352     0        0
         6   17   319   315     4        4  V5.M6.AUX.2 at (66.720,165.440), ...
         7   17   241   237     4        4  V5.M6.AUX.2 at (70.800,163.904), ...
         8   17   289   289     0        0
         9   17   349   349     0        0
        10   17   246   246     0        0
        11   17   316   316     0        0
        12   17   448   448     0        0
    not judged: 15 new V5.M6.AUX.2 markers (reason as above)
    WINDOW DRC PASS: 24 windows, no judged marker that release 1.0's layout does not have

The 15 new V5.M6.AUX.2 markers each lie on a VIA_VIA56 that release 1.0 does not have. With the planted M5 sliver of
``tests/cases/window_drc_plant.txt`` (10 nm wide, in window (4,15)) the check fails: ``WINDOW DRC FAIL: 1 markers in
1 windows that release 1.0's layout does not have`` (M5.W.1). This is a comparison with the signed-off layout by the
deck that sign-off's drc check runs, not that check: it does not leave out the rules that sign-off leaves unjudged, it
judges only what the ECO changed, and it reads no tap cell copy or macro layout beyond what the GDS holds.

How r14 ran
-----------

``make signoff`` of both levels from a clean clone, the ECO configuration's ``--release`` run on that build, and
release 1.0's configuration on the same build were run later as run r15 (``runs/release_1_1.rst``), which gave r14's
ECO database byte for byte. In r14 the ECO stages ran in the working copy on a hard-link copy of
r11's folder; a sub-make of the bad-input checks without ``-o finish`` there started release 1.0's synthesis and
global route again, because r11's stamps predate commits that those stages read, and was stopped within a minute; the
synthesized netlist it wrote equals r11's and r12's byte for byte, and no database that the ECO reads was touched.

Earlier trial: run r13
----------------------

Run r13 ran the first version of these stages on the same start. ``cone.py`` then copied the new netlist's gates in
the fan-in of the two changed endpoints, cut only at nets that the old netlist also has: 65 cells (mostly a second
time-out compare that ABC had built from other partial terms) and 6 removed, 184 nets touched. Its route stage needed
a second round of 18 held nets, started by hand, and the extracted timing read -65.91 ps of setup at SS (TNS
-4,816 ps), because the added cells loaded gates of the critical time-out compare over rerouted wires (an AND3x1
reached 219.5 ps of slew). Its timing stage then crashed in OpenROAD: it kept the paths of several
``find_timing_paths`` calls, which OpenSTA frees at the next call. r14 fixed the three causes: the resubstitution
(9 cells, no old gate loaded far away), the placement rule, and the timing stage's path handling.
