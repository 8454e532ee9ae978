# Rodeo-KTLS

Rodeo-KTLS is the inline kTLS transmit engine of a 200G SmartNIC. It encrypts the TLS 1.3 records of a TCP transmit
stream with AES-128-GCM or AES-256-GCM between the TX DMA and the transmit path, and it rebuilds the tag of a
retransmitted segment from GHASH checkpoints and gap bytes fetched from the TX DMA. It is hardened as one flat ASAP7
macro, `rodeo_ktls`, at 1.0 GHz with seven SRAM macros, and the chip places sixteen copies.

![routed rodeo_ktls](runs/closure.png)

The picture is the finished database of run r11 (macros green, pin-edge channels orange, M7 wires blue, pins red).

The design is **signed off**. Run r11 took it from a fresh clone to GDS, and its `signoff run` ended in
SIGNOFF PASS with 29 checks passed, the pending list empty and every project check passing (clock tree, SLVT share,
scan shift, four-state reset, outline, feed points, views, model match, pin order), each also seen to fail on its bad
input. The run deviated from a plain `make signoff` in two ways that `runs/closure.rst` describes: commits were pulled
into the clone between stages, and the stages from detailed routing on and the steps of `make signoff` were run with
`-o global_route`, because the global route stage had read an earlier `route.tcl` whose global step is the same.
Run r12 then rebuilt release 1.0.1 from a clean clone of df726eb with a plain `make signoff` as one command, and it
ended in SIGNOFF PASS with every view written again equal to the committed one (`runs/rebuild.rst`).

Release 1.1, the fetch port's errata fixed by a logic ECO on release 1.0's routed database, is **signed off** too.
Run r15 (`runs/release_1_1.rst`) is `make signoff SIGNOFF_FLAGS=--release` of commit a76866f from a clean clone, as
one command: it rebuilt release 1.0's database byte for byte, release 1.0's configuration ended in SIGNOFF PASS with
the release bars (31 passed, nothing open), it built the ECO on that database (the same DEF, GDS and netlist as run
r14), and the ECO configuration's release run ended in SIGNOFF PASS (32 passed, nothing open).

The GDS of each release (`views/` and `views-1.1/`) holds the four kinds of SRAM and register-file macro
(`fakeram_256x128`, `fakeram_256x64`, `fakeram7_64x256` and `fakeregfile_128x64`) as empty cells, because the ASAP7
kit has their LEF abstracts but no layout. The chip must put in their place the layouts of the real memories, with the
footprints and pins of those abstracts. The block's DRC and LVS saw no geometry inside them.

## Release 1.0

Release 1.0 is the database of run r11 (`runs/closure.rst`), built from commit cc920f6, the last commit that any of
its stages reads. Its hand-off views are committed in `views/` (see the integration notes, Views).
`signoff run signoff/rodeo_ktls.toml --release` on this database ended in SIGNOFF PASS with 31 checks passed and
nothing open (frozen, antenna and levels not applicable), among them lock, rebuilt (the nine committed views equal
the ones written again), faults (3 of 3) and record (18 figures within 2% of `runs/signoff.csv`). The release run
cannot write the record itself, so `runs/signoff.csv` comes from the `--record` run just before it on the same
database.

To rebuild the release from a clean clone, make `build` a folder of its own and run:

```
make signoff SIGNOFF_FLAGS=--record
signoff run signoff/rodeo_ktls.toml --release -j 14 --out build/signoff/release
make release RELEASE_RUN=NAME
```

`make signoff` takes about three and a half hours at the pinned thread counts (8 threads a stage, 12 for detailed
routing), as measured on r11: synthesis 6 minutes, the stages through placement 35, the clock tree 11, global routing
23, detailed routing 68, the ECO, fill and GDS 8, the views 7, `signoff run` 27 on 12 threads and the project's checks
about 28, which ran beside it. The release run of `signoff` took 33 minutes more on 14 threads. `make release`
rewrites `views/` with the commit checked out. `make signoff` fails the rebuilt check unless a rebuild gives the
committed views byte for byte. The SDC views of release 1.0 did not repeat across sessions, which release 1.0.1
corrects.

