# Rodeo-KTLS

Rodeo-KTLS is the inline kTLS transmit engine of a 200G SmartNIC. It encrypts the TLS 1.3 records of a TCP transmit
stream with AES-128-GCM or AES-256-GCM between the TX DMA and the transmit path, and it rebuilds the tag of a
retransmitted segment from GHASH checkpoints and gap bytes fetched from the TX DMA. It is hardened as one flat ASAP7
macro, `rodeo_ktls`, at 1.0 GHz with seven SRAM macros, and the chip places sixteen copies.

![routed rodeo_ktls](runs/release_1_2.png)

The picture is the finished database of run r16 (macros green, pin-edge channels orange, M7 wires blue, pins red).

Release 1.2.1 is the current release, and it is signed off with the release bars: release 1.2's layout (run r16)
with its views written again and early Liberty models added, which give the chip's hold analysis the earliest
clock-to-output of each output. Run r18, `make signoff SIGNOFF_FLAGS=--release` of 914b2ec on r16's database, ended in
`SIGNOFF PASS rodeo_ktls: 31 passed` (12 release files rebuilt, 4 faults) and passed every project check; the model
match passes 1,328 arcs at each corner, the early clock-to-output arcs within 0.2 ps. The layout is release 1.2's:
setup +12.8 ps at SS, hold +11.7 ps at FF and no router violation, rebuilt byte for byte from a clean clone by run r17
(`runs/release_1_2.rst`, `runs/release_1_2_1.rst`).

The GDS of each release (`views/`, `views-1.1/`, `views-1.2/` and `views-1.2.1/`) holds the four kinds of SRAM and register-file
macro (`fakeram_256x128`, `fakeram_256x64`, `fakeram7_64x256` and `fakeregfile_128x64`) as empty cells, because the
ASAP7 kit has their LEF abstracts but no layout. The chip must put in their place the layouts of the real memories,
with the footprints and pins of those abstracts. The block's DRC and LVS saw no geometry inside them.

## Release 1.2.1

Release 1.2.1 changes the views, their scripts and documents only, not the layout. In release 1.2 each output's
clock-to-output arc was the latest path, and the chip's hold analysis read the same table at its early derate, up to
183.7 ps later than the flat macro's earliest arrival at SS (`seg_tready`). `flow/scripts/timing_model.tcl` now
writes beside each corner's model an early model, `rodeo_ktls_CORNER_early.lib`, whose clock-to-output tables hold the
earliest path at each load, and the chip reads it for its early analysis (integration notes, section "Views").
`make model-match` judges the early arcs at the early derate against the flat macro's earliest arrival, within 3% or
10 ps, and fails on the late model given as the early one (`tests/cases/late_as_early_model.tcl`) and on an early arc
30 ps late (sign-off fault `late_early_arc`). `make release` wrote `views-1.2.1/` from r16's database (run r18).

## Release 1.2

Release 1.2 repairs five faults of release 1.1 in the RTL and gives the Liberty models the 5% on-chip variation that
the macro is signed off with. It is a new layout of the whole block, made by the same flow on the same outline, so the
sources in `rtl/` and `tb/` are release 1.2's and make builds release 1.2. Release 1.1's fetch-port fix and bench
cases, which were patches applied by its logic ECO, are part of the sources (acad4b6).

| Fault of release 1.1 | Mend | Test that fails on 1.1 and passes on 1.2 |
|---|---|---|
| A segment that ends exactly at a record's first tag byte, or whose last beat is zeroed as a length error after a record's data, leaves a tag unit with no bytes waiting for a source beat, so the next context load or tag-needing retransmission hangs | The alignment unit lets a tag unit with no bytes go without a source beat (4310b3f) | `+test=context`, seven cases after "loads and retransmissions behind a segment that ends at a first tag byte" |
| A connection loaded again past record 1,023 is encrypted under a wrong record number, reusing a nonce | A context load can carry beat NR + 2 with the record number at which the connection resumes; the tracker writes it, and its nonce term, into the connection's record context (53e2255) | `+test=context`: 13-beat and 17-beat loads at record 70,000 and 0x0123456789ABFFFE, and 1,500 records, `rst_n` and a reload stating record 1,500 |
| AXI4-Lite at the start of `rst_n` accepts a request inside the registers' reset, and a write answered OKAY can land inside it | The registers' reset is the `clk` reset ANDed with its `lite_clk` copy, so they enter reset only after the readies have dropped, and a write launched outside the `clk` reset lands before them (3ea28a5) | `+test=resets`: a monitor of every `lite_clk` edge and writes and reads of FETCH_TIMEOUT at `rst_n` offsets -3 to +5; `tb/unit/axil_regs_tb.sv` |
| A FETCH_TIMEOUT lowered just after a gap response's last beat ends the answered request with GAP_TIMEOUT | A beat that the input register has kept since an earlier edge is used before the time-out (b105941) | `+test=fetch`: the lowered time-out at each edge while the last beat is held, on AES-128 and AES-256 |
| A retransmission that starts inside its first record's header never checks the header bytes in the segment | The walker checks every header byte that comes outside the gap, with the high byte of L from the context when only the low byte is in the segment (610bc83) | `+test=errors`: five bad headers retransmitted from offsets 0 to 4 |

