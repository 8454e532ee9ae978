# Rodeo-KTLS

Rodeo-KTLS is the inline kTLS transmit engine of a 200G SmartNIC. It encrypts the TLS 1.3 records of a TCP transmit
stream with AES-128-GCM or AES-256-GCM between the TX DMA and the transmit path, and it rebuilds the tag of a
retransmitted segment from GHASH checkpoints and gap bytes fetched from the TX DMA. It is hardened as one flat ASAP7
macro, `rodeo_ktls`, at 1.0 GHz with seven SRAM macros, and the chip places sixteen copies.

![routed rodeo_ktls](runs/release.png)

The picture is the finished database of run r9 (macros green, pin-edge channels orange, M7 wires blue, pins red).

The design is **not signed off**. Run r9 took it from a fresh clone to GDS, and `make signoff` ended in SIGNOFF FAIL.
Every check that failed stands in `signoff/pending` with its figure and is listed under the open items below.

## RTL freeze

The RTL is frozen at commit 37cb1f4 with the outline that run r9 derived from it at the specification's starting
utilization of 56% and width over height of 1.1:

| Item | Value |
|---|---|
| Die | 187.92 x 172.80 um (32,473 um2) |
| Core | 183.60 x 168.48 um (30,933 um2) |

`scripts/outline.tcl` fails unless the die is this one. Any later RTL change needs a reason from a report, a review
or a failing test, and CI runs the coverage check.

## Targets and results

Figures are from run r9 (`runs/release.rst`) unless the row says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | worst setup slack -13.7 ps at SS, 30 of 20,552 endpoints missing by 113 ps in all | sign-off of r9 |
| Hold | 10 ps uncertainty, every corner | worst +14.5 ps at FF | sign-off of r9 |
| Clock insertion and skew | at most 350 ps and 80 ps | latest sink 300.3 ps, skew 69.9 ps at SS (235.8 and 58.8 at TT, 203.2 and 55.8 at FF) over 6,657 sinks | `scripts/clock_tree.tcl`, r9 |
| Clock-pin slew | at most 60 ps at TT (sign-off's bar for ASAP7) | 98.7 ps, 141 of 6,352 clock pins over | sign-off of r9 |
| SLVT share | at most 35% of cells | 1.0% | `scripts/vt_share.tcl`, r9 |
| Static IR drop | at most 2% per rail | 1.40% (9.8 mV) with 119 feed points a rail | sign-off of r9 |
| Power | for the record | 64.3 mW on the workload run, 36.3 mW of it in the macros | sign-off of r9 |
| DRC and LVS | clean | 0 violations, LVS passed | sign-off of r9 |
| First ciphertext beat of a fresh AES-256 segment | at most 38 cycles | 36 | testbench `+test=latency` |
| AES-128 throughput | at least 25.0 Gb/s | 25.24 Gb/s | testbench `+test=workload` |
| AES-256 throughput | at least 17.9 Gb/s | 18.08 Gb/s | testbench `+test=workload` |
| Coverage | 90% of lines and of branches | 99.54% and 98.79% | sign-off of r9 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | sign-off of r9 |
| East pin against its west partner | within one track | every pin within one track | r9, floorplan check |
| Utilization at the start | 56% | 53.7% of the core at the floorplan, 58.6% with the tree and repairs | r9 |
| Placed cells | about 50,000 planned, 100,000 ceiling | 85,902 (78,814 after synthesis) | sign-off of r9 |
| Liberty models (SS, TT, FF) against the routed macro | 3% or 10 ps | setup and hold arcs within 0.0 ps, clock-to-output within 10.8, 7.4 and 5.6 ps at SS, TT and FF; the check fails on 40 of 1,004 arcs at each corner, those of the 20 unread AXI4-Lite inputs | `make model-match`, r9 |

The bench, coverage and mutant figures are those of the sign-off run of r9 on the frozen RTL with the testbench of
f8c2a7c.

The SDC sets no slew limit, so the project has no clock-slew script of its own; sign-off's clocks check reads the
slew at every clock pin.

## Open items

- Sign-off of r9 ended in SIGNOFF FAIL with 22 checks passed and rtl, structure, slack, clocks and electrical
  failed. The failing checks stand in `signoff/pending`:
  - `rtl`: 692 registers and 12 SRAM inputs are not matched to the RTL, because synthesis re-encoded state
    registers and merged equal ones. All outputs were proved equal to the RTL, and the final netlist equals the
    synthesized one. Synthesis must be told to keep every register, which needs a new run from synthesis.
  - `clocks`: clock-pin slew at TT reaches 98.7 ps against sign-off's 60 ps on 141 of 6,352 pins, behind gate
    clones that drive up to 16 flip-flops each with no buffer.
  - `electrical`: 61 scan-enable pins reach 388 ps of slew against the Liberty limit of 320 ps at SS. The scan_en
    tree was last repaired on global-route parasitics.
  - `slack`: the worst setup slack at SS is -13.7 ps, mostly at gate enables of the tracker and the egress data
    registers.
  - `structure` failed on two constant outputs and 20 unread inputs that the register map leaves unused. They are
    now listed with their reasons, and the check passed with them in the second sign-off run of r9.
- `make model-match` fails at every corner on the 20 AXI4-Lite inputs that nothing reads, which have setup and hold
  arcs in the flat timing and none in the models. The check must leave unread inputs out. The views check passed,
  and every own check failed on its bad input.
- No ECO mends the routed database. The resizer's ECO (repair, incremental global route, detailed route of the
  changed nets) failed in three ways, and an ECO of SLVT swaps alone, which met setup in the flow, left 22,416 V1
  enclosure and 1,945 M2 and M3 spacing errors in the GDS at sign-off, for a cause not yet found
  (`runs/release.rst`). `make eco` keeps the swaps outside the chain to `finish`.
- Two mutants survive the testbench, and no input reaches them: the `UNIT_HEADER` term of the GHASH multiply select
  in `ktls_align` (the record walker never builds a unit of a third kind that ends a block), and a bit of the payload
  FIFO's almost-full compare (the 8-entry unit queue keeps the 128-entry FIFO under 8 beats, so the FIFO and its two
  register files are far larger than the traffic needs).
- Seven branches stay uncovered, among them a fresh segment that matches the latest checkpoint with another low
  record number, whose output the specification does not define.
- Five of the twelve cases that the Murphi models gave are not in the testbench (the record tracker protocol models
  document lists them).
- The fetch time-out counts the cycles in which the engine itself holds the response, so FETCH_TIMEOUT must be set
  above about 7,300 cycles for gaps of a whole AES-256 record.
- The design is 58% over its planned size of 50,000 cells. The locked limits give 100,000 as the planned size, which
  the size check reads as the plan; `signoff/pending` lists that row for the project.
- The stage stamps include the thread count, so a stage run with another count redoes the stages from scan
  stitching.
- CI takes about an hour, above the 20-minute aim, mostly in global placement and the mutation check.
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
| `make signoff` | From a clean checkout: the GDS, the feed points, `signoff run` on everything, the hand-off views, and the project's own checks (clock tree, SLVT share, scan shift, four-state reset, outline, model match), each also seen to fail on a bad input; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make views` | The hand-off views in `build/rodeo_ktls/views`: LEF, Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode |
| `make bench` | The top-level testbench outside sign-off |
| `make unit` | The unit testbenches |
| `make model` | The Murphi models (outside CI) |