## Release 1.0.1

Release 1.0.1 is release 1.0 with its two SDC views written again. A plain `make signoff` of db7281c in another
session gave every view byte for byte but those two, which held the same lines with the derates of one library cell
six lines later: `write_sdc` lists the derates of library cells in the order of a table keyed by the cells'
addresses, which changes with the session. `flow/scripts/view_sdc.tcl` now sorts each run of such lines by cell name
(81e0c4e). On r11's database the old writer gave another order when the libraries were read in reverse, and the new
writer gave the same file byte for byte in both sessions. The SDC views in `views/` were written again from r11's
database by the new writer (df726eb); they hold exactly the lines of release 1.0, and the design and the other seven
views are unchanged.

Run r12 (`runs/rebuild.rst`) is a plain `make signoff` of df726eb from a clean clone, as one command with nothing
pulled in between, an empty HOME and the locked limits beside the clone. Every stage gave r11's figures, its GDS, DEF
and netlist equal r11's byte for byte, and its `signoff run` ended in SIGNOFF PASS with 31 checks passed, rebuilt 9
of 9, record 18 of 18 and nothing open. `make signoff` exited with status 0 after 4 hours 23 minutes on a machine that ran other
jobs beside it, with every project check passing and failing on its bad input.

## Release 1.1

Release 1.1 fixes the three errata of release 1.0 in the fetch port and the testbench as a late change to the
signed-off block: a logic ECO on release 1.0's routed database. The sources of release 1.0 stay as they are, so make
still rebuilds its database. The testbench cases and the RTL fix are patches in `eco/` (`bench.patch`, `rtl.patch`)
that `make eco-sources` applies to a copy in `build/rodeo_ktls_eco/src`, and the ECO has its own sign-off level,
`rodeo_ktls_eco` (`signoff/rodeo_ktls_eco.toml` with the locked `signoff/rodeo_ktls_eco.limits.toml`).

| Erratum of 1.0 | Release 1.1 |
|---|---|
| A stale echo beat handled in the cycle of a time-out counted twice in STALE_FETCH, and a time-out cut short a running discard | The time-out never clears the discard flag |
| A gap request that the TX DMA never accepts hung the engine with nothing visible to software | GAP_TIMEOUT is set while the request waits past a non-zero FETCH_TIMEOUT, through the existing event register |
| The testbench checked an unexpected gap request against the last four checkpoints only | It checks all eight |

The bench cases were committed first, each failing on the 1.0 RTL (881f312, 051d61f, 9584dbf, 21ff7b4, 8d53f2f;
097aefd passes there and is shown by a planted wrong checkpoint), then the RTL patch (0292eac). On the patched
sources every bench run passes, and the ECO level's function checks give coverage of 99.54% of lines and 98.82% of
branches, and mutants 28 of 30 and 20 of 20 (seeds 2 and 3: 28 of 30 with 18 and 14 of 20); the four-state reset
check passes. The interface page, the specification, the integration notes and the Murphi message model state the
1.1 rules; the Python reference model has no cycle timing and was not changed.

The layout ECO (run r14 at commit c71dcfe, `runs/logic_eco.rst`) ran by make on release 1.0's routed database, the one that
run r12's plain `make signoff` rebuilt byte for byte, in a folder of its own (`build/rodeo_ktls_eco`) that only reads
the 1.0 database, so no 1.0 stage ran again:

| Step | Script | r14 |
|---|---|---|
| Changed cone | `eco/cone.py` (`make eco-cone`) | 2 changed endpoints in the fetch port (`discard` and `timeout_event`); 8,672 other endpoints of the four modules whose netlists differ proved unchanged by z3 |
| Patch | `eco/apply.tcl` | 9 cells added, none removed, 2 upsized before placement for long nets (INVx1 to INVx4), 28 fillers made way, no start cell moved; 21 nets touched |
| Detailed route | `eco/route.tcl` and the splice | the touched nets routed around the other nets' wires as obstructions, in two rounds (8 violations, then 12 held nets routed again and none); 33 nets rerouted. This is the third route of r14: the first database had 6 shorts and the second one spot of spacing violations against held wires that the obstructions had left out (`runs/logic_eco.rst`) |
| Shorts | `eco/spliced_shorts.py` (stage `e2_shorts`) | none: 2,681 shapes of the 33 rerouted nets against 357,383 shapes of the other nets around their guides |
| Fill, extraction, timing, final, GDS | `eco/fill.tcl` to `eco/final.tcl` | setup +13.87 ps at SS and hold +11.24 ps at FF before and after the timing stage, as in release 1.0; no SLVT swap; no slew, capacitance or fanout violation |