The models' setup and hold arcs now carry the 5% OCV, taken from the derated analysis of the flat block (`flow/scripts/timing_model.tcl`), and `make model-match` times the flat block with the derates; a model written without them (`tests/cases/nominal_model.tcl`) fails it. On r16 all 1,004 arcs pass at SS, TT and FF.

## Earlier releases

Each earlier release rebuilds from its own commit, with `make signoff` of that commit in a clean clone, and its views
stay in its own folder.

| Release | Views | Built by | Sign-off |
|---|---|---|---|
| 1.0.1 | `views/` | `make signoff` of df726eb (runs r11 and r12, `runs/closure.rst`, `runs/rebuild.rst`) | SIGNOFF PASS, 31 checks passed, run r12 |
| 1.1 | `views-1.1/` | `make signoff` of c147e4d, which also builds the logic ECO of release 1.1 on release 1.0's database (`make eco-signoff`; run r15, `runs/release_1_1.rst`, and `runs/logic_eco.rst`) | SIGNOFF PASS of both levels, `rodeo_ktls` 31 and `rodeo_ktls_eco` 32 checks passed, run r15 |
| 1.2 | `views-1.2/` | `make signoff` of 92cbc95 (runs r16 and r17, `runs/release_1_2.rst`) | SIGNOFF PASS with the release bars, 31 checks passed, runs r16 and r17 |

Release 1.1's ECO scripts and patches (`eco/`) and its sign-off level (`signoff/rodeo_ktls_eco.toml` with the locked
`signoff/rodeo_ktls_eco.limits.toml`) stay in the tree as they were at c147e4d. They are no longer part of the build
or CI, since release 1.2 is laid out from its own sources, and `eco/rtl.patch` no longer applies to `rtl/`.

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

The changes since the freeze, each with a failing test or report behind it, are the two below, release 1.1's
fetch-port errata (acad4b6) and release 1.2's five repairs (section "Release 1.2"):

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

Figures are from run r16 (`runs/release_1_2.rst`), which laid out release 1.2 from a clean clone, and from its
recorded sign-off run, unless the row says otherwise. Every figure that passes through an SRAM or register file
macro is an estimate, because those macros have a typical view only.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | worst setup slack +12.8 ps at SS (+168.0 at TT, +233.4 at FF) | sign-off of r16 |
| Hold | 10 ps uncertainty, every corner | worst +11.7 ps at FF (+27.7 at TT, +37.9 at SS) | sign-off of r16 |
| Clock insertion and skew | at most 350 ps and 80 ps | latest sink 307.8 ps, skew 66.8 ps at SS (241.7 and 56.1 at TT, 208.4 and 53.9 at FF) over 6,640 sinks | `scripts/clock_tree.tcl`, r16 |
| Clock-pin slew | at most 60 ps at TT (sign-off's bar for ASAP7) | 46.6 ps | sign-off of r16 |
| SLVT share | at most 35% of cells | 1.5% (1,325 of 86,831 cells) | `scripts/vt_share.tcl`, r16 |
| Static IR drop | at most 2% per rail | 1.41% (9.8 mV, VSS) with 119 feed points a rail | sign-off of r16 |
| Power | for the record | 65.0 mW on the workload run, 36.3 mW of it in the macros, 6.1 mW in the clock | sign-off of r16 |
| DRC and LVS | clean | no marker in the 69 of 342 windows that the deck ran, nor in three further draws of 69 (seeds 11 to 13), LVS passed, no router violation | sign-off of r16 and r17 |
| First ciphertext beat of a fresh AES-256 segment | at most 38 cycles | 36 | sign-off of r16, testbench `+test=latency` |
| AES-128 throughput | at least 25.0 Gb/s | 25.24 Gb/s | sign-off of r16, testbench `+test=workload` |
| AES-256 throughput | at least 17.9 Gb/s | 18.08 Gb/s | sign-off of r16, testbench `+test=workload` |
| Coverage | 90% of lines and of branches | 99.54% and 98.83% | sign-off of r16 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | sign-off of r16 |
| East pin against its west partner | within one track | every pin within one track (211 of 211) | `make check-pin-order` and the floorplan check, r16 |
| Outline | 32,473 um2 at most, fixed at RTL freeze | 187.92 x 172.80 um (32,473 um2) | sign-off of r16 |
| Utilization at the start | 56% | 55.6% of the frozen core at the floorplan, 59% with the tree and repairs | r16 |
| Planned size | 100,000 cells at most | 79,347 after synthesis besides the seven macros, 86,831 in the finished database | sign-off of r16 |
| Liberty models (SS, TT, FF) against the routed macro with its 5% OCV | 3% or 10 ps | 1,328 arcs pass at each corner: setup and hold 0.0 ps, latest clock-to-output (late models) 11.3 ps at SS (within 3%), earliest clock-to-output (early models) 0.2 ps | `make model-match`, r18 |

The SDC sets no slew limit, so the project has no clock-slew script of its own; sign-off's clocks check reads the
slew at every clock pin.

## Open items

- The AXI4-Lite port cannot keep a write that it answers in the `lite_clk` cycle in which `rst_n` is first sampled
  low. At that edge only the `clk` synchronizer's first stage has seen the reset, and no logic may read that stage,
  so the write is launched, takes effect one `clk` edge later and is then reset with the registers (FETCH_TIMEOUT reads
  0x1000 afterwards). Keeping it would need the write applied after the reset, later than the cycle in which
  `axil_bvalid` rises. The interface page states the rule that holds, and `+test=resets` checks it at each offset.
- A context load that resumes a connection makes the load's sequence the key start, so a retransmission of a record
  that starts before the reload is refused (RETRANSMIT_REFUSED), as the interface page says.
- When a retransmission starts at the second length byte of its first record, the high byte of L comes in the gap and
  is not checked: the second byte is checked together with the high byte taken from the context's record size.
- The bound of 30 `clk` cycles within which a good context load is counted (interface page, section "Context load")
  rests on a probe of the bench (23 cycles for AES-128 and 27 for AES-256 from the last beat to the load event); no
  bench run asserts it.
- Two mutants survive the testbench, both out of reach of any input: the `UNIT_HEADER` term of the GHASH multiply
  select in `ktls_align` (the record walker never builds a unit of a third kind that ends a block), and a bit of the
  payload FIFO's almost-full compare (the 8-entry unit queue keeps the 128-entry FIFO under 8 beats, so the FIFO and
  its two register files are far larger than the traffic needs).
