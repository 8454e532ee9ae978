# Rodeo-KTLS

Rodeo-KTLS is the inline kTLS transmit engine of a 200G SmartNIC. It encrypts the TLS 1.3 records of a TCP transmit
stream with AES-128-GCM or AES-256-GCM between the TX DMA and the transmit path, and it rebuilds the tag of a
retransmitted segment from GHASH checkpoints and gap bytes fetched from the TX DMA. It is hardened as one flat ASAP7
macro, `rodeo_ktls`, at 1.0 GHz with seven SRAM macros, and the chip places sixteen copies.

![routed rodeo_ktls](runs/kept_registers.png)

The picture is the finished database of run r10 (macros green, pin-edge channels orange, M7 wires blue, pins red).

The design is **not signed off**. Run r10 took it from a fresh clone to GDS, and `make signoff` ended in
SIGNOFF OPEN with 26 checks passed. The one check that failed, drc on a single V1 spacing error, stands in
`signoff/pending` with its figure and is listed under the open items below.

## RTL freeze

The RTL is frozen at commit 37cb1f4 with the outline that run r9 derived from it at the specification's starting
utilization of 56% and width over height of 1.1:

| Item | Value |
|---|---|
| Die | 187.92 x 172.80 um (32,473 um2) |
| Core | 183.60 x 168.48 um (30,933 um2) |

`scripts/outline.tcl` fails unless the die is this one, and the floorplan stage keeps this die whatever the netlist
(`FROZEN_DIE`). Any later RTL change needs a reason from a report, a review or a failing test, and CI runs the
coverage check.

One change has been made since the freeze, at 8a61664. The sign-off's comparison of the netlist with the RTL found
four registers that synthesis turns into constants: the hash context's ready flag, which was set at every walk start
and never cleared, and the top bit of its checkpoint word, which was always written 1. The flag guarded nothing, and
the bit is now a constant at the checkpoint SRAM's write port. The netlist then matched the RTL, and the testbench
figures did not change.

## Targets and results

Figures are from run r10 (`runs/kept_registers.rst`) at commit d894c8a, the last that its stages read, unless the row
says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | worst setup slack +12.1 ps at SS (+141.3 at TT, +206.4 at FF) | sign-off of r10 |
| Hold | 10 ps uncertainty, every corner | worst +9.8 ps at FF (+24.5 at TT, +39.9 at SS) | sign-off of r10 |
| Clock insertion and skew | at most 350 ps and 80 ps | latest sink 308.8 ps, skew 66.3 ps at SS (240.8 and 54.8 at TT, 203.6 and 48.4 at FF) over 6,650 sinks | `scripts/clock_tree.tcl`, r10 |
| Clock-pin slew | at most 60 ps at TT (sign-off's bar for ASAP7) | 37.5 ps | sign-off of r10 |
| SLVT share | at most 35% of cells | 2.5% | `scripts/vt_share.tcl`, r10 |
| Static IR drop | at most 2% per rail | 1.41% (9.9 mV) with 119 feed points a rail | sign-off of r10 |
| Power | for the record | 65.6 mW on the workload run, 36.3 mW of it in the macros | sign-off of r10 |
| DRC and LVS | clean | 1 V1 corner spacing error in the 69 of 342 windows that the deck ran, LVS passed, no router violation | sign-off of r10 |
| First ciphertext beat of a fresh AES-256 segment | at most 38 cycles | 36 | testbench `+test=latency` |
| AES-128 throughput | at least 25.0 Gb/s | 25.24 Gb/s | testbench `+test=workload` |
| AES-256 throughput | at least 17.9 Gb/s | 18.08 Gb/s | testbench `+test=workload` |
| Coverage | 90% of lines and of branches | 99.54% and 98.79% | sign-off of r10 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | sign-off of r10 |
| East pin against its west partner | within one track | every pin within one track | r10, floorplan check |
| Utilization at the start | 56% | 55.8% of the frozen core at the floorplan, 59.3% with the tree and repairs | r10 |
| Placed cells | about 50,000 planned, 100,000 ceiling | 88,106 (80,584 after synthesis) | sign-off of r10 |
| Liberty models (SS, TT, FF) against the routed macro | 3% or 10 ps | setup and hold arcs within 0.0 ps, clock-to-output within 10.1, 6.7 and 5.1 ps at SS, TT and FF; 1,004 arcs pass at each corner, and the 20 AXI4-Lite inputs that nothing reads have no arc | `make model-match`, r10 |

The bench, coverage and mutant figures are those of the sign-off run of r10, with the testbench of 311f79e.

The SDC sets no slew limit, so the project has no clock-slew script of its own; sign-off's clocks check reads the
slew at every clock pin.

## Open items

- Sign-off of r10 ended in SIGNOFF OPEN. The drc check found one V1.S.2 error (two V1 vias with M2 end caps closer
  than 23 nm) at 177.12, 78.67 um, at a via of the trim buffer net of a clock gate clone in `ktls_align`. The router's
  rules do not include this deck rule. The fix is a metal ECO that reroutes the net, which the flow does not have yet.
  The deck ran on 69 of the die's 342 windows, so the rest of the die was not checked for this rule.
- The global route repair reached +10.0 ps, and the legalization and incremental route after it left -41.0 ps on
  paths from the keystream buffer through the alignment unit to the egress data registers. The ECO's 434 SLVT swaps
  closed it (+12.1 ps at sign-off). The global route stage should repair again after its last incremental route.
- The ECO looks each cell of a failing path up in the database by its timing name and skips one that it does not
  find, without a message. A check on the r10 routed database found none of 2,000 cells whose names hold brackets,
  so flip-flops and every cell under a generate block (`u_ring/g_stage[0]...`) are never swapped. The lookup should
  go through the timer's own map from its cells to the database's.
- Three mutants survive the testbench. Two are out of reach of any input: the `UNIT_HEADER` term of the GHASH
  multiply select in `ktls_align` (the record walker never builds a unit of a third kind that ends a block), and a
  bit of the payload FIFO's almost-full compare (the 8-entry unit queue keeps the 128-entry FIFO under 8 beats, so the
  FIFO and its two register files are far larger than the traffic needs). The third, which marks every beat that
  passes the intake's skid register as a first beat, cannot be seen at the ports. The tracker reads that flag only
  while idle, and a beat that is not a packet's first is never at the head then: a simulation that compared every output
  port over all 11 runs and 40 more random seeds found no difference. This rests on reading the RTL and on simulation, not on
  a proof.
- Seven branches stay uncovered, among them a fresh segment that matches the latest checkpoint with another low
  record number, whose output the specification does not define.
- The testbench catches an unexpected gap request only where one of the connection's last four checkpoints closes
  the gap, not the last eight. The protocol models' note ends a gap at the first tag byte, while the interface
  specification and the RTL end it at the segment. Protocol model case 8, a retransmission scanning the checkpoints
  while the overwriting segment is in flight, cannot arise in this RTL, which makes a retransmission wait for every
  earlier segment.
- The fetch time-out counts the cycles in which the engine itself holds the response, so FETCH_TIMEOUT must be set
  above about 7,300 cycles for gaps of a whole AES-256 record.
- The design is 61% over its planned size of 50,000 cells (80,584 after synthesis). The locked limits give 100,000 as
  the planned size, which the size check reads as the plan; `signoff/pending` lists that row for the project.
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
