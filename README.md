# Cherimoya-TVC

Cherimoya-TVC is the transparent-trailer view compositor of a towing-vehicle camera SoC. It measures the trailer
angle from a region of the rear camera and composites a warped view from the trailer camera into the vehicle view
through the trailer silhouette. It is one flat hard macro, `cherimoya_tvc`, on ASAP7 at 1.125 GHz (889 ps), with
nine SRAM macros, built from SystemVerilog RTL with OpenROAD-flow-scripts and our own Tcl hooks.

**Status: not signed off; release 1.0 is open on one 'tool:' row.** Run r13 took the committed RTL and flow from
a clean checkout (`adf13aa`) to a routed GDS, through the whole sign-off run, our own checks and the hand-off views,
and ends `SIGNOFF OPEN`: 26 checks pass, among them timing at every corner in both modes, clocks, slew, IR drop,
routing, DRC, LVS, the die area goal, gate-level simulation and mutants, and the one open item is rtl. Our own
checks (floorplan and utilization, fanout, clock report, SLVT share, scan shift, four-state) and `make views-check`
pass. rtl reports 2,558 registers as differing on every netlist that carries the scan chains and passes where the
scan data inputs are open or joined to D, with scan enable held at 0 (r12's stage-by-stage runs); it stays open as
the 'tool:' row in `signoff/pending`, and equiv of the final netlist against the synthesized one, gate-level
simulation of the final netlist and our scan shift simulation stand in. The records `runs/r12_clean_closure.rst`
and `runs/r13_release.rst` give the details. The table gives each target against the latest measured figure and the
run that made it.

<img src="runs/images/r13_final.png" width="260" alt="routed layout of run r13">

## Release 1.0

Release 1.0 is the design and flow of `adf13aa` as run r13 built them from a clean checkout, with its GDS and
hand-off views. It is released with one item open, and is not signed off:

| Step | Result | Where |
|---|---|---|
| `make signoff` from a clean checkout of `adf13aa` | `SIGNOFF OPEN`, 26 passed, open: rtl; own checks pass | r13 |
| `make views-check` on r13's views | passes: layout, ports, timing at three corners, six SDC files | r13 |
| `signoff run signoff/cherimoya_tvc.toml --release` on r13's database, checkout of `f067f6e` | `SIGNOFF FAIL`, 27 passed (record 17 of 17 against `runs/signoff.csv`), failed: rtl | r13 release run |

Under `--release` an open row is not accepted, so the rtl row that `SIGNOFF OPEN` carries fails the release run.
It is the one item open in release 1.0: the 'tool:' row in `signoff/pending`, with equiv, gate-level simulation of
the final netlist and our scan shift simulation standing in (Known weaknesses). `f067f6e` differs from `adf13aa`
in records and documents only.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output rate, tiles resident | 2 pixels a cycle | 2.000 | bench `workload`, r13 sign-off |
| Latency, vehicle beat in to composited beat out | at most 14 cycles | 12 | bench `workload`, r13 sign-off |
| Frames bit-exact against the model | all runs | 12 of 12 runs pass, also on the final netlist (gatesim, 24 of 24) | r13 sign-off |
| Bench time, all runs | 40 s | 26.3 s of simulation | r13 sign-off |
| Coverage | 90% lines and branches | 99.7% lines, 99.2% branches | r13 sign-off |
| Mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20; 2 survivors that no input can expose | r13 sign-off |
| Setup at SS, extracted, 5% OCV | WNS >= 0 | +19.4 ps (func), +590.2 ps (shift) | r13 sign-off |
| Hold at SS, TT and FF | WNS >= 0 | +3.5 ps at FF (a memory input, estimate), +15.5 ps at TT, +30.5 ps at SS | r13 sign-off |
| Flow timing against sign-off | within 5 ps | equal in both modes at all corners | r13, `make final-timing` |
| Clock insertion / skew, slow corner | 350 ps / 80 ps | 321.4 ps / 66.1 ps routed | r13, `make clock-report` |
| Port registers near the mean arrival | within 44 ps | worst 31.0 ps | r13 sign-off |
| SLVT share | at most 25% | 21.06% of 87,062 cells, routed | r13, `make slvt-share` |
| Utilization at the floorplan, locked outline | 54% (specification, at 1.4:1) | 54.2%: (12,588 um2 cells + 12,594 um2 macros) / 46,501 um2 core | r13, `make flow-check` |
| Die area | at most 48,417 um2 | 48,409 um2 | r13 sign-off |
| Flops on the warp and blend path over 24 sinks | none | none (largest 24) | r13, `make fanout-check` |
| Routing, DRC, LVS | clean | 0 router markers; DRC clean on the 99 of 494 windows the command ran, with 17 rules that stock blocks break too not judged; LVS passes (metal traced to pins, no device extraction) | r13 sign-off |
| Slew | Liberty limit (320 ps) | 0 pins over, worst 276.0 ps | r13 sign-off |
| Static IR drop per rail | at most 2% | 1.43% VDD, 1.94% VSS (estimate) | r13 sign-off |
| Power, sustained workload | | 90.4 mW, clock network 16.5 mW (estimate) | r13 sign-off |
| Scan shift through all 16 chains | passes | passes on the routed database (3,259 bits checked) | r13, `scripts/scan_shift.sh` |
| Control outputs known after reset (four-state) | no X or Z | passes | r13, `scripts/four_state.sh` |
| Final netlist against the RTL (rtl) | passes | fails: 2,558 registers on every scan-stitched netlist; open as a 'tool:' row | r13 sign-off, r12 stage runs |
| Hand-off views against flat timing | within 2 ps | largest difference 0.09 ps, all checks pass | r13, `make views-check` |
| Cells | about 50,000 (estimate) | 122,100 at synthesis | r13 |

Figures marked as estimates rest on the memories' abstract views, which have typical timing and no power of their
own beyond what the sign-off power configuration states. Flat timing across a hierarchy does not apply: the block
is flat, with no hardened partition.

## Known weaknesses

- rtl: the sign-off command's comparison of the final netlist with the RTL fails on every netlist whose scan data
  inputs link flops, with the same 2,558 registers, and passes with them open or joined to each flop's own D, though
  it holds scan enable at 0. The 'tool:' row keeps it open; this is not a pass.
- The block holds about 2.4 times the estimated cell count, mostly in flops (19,600), replicated registers for the
  fanout rule and kept adder structures. `OFFSET_RANGE` is at its smallest allowed value, 2.
- Every vehicle frame fetches its tiles again, so a frame whose first tiles are not filled during the vertical
  blanking waits for them. The minimum blanking for the 14-cycle latency on a frame's first beat is
  59 + n (256 + L) cycles for n tiles in the first entry's window and a DMA latency of L per tile (coordinate path
  specification, Latency and blanking).