- Seven branches stay uncovered, among them a fresh segment that matches the latest checkpoint with another low
  record number, whose output the specification does not define.
- The protocol models' note ends a gap at the first tag byte, while the interface
  specification and the RTL end it at the segment. Protocol model case 8, a retransmission scanning the checkpoints
  while the overwriting segment is in flight, cannot arise in this RTL, which makes a retransmission wait for every
  earlier segment. The Murphi models were not run again for release 1.2.
- The drc check runs the deck on a sample of the die's 342 windows (on release 1.2, its own draw and three more, of
  69 windows each, whose overlap was not counted). A scan of the deck's V1 rules over the whole GDS
  of r11 found no V1.S.2 marker, but the other rules were not run on the rest of the die, and no such scan was made of
  release 1.2. With the router's via-in-pin rule, a via within about 54 nm of a cell's left or right edge is checked
  for overhang only sideways, so a via hanging off an M1 arm there is still possible.
- The flow's timing ECO reads the pins over the slew limit from the text of `report_check_types`.
- `route.tcl` holds both routing steps, so a change of the detailed step reruns global routing too.
- CI takes about an hour, above the 20-minute aim, mostly in global placement and the mutation check.
- SRAM figures rest on typical-only views and are estimates.
- Release 1.1's ECO left items of its own that concern only its database: 11 of its 52 drc windows were never drawn
  by sign-off's drc check (`make eco-window-drc` stood in), its route stage holds other nets' wires as blockages, and
  the resubstitution in `eco/cone.py` knows nothing of timing (`runs/logic_eco.rst`).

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
| `views-1.2.1/` | The hand-off views of release 1.2.1, written by `make release` from the signed-off database of run r16 (run r18) |
| `views/`, `views-1.1/`, `views-1.2/` | The hand-off views of releases 1.0.1, 1.1 and 1.2 (section "Earlier releases") |
| `eco/` | Release 1.1's patches, changed-cone script and logic-ECO stages, which run at c147e4d and are outside the build and CI |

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
placed database. Other targets:

| Target | Does |
|---|---|
| `make place` | Synthesis and the stages through placement, into `build/rodeo_ktls` |
| `make gds` | The clock tree, global and detailed routing, the ECO, fill and extraction, and the GDS |
| `make signoff` | From a clean checkout: the GDS, the feed points, the release files, `signoff run` on everything, the hand-off views, and the project's own checks (clock tree, SLVT share, scan shift, four-state reset, outline, feed points, views, model match, pin order, the ECO's lookup), each also seen to fail on a bad input; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` and `SIGNOFF_FLAGS=--release` runs with the release bars |
| `make views` | The hand-off views in `build/rodeo_ktls/views`: LEF, a late and an early Liberty model at SS, TT and FF, netlist, SPEF, an SDC for each mode and the pin-order file |
| `make model-match` | Each corner's late and early Liberty models against the flat routed macro at that corner, timed with its derates |
| `make check-pin-order` | The pin-order file, the abstract and the database against each other, and every east stream pin against its west partner |
| `make release RELEASE_RUN=NAME` | The hand-off views of the routed database into `views-1.2.1/` (`RELEASE_DIR`), each text file headed by its generator, commit and run |
| `make bench` | The top-level testbench outside sign-off |
| `make unit` | The unit testbenches |
| `make model` | The Murphi models (outside CI) |
