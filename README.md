# Cherimoya-TVC

Cherimoya-TVC is the transparent-trailer view compositor of a towing-vehicle camera SoC. It measures the trailer
angle from a region of the rear camera and composites a warped view from the trailer camera into the vehicle view
through the trailer silhouette. It is one flat hard macro, `cherimoya_tvc`, on ASAP7 at 1.125 GHz (889 ps), with
nine SRAM macros, built from SystemVerilog RTL with OpenROAD-flow-scripts and our own Tcl hooks.

**Status: signed off at release 1.2.** Run r15 took the committed RTL and flow from a clean checkout (`95cab9c`),
placed beside the locked limits and the locked testbench, to a routed GDS, through the whole sign-off run, our own
checks and the hand-off views, and ends `SIGNOFF PASS` with 29 checks passed, the lock judged and the power goal of
at most 81.0 mW met at 57.5 mW (90.1 mW in release 1.1). Our own checks (floorplan and utilization, fanout, clock
report, SLVT share, scan shift, four-state) pass, and each of them is shown to fail on a planted fault by the run's
faults check. The record `runs/r15_power_recovery.rst` gives the details. The table gives each target against the
latest measured figure and the run that made it.

<img src="runs/images/r15_final.png" width="260" alt="routed layout of run r15">

## Release 1.2

Release 1.2 is the design and flow of `95cab9c` as run r15 built them from a clean checkout, with its GDS and
hand-off views. It is a power recovery: each of the twelve macro clock pins hangs on a clock gate of its own,
enabled by the net that drives that macro port's enable, so a macro is clocked only when it is accessed, and after
the tree the register branches that come earliest get a delay buffer, which leaves the clock skew at 56.1 ps
against 79.5 ps in release 1.1. Sign-off power at the workload is 57.5 mW (90.1 mW in r14), an estimate on the
memories' abstract views. `7e5e73a` adds r15's `runs/signoff.csv` to `95cab9c`, the pending list's cell count and
a comment of the hold ECO script; the commits after it change records and documents only. To rebuild release 1.2,
check out `95cab9c` and run `make signoff NUM_CORES=8` beside the locked limits.

| Step | Result | Where |
|---|---|---|
| `make signoff NUM_CORES=8` from a clean checkout of `95cab9c`, beside the locked limits and testbench | `SIGNOFF PASS`, 29 passed, power goal 57.478 mW (at most 81); own checks pass | r15 |
| `make views-check` on r15's views | passes: layout, ports, timing at three corners (largest difference 0.06 ps), six SDC files | r15 |
| `signoff run signoff/cherimoya_tvc.toml --release -j 8` on r15's database, clean checkout of `7e5e73a` beside the locked limits | `SIGNOFF PASS`, 30 passed (record 17 of 17 against `runs/signoff.csv`, power goal met) | r15 release run |

## Release 1.1

Release 1.1 is the design and flow of `91f2ff4` as run r14 built them from a clean checkout, with its GDS and
hand-off views. Against release 1.0 it changes synthesis and the routed ECO, not the RTL: every register keeps its
RTL name and state encoding, which lets the rtl comparison pass on the scan-stitched netlists, and a routed hold
ECO holds 7 ps of hold slack at the fast corner, over a hand-off margin of 6 ps. `87af7b8` adds r14's
`runs/signoff.csv` to `91f2ff4`, and the commits after it change records and documents only. To rebuild release
1.1, check out `91f2ff4` and run `make signoff NUM_CORES=10` beside the locked limits; `runs/r14_register_names.rst`
gives its figures.

| Step | Result | Where |
|---|---|---|
| `make signoff NUM_CORES=10` from a clean checkout of `91f2ff4`, beside the locked limits | `SIGNOFF PASS`, 29 passed; own checks pass | r14 |
| `make views-check` on r14's views | passes: layout, ports, timing at three corners, six SDC files | r14 |
| `signoff run signoff/cherimoya_tvc.toml --release -j 10` on r14's database, clean checkout of `87af7b8` beside the locked limits | `SIGNOFF PASS`, 30 passed (record 17 of 17 against `runs/signoff.csv`) | r14 release run |