- Hold at the fast corner is +3.5 ps, on the edge patch register file's write enable, and rests on the register
  file's typical-only view and its 50 ps library hold. No timing of the block inside a top has been run.
- The scan link bound costs hold cells: 519 on scan links across clock branches at the tree stage against 323 with
  arrival order alone (r10), for no pin over the slew limit.
- Two mutants survive the bench, and neither can change an output: extra tile-bank reads in cycles with nothing
  admitted, and a carry stuck at 1 in one matcher accumulator, which adds exactly 2^13 over a pass and so leaves
  the 13-bit score as it was. The testbench document gives both arguments. The bars are met.
- The bench's wall time varies with the load on the machine; the sign-off runs of r12 and r13 measured 29.1 s and
  26.3 s of simulation against the 40 s bar, with other checks running beside them.
- IR drop is judged with one bump model (50 um pitch per rail, VSS offset by half a pitch), and VSS is at 1.94% of
  its 2% limit.
- The views check samples 16 ports a corner (two per interface), in functional mode only; the timing models are of
  functional mode.
- `make views` took 36 minutes in r13 (39 in r12) on 2 threads beside the sign-off run, since each corner's models are written
  in a session of its own.

## Test command

```
bash .ci/run
```

It runs `make ci`: the model self-tests, a check that the committed vectors match the generator, the
`signoff` groups lock, design, bench and coverage, the mutants, the flow through placement, the floorplan check and
the early sign-off run on the placed database. The full flow to GDS with the whole sign-off run and our own checks
is `make signoff`; it took 2 hours on 10 cores (r13), with the views built beside the sign-off run, and runs outside CI. It needs the tools below on the PATH and `FLOW_HOME` pointing at OpenROAD-flow-scripts.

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
| `make cts`, `make grt`, `make route`, `make finish`, `make eco`, `make gds` | the later flow stages; `eco` swaps drivers of slow edges to SLVT on the final database |
| `make power-sources` | the bump table for the drop analysis, from the run's floorplan |
| `make flow-check`, `make fanout-check` | floorplan and fanout checks on the placed database |
| `make clock-report`, `make slvt-share` | insertion, skew and SLVT share of a stage's database |
| `make early` | `signoff run --early` on the placed database |
| `make views` | hand-off views of the final database: GDS, LEF, netlist, and SPEF, Liberty and SDC per corner |
| `make views-check` | LEF against GDS and netlist, Liberty against flat timing, SDC read in OpenSTA |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run and our own checks |