The cone is built from nets that the 1.0 netlist already has (resubstitution, each proved by z3): the discard flag's
next state is five cells over its old next state and the time-out term, and the time-out event is four cells, three
of them a copy of the old time-out compare's last gates with the state held at PORT_RECEIVE. No old gate goes dead.
The ECO level's goals are these figures: cells added at most 9, cells removed 0, cells moved 0 and nets rerouted at
most 33 (`signoff/rodeo_ktls_eco.toml`).

The ECO level's sign-off on r14's database (its third route, `runs/logic_eco.rst`), run in the working copy:
`signoff run signoff/rodeo_ktls_eco.toml --record` with every check but rebuilt and faults passed all 29 that it
ran (antenna and levels not applicable, the record written to `runs/signoff.csv`): frozen (pins, pin order, outline,
clock tree and placement kept; cells added 9, removed 0, resized 0, moved 0, nets rerouted 33), goals 8 of 8, equiv
and rtl on the final netlist, bench, gatesim, coverage and mutants on the patched sources, lvs, routing, drc on its
draw, and timing: setup +13.87 ps at SS and hold +11.24 ps at FF, release 1.0's figures. After `make eco-release`
wrote `views-1.1/`, a run of rebuilt and faults passed both (9 of 9 and 3 of 3). A whole run in one go afterwards (`signoff run signoff/rodeo_ktls_eco.toml`, `build/signoff/eco_r14c_full`, 5 threads) ended in SIGNOFF PASS with 32 checks passed, record 18 of 18 against the recorded figures (antenna and levels not applicable); that is the working copy's build, not the clean-clone one that release 1.1 needs. The project's own checks
on the ECO database passed, and each failed on its bad input: clock tree (latest sink and skew 312.8 and 58.0 ps at
SS, 248.7 and 53.4 at TT, 213.3 and 57.0 at FF), SLVT share 3.0%, scan shift through all 8 chains, four-state reset,
outline, feed points, model match (1,004 arcs at each corner), pin order, the cone's scope, the spliced wires'
shorts, and the LEF and pin-order file equal to release 1.0's below their heading.