## Release 1.0

Release 1.0 is the design and flow of `adf13aa` (run r13). It ended `SIGNOFF OPEN` with rtl as its one open item,
and its release run failed on rtl, since a release run accepts no open row. The cause was found in r14: synthesis
re-encoded state machines and merged or dropped registers, and the comparison could not pair them once the scan
chains were stitched. To rebuild release 1.0, check out `adf13aa` and run `make signoff NUM_CORES=10`;
`runs/r13_release.rst` gives its figures.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output rate, tiles resident | 2 pixels a cycle | 2.000 | bench `workload`, r15 sign-off |
| Latency, vehicle beat in to composited beat out | at most 14 cycles | 12 | bench `workload`, r15 sign-off |
| Frames bit-exact against the model | all runs | 12 of 12 runs pass, also on the final netlist (gatesim, 24 of 24) | r15 sign-off |
| Bench time, all runs | 40 s (the command's note) | 35.3 s of simulation | r15 sign-off |
| Coverage | 90% lines and branches | 99.7% lines, 99.2% branches | r15 sign-off |
| Mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20; 2 survivors that no input can expose | r15 sign-off |
| Power, sustained workload | at most 81.0 mW (our goal for release 1.2) | 57.5 mW: macros 27.7 (5.2 Liberty, 22.5 specification), clock network 16.1, registers 10.5, logic 3.2 (estimate) | r15 sign-off |
| Setup at SS, extracted, 5% OCV | WNS >= 0 | +14.3 ps (func), +617.0 ps (shift) | r15 sign-off |
| Hold at SS, TT and FF | WNS >= 0 | +7.1 ps at FF (a scan link), +16.7 ps at TT, +29.2 ps at SS | r15 sign-off |
| Hold margin for the hand-off, FF, both modes | at least 6 ps | +7.11 ps after the routed hold ECO (+3.79 ps before it) | r15 sign-off, `make eco` |
| Hold on macro inputs, FF | WNS >= 0 | at least +7.3 ps (silhouette table), estimate | r15, `make macro-gates` |
| Macro clock gate enables, setup at SS with the tree | WNS >= 0 | at least +292.6 ps | r15, `make macro-gates` |
| Flow timing against sign-off | within 5 ps | equal in both modes at all corners | r15, `make final-timing` |
| Clock insertion / skew, slow corner | 350 ps / 80 ps, our targets 345 ps / 75 ps | 317.7 ps / 56.1 ps routed | r15, `make clock-report` |
| Port registers near the mean arrival | within 44 ps | worst 23.6 ps | r15 sign-off |
| SLVT share | at most 25% | 17.20% of 87,035 cells, routed | r15, `make slvt-share` |
| Utilization at the floorplan, locked outline | 54% (specification, at 1.4:1) | 54.1%: (12,565 um2 cells + 12,594 um2 macros) / 46,501 um2 core | r15, `make flow-check` |
| Die area | at most 48,417 um2 | 48,409 um2 | r15 sign-off |
| Flops on the warp and blend path over 24 sinks | none | none (largest 24) | r15, `make fanout-check` |
| Routing, DRC, LVS | clean | 0 router markers; DRC clean on the 99 of 494 windows the command ran, with 17 rules that stock blocks break too not judged; LVS passes (metal traced to pins, no device extraction) | r15 sign-off |
| Slew | Liberty limit (320 ps) | 0 pins over, worst 280.8 ps | r15 sign-off |
| Static IR drop per rail | at most 2% | 0.71% VDD, 1.07% VSS (estimate) | r15 sign-off |
| Scan shift through all 16 chains | passes | passes on the routed database (3,277 bits checked) | r15, `scripts/scan_shift.sh` |
| Control outputs known after reset (four-state) | no X or Z | passes | r15, `scripts/four_state.sh` |
| Final netlist against the RTL (rtl) | passes | passes, 7 of 7 items; 6 of 60,978 points rest on random runs | r15 sign-off |
| Own checks fail on planted faults | each check once | 8 of 8 faults caught | r15 sign-off, faults |
| Hand-off views against flat timing | within 2 ps | largest difference 0.06 ps, all checks pass | r15, `make views-check` |
| Cells | about 50,000 (estimate) | 122,487 at synthesis | r15 |

Figures marked as estimates rest on the memories' abstract views, which have typical timing and no power of their
own beyond what the sign-off power configuration states. Flat timing across a hierarchy does not apply: the block
is flat, with no hardened partition.

## Known weaknesses

- Power is an estimate: the macros have abstract power views, so their part is what Liberty charges (now mostly the
  gated clock pins) plus the specification's fixed 22.5 mW, and glitch power is left out (activity from a run
  without cell delays). The workload is the locked bench's `workload` run.
