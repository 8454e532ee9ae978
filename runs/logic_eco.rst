Logic ECO of release 1.1
========================

Run r13 applied the fetch port fix of release 1.1 (``eco/rtl.patch``) to the routed database of release 1.0 by the
ECO stages in ``eco/``. Its start is r11's finished database, whose DEF, GDS and netlist run r12 rebuilt byte for
byte from a clean clone (``runs/rebuild.rst``), so it is the database that ``make signoff`` builds. The ECO's own
folder, ``build/rodeo_ktls_eco``, only reads the 1.0 database and netlist, so no 1.0 stage ran again. The ECO stages
were run by ``make -o finish -o synth eco-gds`` in the working copy, with ``build/rodeo_ktls`` a copy of r11's folder,
and not yet by ``make signoff`` from a clean clone.

.. image:: logic_eco.png
   :width: 800

The picture is the north-west part of the patched database (x 0 to 160 um, y 112 to 172.8 um) after the patch stage:
cells grey, M2 to M4 faint, the 65 added cells red. The fetch port lies in the channel along the west edge and in
the strip above the SRAMs on the north edge, where its compare and count logic sits.

Changed cone
------------

The patched RTL went through the same synthesis script and settings (``make eco-synth``). ABC maps each module as a
whole, so the patched fetch port came out with other gates and net names than release 1.0's, and the netlists of
three unchanged modules differed in names or in the order of equal gates. ``eco/cone.py`` therefore matches nets by
function: every register, macro and port bit is a shared variable, 4,096 random patterns propose equal nets (a
quarter of them with the same value on equal bit indices, so that word compares come out equal), and z3 proves each
pair. An input of a register, macro or submodule whose function differs is a changed endpoint::

    module ktls_fetch_port$rodeo_ktls.u_fetch_port: 879 endpoints, 2 changed (877 proved unchanged by z3)
      changed endpoint u_fetch_port/discard$_SDFFE_PP0P_/D
      changed endpoint u_fetch_port/timeout_event$_DFF_P_/D
    module ktls_record_walker$rodeo_ktls.u_tracker.u_walker: 403 endpoints, 0 changed (403 proved unchanged by z3)
    module ktls_round_stage$rodeo_ktls.u_ring.g_stage[1].u_round_stage: 696 endpoints, 0 changed (696 proved unchanged by z3)
    module rodeo_ktls: 6696 endpoints, 0 changed (6696 proved unchanged by z3)
    cells added 65, cells removed 6

The cone is the new netlist's gates in the fan-in of the two changed endpoints, cut at every net that the old netlist
also has (or has inverted, at the cost of an inverter). It lies in the fetch port, as ``eco/cone_scope.sh`` checks:
19 OR4x1, 13 INVx1 (9 of them inverters of old nets), 4 OR5x1, 3 NOR2x1, 3 AO21x1, 2 each of OAI22x1, NAND2x1,
AOI22x1, AO222x2, AO211x2 and AND3x1, and one each of OR3x1, OR2x2, OA21x2, OA211x2, NAND3x1, BUFx2, AOI221x1,
AO22x1, AO221x1, AND4x1 and AND2x2. Most of it is the time-out compare (``elapsed >= timeout``) and the echo compare,
which ABC built from other partial terms in the new netlist, so the cone reads the 16 ``fetch_timeout`` bits from
the register block again. Six old gates of the discard flag's next state drive nothing afterwards and are removed
(``_2652_`` to ``_2657_``). A resubstitution of the two changed functions onto nets of the old netlist would need far
fewer cells (the time-out event alone is one AO21 of the old time-out term, ``fetch_req_valid`` and the compare); it
was not tried.

The cone touches 184 nets: the 65 outputs of the added cells and 119 nets of the start database that gain or lose a
pin.

Patch and placement
-------------------

``eco/apply.tcl`` reads the start database and the patch that ``cone.py`` wrote, fails on any cell, pin or net that
the database lacks (``tests/cases/eco_missing_cell.tcl``), removes the dead gates, and places each added cell in the
run of filler sites nearest the drivers of its inputs and the loads of its output. Only 243 fillers make way; no cell
of the start database moves. The incremental global route then plans the 184 nets.