Run r15 (`runs/release_1_1.rst`) signed release 1.1 off: `make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10`
of commit a76866f in a clean clone, as one command with an empty HOME and the locked limits beside the clone. It
rebuilt release 1.0's database (synthesized netlist, DEF, GDS and final netlist equal r12's byte for byte), and
release 1.0's configuration with the release bars ended in `SIGNOFF PASS rodeo_ktls: 31 passed` with nothing open
(rebuilt 9 of 9 against `views/`, record 18 of 18). It then built the ECO on that database: the patch record, the
routed nets, the DEF, the GDS and the netlist equal r14's byte for byte, setup +13.87 ps at SS and hold +11.24 ps at
FF before and after the timing stage. The ECO configuration's release run ended in `SIGNOFF PASS rodeo_ktls_eco: 32
passed; not applicable: antenna, levels`, with nothing open: frozen (cells added 9, removed 0, resized 0, moved 0,
nets rerouted 33), goals 8 of 8, rebuilt 9 of 9 against `views-1.1/`, faults 3 of 3 and record 18 of 18. The
project's own checks on both databases passed and failed on their bad inputs, and `make signoff` exited with status
0 after 5 hours 57 minutes.

Beside the run's own drc draw, further draws of the ECO database and a check of its own (`make eco-window-drc`)
cover the windows that the ECO touches; see the drc draws of `runs/logic_eco.rst` and Open items.

## RTL freeze

The RTL is frozen at commit 37cb1f4 with the outline that run r9 derived from it at the specification's starting
utilization of 56% and width over height of 1.1:

| Item | Value |
|---|---|
| Die | 187.92 x 172.80 um (32,473 um2) |
| Core | 183.60 x 168.48 um (30,933 um2) |

`scripts/outline.tcl` fails unless the die is this one, the floorplan stage keeps this die whatever the netlist
(`FROZEN_DIE`), and the locked limits hold the die area as a goal. Any later RTL change needs a reason from a report,
a review or a failing test, and CI runs the coverage check.

Two changes have been made since the freeze:

- At 8a61664, the sign-off's comparison of the netlist with the RTL found four registers that synthesis turns into
  constants: the hash context's ready flag, which was set at every walk start and never cleared, and the top bit of
  its checkpoint word, which was always written 1. The flag guarded nothing, and the bit is now a constant at the
  checkpoint SRAM's write port.
- At 95104d7, the fetch time-out. It counted the cycles in which the engine itself held a response beat for the
  cipher ring, so at the reset value of FETCH_TIMEOUT a gap from the start of a full AES-256 record always timed out,
  and so did every retry. The testbench case that sends such a gap at the reset value (`+test=fetch`, and segment 11
  of `+test=retransmit` without its raised time-out) failed on the frozen RTL. The counter now runs only while the
  engine waits on the responder, as the interface page gives.

## Targets and results

Figures are from run r11 (`runs/closure.rst`), whose stages read commit cc920f6, and from its sign-off run, unless
the row says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | worst setup slack +13.9 ps at SS (+126.4 at TT, +190.4 at FF) | sign-off of r11 |
| Hold | 10 ps uncertainty, every corner | worst +11.2 ps at FF (+20.5 at TT, +29.4 at SS) | sign-off of r11 |
| Clock insertion and skew | at most 350 ps and 80 ps | latest sink 312.8 ps, skew 58.0 ps at SS (248.7 and 53.4 at TT, 213.3 and 57.0 at FF) over 6,641 sinks | `scripts/clock_tree.tcl`, r11 |
| Clock-pin slew | at most 60 ps at TT (sign-off's bar for ASAP7) | 34.4 ps | sign-off of r11 |
| SLVT share | at most 35% of cells | 3.0% | `scripts/vt_share.tcl`, r11 |
| Static IR drop | at most 2% per rail | 1.41% (9.8 mV) with 119 feed points a rail | sign-off of r11 |
| Power | for the record | 66.1 mW on the workload run, 36.3 mW of it in the macros, 6.6 mW in the clock | sign-off of r11 |
| DRC and LVS | clean | no marker in the 69 of 342 windows that the deck ran, LVS passed, no router violation | sign-off of r11 |
| First ciphertext beat of a fresh AES-256 segment | at most 38 cycles | 36 | sign-off of r11, testbench `+test=latency` |
| AES-128 throughput | at least 25.0 Gb/s | 25.24 Gb/s | sign-off of r11, testbench `+test=workload` |
| AES-256 throughput | at least 17.9 Gb/s | 18.08 Gb/s | sign-off of r11, testbench `+test=workload` |
| Coverage | 90% of lines and of branches | 99.54% and 98.80% | sign-off of r11 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | sign-off of r11 |
| East pin against its west partner | within one track | every pin within one track | `make check-pin-order` and the floorplan check, r11 |
| Outline | 32,473 um2 at most, fixed at RTL freeze | 187.92 x 172.80 um (32,473 um2) | sign-off of r11 |
| Utilization at the start | 56% | 55.8% of the frozen core at the floorplan, 59.4% with the tree and repairs | r11 |
| Planned size | 100,000 cells at most | 80,574 after synthesis besides the seven macros, 88,538 placed | sign-off of r11 |
| Liberty models (SS, TT, FF) against the routed macro with its 5% OCV | 3% or 10 ps | <arcs> arcs pass at each corner, largest differences setup <s>, hold <h> and clock-to-output <o> ps at SS (<tt> at TT, <ff> at FF) | `make model-match`, <run> |

The SDC sets no slew limit, so the project has no clock-slew script of its own; sign-off's clocks check reads the
slew at every clock pin.

## Open items

- Setup at SS was -15.4 ps on the routed, extracted database before the ECO (r10: -34.6 ps), and the ECO's 988
  SLVT swaps took it to +13.9 ps. The worst paths run from the keystream buffer's head pointer through the alignment
  unit to the egress data registers. Their first alignment mux also takes the GHASH unit's `retransmit_y`, so the
  placer puts it 60 um west of both ends of the path. Moving that stage east, by cloning it or by guiding the
  alignment unit's placement, needs another placement and was not tried.
- Release 1.0's three errata (STALE_FETCH counting a stale response twice at a time-out, an unaccepted gap request
  invisible to software, and the bench's check of four checkpoints of eight) are fixed in release 1.1 (see Release
  1.1), signed off by run r15.
- Not every window of the ECO was drawn by sign-off's drc check. Of the 52 windows that hold an added cell or a
  rerouted net of r14's database (`make eco-drc-windows`), the sign-off run's own draw and eleven draws with further
  seeds (5, 4, 7, 8, 12, 31, 36, 3, 9, 14 and 19, chosen from the window files of 44 trial runs stopped before their
  deck ran) checked 41, all passing; 11 were never drawn. The draw seldom takes a window over the SRAM macros: seven
  of the ECO's windows came up in none of the 44 trial runs and four in one each (seeds 21, 22, 23 and 40, not run
  in full). `make eco-window-drc` stands in for the
  24 windows that the first five draws had left: the flow's DRC deck on each, cut from the ECO's GDS and from release
  1.0's, found no marker that release 1.0 lacks but 15 V5.M6.AUX.2 markers on the router's own V5 vias of the
  rerouted nets, which it lists and does not judge (release 1.0's cuts of those windows hold 1,726). It is the
  project's comparison with the signed-off layout, not sign-off's check.
- The ECO route stage holds the other nets' wires as obstructions, which the router treats as blockages and not as
  other nets' metal: its own result showed no violation where sign-off's routing check later read a spacing and
  end-of-line conflict with a held wire 510 nm beyond the guides (mended by a wider margin, not by the router seeing
  the held nets as metal). `eco/spliced_shorts.py` checks the spliced wires for shorts only, not for spacing.
- The resubstitution in `eco/cone.py` chooses its nets greedily by simulation and knows nothing of timing; on
  release 1.1 it read the critical time-out compare's last gates, each at one extra load beside its driver, which
  left setup unchanged, but another patch could load a critical net further away.
- Two mutants survive the testbench, both out of reach of any input: the `UNIT_HEADER` term of the GHASH multiply
  select in `ktls_align` (the record walker never builds a unit of a third kind that ends a block), and a bit of the
  payload FIFO's almost-full compare (the 8-entry unit queue keeps the 128-entry FIFO under 8 beats, so the FIFO and
  its two register files are far larger than the traffic needs).
- Seven branches stay uncovered, among them a fresh segment that matches the latest checkpoint with another low
  record number, whose output the specification does not define.
- The protocol models' note ends a gap at the first tag byte, while the interface
  specification and the RTL end it at the segment. Protocol model case 8, a retransmission scanning the checkpoints
  while the overwriting segment is in flight, cannot arise in this RTL, which makes a retransmission wait for every
  earlier segment.
- The drc check runs the deck on 69 of the die's 342 windows. A scan of the deck's V1 rules over the whole GDS of
  r11 found no V1.S.2 marker, but the other rules were not run on the rest of the die. With the router's via-in-pin
  rule, a via within about 54 nm of a cell's left or right edge is checked for overhang only sideways, so a via hanging
  off an M1 arm there is still possible, though none stands in r11.
- The ECO's slew pass still reads the pins over the limit from the text of `report_check_types`. Its bad input fakes
  the lost cell by wrapping the timer's map, since a cell removed from the database also leaves the timer.
- `route.tcl` holds both routing steps, so a change of the detailed step reruns global routing too.
- CI takes about an hour (60 minutes for `bash .ci/run` on a clean clone of 066e655 with an empty HOME), above the
  20-minute aim, mostly in global placement and the mutation check.
- SRAM figures rest on typical-only views and are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with wrappers for the SRAMs, clock gates and reset synchronizers |
| `sim/` | Behavioural models of the four kinds of kit macro |
| `tb/` | Top-level testbench (`rodeo_ktls_tb.sv`) and unit testbenches (`tb/unit/`) |
| `model/` | Python reference model with its tests, the vector generator, and the Murphi protocol models (`model/murphi/`) |
| `doc/` | Specification, interface, integration notes and review table (reStructuredText) |
| `flow/` | Constraints, ORFS configuration and the OpenROAD stages after synthesis |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs that the project writes, among them the bad inputs that its checks must fail on |
| `views/` | The hand-off views of release 1.0.1, written by `make release` from the signed-off database |
| `views-1.1/` | The hand-off views of release 1.1, written by `make eco-release` from the ECO database of run r14, which run r15 rebuilt byte for byte from a clean clone and signed off |
| `eco/` | Release 1.1's patches of the frozen bench and RTL, its changed-cone script and the stages of its logic ECO |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts in
`$FLOW_HOME`, the ASAP7 kit, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.
`make model` also needs Rumur (Debian package `rumur`).

## Test command

```
bash .ci/run
```

It installs what the checks use and runs `make ci`: `signoff run signoff/rodeo_ktls.toml --only lock,design,bench,coverage,mutants`,
the reference model's tests, the unit testbenches, the flow through global placement and timing repair with the flow's
own checks (each also seen to fail on a bad input), the floorplan and scan check, and `signoff run --early` on the
placed database, then the ECO level's lock, design, bench and coverage checks on the patched sources and its changed
cone against the placed stages' synthesized netlist (with the cone's scope check and its bad input). Other targets:

| Target | Does |
|---|---|
| `make place` | Synthesis and the stages through placement, into `build/rodeo_ktls` |
| `make gds` | The clock tree, global and detailed routing, the ECO, fill and extraction, and the GDS |
| `make signoff` | From a clean checkout: the GDS, the feed points, the release files, `signoff run` on everything, the hand-off views, and the project's own checks (clock tree, SLVT share, scan shift, four-state reset, outline, feed points, views, model match, pin order, the ECO's lookup), each also seen to fail on a bad input, then the same for release 1.1's ECO (`make eco-signoff`: its stages, `signoff run signoff/rodeo_ktls_eco.toml`, its views and its own checks); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` and `SIGNOFF_FLAGS=--release` runs both configurations with the release bars |
| `make views` | The hand-off views in `build/rodeo_ktls/views`: LEF, Liberty at SS, TT and FF, netlist, SPEF, an SDC for each mode and the pin-order file |
| `make model-match` | Each Liberty model against the flat routed macro at its corner, timed with its derates |
| `make check-pin-order` | The pin-order file, the abstract and the database against each other, and every east stream pin against its west partner |
| `make release RELEASE_RUN=NAME` | The hand-off views of the routed database into `views/`, each text file headed by its generator, commit and run |
| `make eco-sources`, `make eco-bench` | The patched copy of the sources for release 1.1, and its testbench |
| `make eco-cone`, `make eco-gds` | Release 1.1's changed cone, and its ECO stages on the routed 1.0 database into `build/rodeo_ktls_eco` |
| `make eco-release RELEASE_RUN=NAME` | Release 1.1's hand-off views of the ECO database into `views-1.1/` |
| `make eco-drc-windows ECO_DRC_DRAWS="FOLDERS"` | The drc windows that hold an added cell or a rerouted net, and which sign-off draws (`signoff run --only drc --seed N` folders) checked them |
| `make eco-window-drc` | The flow's DRC deck on each ECO window that no draw checked, against the same window of release 1.0 (`eco/window_drc.py`) |
| `make bench` | The top-level testbench outside sign-off |
| `make unit` | The unit testbenches |
| `make model` | The Murphi models (outside CI) |