- Eight of the twelve macro clock gates (the four tile banks and the two line buffers' write and read gates) sit in
  the channels between facing macros, beside their pins, where release 1.1's macro buffers stood, although the plan
  keeps clock cells out of row segments bounded by macros: the nearest point outside lies about 86 um along the
  tile banks' channel, which would make those pins tens of ps later (DR-24). Sign-off's IR check reads 0.71% and
  1.07% with them there.
- The tile bank pins arrive about 10 ps later than in release 1.1 (261.6 to 262.7 ps routed, against 251.3 to
  252.1 ps), because the tap above them does; they are now the earliest sinks of the tree. Their inputs took no more
  hold buffers in count (547 macro-input hold buffers routed, 575 in r14), and their worst input hold at the fast
  corner is +8.1 ps.
- Two levers of the power plan were weighed on r14's report and not taken: gating the 794 flops that have an
  enable and sit on ungated branches (at most about 1 mW) and dropping release 1.1's naming keep (about 0.4 mW).
- No mutant of the mutants check's draw lies on a macro gate's enable, so the check gave no verdict on one. A copy
  of the RTL with every macro gate's enable tied high passes every bench run, as DR-28 says: the locked bench
  cannot tell a gate held open from a working one.
- The early-sink step after the tree is set at 50 ps of spread at the tree stage, read off r14's growth from
  63.0 ps there to 79.5 ps routed; r15 grew from 52.8 to 56.1 ps. The figure rests on those two runs.
- rtl compares functional mode only (scan enable and test mode held at 0), and 6 of its 60,978 compare points rest
  on 64 random runs of 20,000 cycles, not on a proof. Shift mode rests on our scan shift simulation.
- The block holds about 2.4 times the estimated cell count, mostly in flops (19,928 with every register kept by
  name), replicated registers for the fanout rule and kept adder structures. `OFFSET_RANGE` is at its smallest
  allowed value, 2.
- Every vehicle frame fetches its tiles again, so a frame whose first tiles are not filled during the vertical
  blanking waits for them. The minimum blanking for the 14-cycle latency on a frame's first beat is
  59 + n (256 + L) cycles for n tiles in the first entry's window and a DMA latency of L per tile (coordinate path
  specification, Latency and blanking).
- Hold at the fast corner is +7.11 ps after the routed hold ECO, which swaps cells one threshold slower; before it
  r15 stood at +3.79 ps on ten paths. Setup at the slow corner is +14.3 ps (+26.2 ps in r14), on a register file
  path (`coef_read_bin` to `bin_select`). No timing of the block inside a top has been run.
- The scan link bound costs hold cells: 555 on scan links across clock branches at the tree stage in r15, against
  323 with arrival order alone (r10), for no pin over the slew limit.
- Two mutants survive the bench, and neither can change an output: extra tile-bank reads in cycles with nothing
  admitted, and a carry stuck at 1 in one matcher accumulator, which adds exactly 2^13 over a pass and so leaves
  the 13-bit score as it was. The testbench document gives both arguments. The bars are met.