Detailed route
--------------

A plain ``detailed_route`` of the patched database rerouted the whole block on a trial of the same patch: iteration 0
ended with 802 violations and 766,959 um of wire against the start's 763,832, in 28 GB, so it was stopped. With every
other net marked special the router took 4 GB and two minutes, but it neither saw nor kept their wires: the database
it wrote had lost every held net's routing. The route stage therefore routes the patched nets in a scratch session
and keeps only their wires. There the other nets' wires near the patched nets' guides become obstructions
(``eco/held_shapes.py``, from the patched database's DEF: 95,040 shapes of 3.78 million), the other nets are marked
special and lose their guides, and the access points of release 1.0's router are cleared, since the router crashed
writing its own over them. ``eco/splice.tcl`` then writes the routed wires, op by op, into the patched database,
whose other wires stay as they were. A round that ends with violations names the held nets under them, and the next
round routes those again too.

The first round routed the 184 nets around 95,040 obstructions and ended after its 12 passes with 9 violations on M2
(Lef58EolKeepOut, metal spacing and one short), most of them against obstructions next to the pins of added cells::

    violation type: Short
      srcs: obstruction:  obstruction:  obstruction:  net:u_fetch_port/eco_29_Y

The held nets under them were 18 (5 in the fetch port, 10 in the GHASH multiplier, one in the register block and two
buffer nets). The second round routed those 18 again with the 184, around 124,291 obstructions, and ended with no
violation (21, 4, then 0 after its passes). The splice wrote the wires of all 202 nets into the patched database::

    detailed route: 202 nets routed (18 of them neighbours) around 124291 obstructions, 0 violations left, 0 nets unrouted
    spliced the wires of 202 nets, 18 of them neighbours routed again

The first round ran to its end in the stage, which then stopped on a fault of its first wire export (a decoder
call that Tcl cannot make), since replaced by the DEF. The second round was started by hand from the neighbour list
that the first round's violation report gives, with the same script, because the stage would have repeated the
18-minute first round, and the later stages were run by ``make -o eco-route``. The stage as committed has not run its
rounds from start to end in one go. Fill then placed 52 filler cells in the gaps that the added cells left.

Timing
------

The extracted timing of the patched, routed and filled database, before any timing repair::

    65 added cells, 242 neighbours
    before: setup -65.91 ps at SS (tns -4816.52), hold 11.24 ps at FF (tns 0.00)

Release 1.0 signed off at +13.9 ps. The worst paths run from FETCH_TIMEOUT's register in the register block through
the old time-out compare of the fetch port to the gap data registers, and the delay is lost where the added cells
load old gates of that compare::

     2   13.4  219.5  127.3  700.5 ^ u_fetch_port/_1961_/Y (AND3x1_ASAP7_75t_R)
     ...
                             -65.9   slack (VIOLATED)

``_1961_`` now also drives ``eco_4``, and ``_1953_`` drives ``eco_5``, each through a rerouted wire, so an AND3x1
that drove two loads before reaches 219.5 ps of slew. The cone's cut points are chosen by function alone, and the
timing stage only swaps threshold voltages. A cut that prefers old nets off the critical compare, a buffer that
isolates the added loads, or a larger driver for the tapped gates (which needs a placement and route of that cell)
would each address it; none was tried. The timing stage then stopped with a segmentation fault in OpenROAD while it
searched the paths through the added cells' outputs (``find_timing_paths -through``), so it saved no database, and
the final, GDS and sign-off stages did not run.

What was not run
----------------

The ECO's own sign-off (frozen, equiv, rtl, bench and gatesim on the final netlist, timing, drc, lvs), its views in
``views-1.1/`` with their rebuilt check, the LEF and pin-order comparison with release 1.0 on real views, the further
drc draws over the 28 windows that the ECO touches, the project's own checks on the ECO database, and a
``make signoff`` of both levels from a clean clone.