- The bench's wall time varies with the load on the machine: 35.3 s of simulation in r15's sign-off run and 29.3 s
  in its release run, 49.0 s in r14's with the faults check's copies running beside it, against the 40 s at which
  the command notes that gate-level simulation and mutants grow slow.
- IR drop is judged with one bump model (50 um pitch per rail, VSS offset by half a pitch).
- The views check samples 16 ports a corner (two per interface), in functional mode only; the timing models are of
  functional mode.
- `make views` took 39 minutes in r15 (41 in r14) on 2 threads beside the sign-off run, since each corner's models
  are written in a session of its own.

## Test command

```
bash .ci/run
```

It runs `make ci`: the model self-tests, a check that the committed vectors match the generator, the
`signoff` groups lock, design, bench and coverage, the mutants, the flow through placement, the floorplan check and
the early sign-off run on the placed database. The full flow to GDS with the whole sign-off run and our own checks
is `make signoff`; it took 2 hours 19 minutes on 8 cores (r15), with the views built beside the sign-off run, and runs outside CI. It needs the tools below on the PATH and `FLOW_HOME` pointing at OpenROAD-flow-scripts.

## Tools

- `signoff`, the project's sign-off command (only `SIGNOFF PASS` is signed off)
- OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys (with `read_slang`), KLayout
- Verilator 5 and Icarus Verilog
- Python 3 (standard library only)

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `model/` | bit-exact reference model |
| `tb/` | top-level testbench, vector generator and generated vectors |
| `tests/cases/` | the test cases the vectors are generated from |
| `tests/faults/` | deliberately broken inputs that each of our own checks must fail on (the sign-off faults check) |
| `flow/` | ORFS configuration, constraints by mode and the flow hooks |
| `scripts/` | own checks and flow scripts |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | the plan (specification), interface, integration notes and design review |
| `runs/` | table of flow runs and a record of each run that decided something |

## Hand-off views

The SoC team receives the block as GDS, a LEF abstract, the final netlist, SPEF, a late and an early Liberty timing
model for each of the slow, typical and fast corners, and a self-contained SDC for functional and shift mode at each
corner. `make views` writes them to `build/views` from `6_final.odb` and `6_final.gds` of `FLOW_WORK`, never runs
the flow and never writes into it. Each corner's models are written in a session with only that corner loaded, from
the functional constraints without driving cells, with every arc timed with the sign-off derates. `make views-check`
compares the LEF with the GDS (outline, pins, layers, obstructions over the whole outline) and with the netlist's
ports, each corner's models with flat timing of the block as sign-off times it (setup and hold slack at 16 sampled
ports, 2 ps tolerance), and reads each SDC in OpenSTA with the hand-off netlist, where any warning fails.
The document Hand-off views gives how each view is made and checked.

## Make targets

| Target | Does |
|---|---|
| `make model` | model self-tests |
| `make vectors` | regenerates `tb/vectors` from `tests/cases` |
| `make bench` | `signoff` groups lock, design and bench |
| `make mutants` | `signoff` mutants |
| `make synth`, `make floorplan`, `make place` | the flow stages; each restarts from the saved database of the stage before |
| `make place-timing` | placed timing by unit |
| `make cts`, `make grt`, `make route`, `make finish`, `make eco`, `make gds` | the later flow stages; `eco` swaps drivers of slow edges to SLVT and cells of short hold paths one threshold slower on the final database |
| `make power-sources` | the bump table for the drop analysis, from the run's floorplan |
| `make flow-check`, `make fanout-check` | floorplan and fanout checks on the placed database |
| `make clock-report`, `make slvt-share` | insertion, skew and SLVT share of a stage's database |
| `make macro-gates` | macro clock pins: gate and pin arrivals and enable slack at the slow corner, macro-input hold at the fast corner |
| `make early` | `signoff run --early` on the placed database |
| `make views` | hand-off views of the final database: GDS, LEF, netlist, and SPEF, Liberty and SDC per corner |
| `make views-check` | LEF against GDS and netlist, Liberty against flat timing, SDC read in OpenSTA |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run and our own checks |
