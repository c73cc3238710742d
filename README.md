# Cherimoya-TVC

Cherimoya-TVC is the transparent-trailer view compositor of a towing-vehicle camera SoC. It measures the trailer
angle from a region of the rear camera and composites a warped view from the trailer camera into the vehicle view
through the trailer silhouette. It is one flat hard macro, `cherimoya_tvc`, on ASAP7 at 1.125 GHz (889 ps), with
nine SRAM macros, built from SystemVerilog RTL with OpenROAD-flow-scripts and our own Tcl hooks.

**Status: not signed off.** Run r08 took RTL `b61a8ad` from synthesis to a routed GDS, with one routed ECO. The
whole sign-off run on that database ends `SIGNOFF OPEN`: 26 checks pass, among them timing, clocks, routing, DRC,
LVS and electrical, while IR drop and the rtl proof stay open, each listed in `signoff/pending` with its figure. The
table below gives each target against the latest measured figure and the run that made it.

<img src="runs/images/r08_final.png" width="260" alt="routed layout of run r08">

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output rate, tiles resident | 2 pixels a cycle | 2.000 | bench `workload`, `b61a8ad` |
| Latency, vehicle beat in to composited beat out | at most 14 cycles | 12 | bench `workload`, `b61a8ad` |
| Frames bit-exact against the model | all runs | 12 of 12 runs pass, also on both netlists (gatesim) | r08 sign-off |
| Coverage | 90% lines and branches | 99.6% lines, 99.0% branches | r08 sign-off |
| Mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20; 2 survivors that no input can expose | r08 sign-off |
| Setup at SS, extracted, 5% OCV | WNS >= 0 | +13.4 ps (func) | r08 sign-off |
| Hold at SS, TT and FF | WNS >= 0 | +3.5 ps at FF, +13.0 ps at TT, +20.4 ps at SS | r08 sign-off |
| Clock insertion / skew, slow corner | 350 ps / 80 ps | 426.3 ps / 78.3 ps routed | r08, `make clock-report` |
| Port registers near the mean arrival | within 44 ps | 0 of 661 over, worst 28.3 ps | r08 sign-off |
| SLVT share | at most 25% | 17.0% of 87,911 cells, routed | r08, `make slvt-share` |
| Utilization at floorplan | 54% | 54.0% (182.25 x 255.15 um) | r08, `make flow-check` |
| Flops on the warp and blend path over 24 sinks | none | 2 (`coef_rd_bin[3]` 69, `coef_rd_en` 28) | r08, `make fanout-check` |
| Routing, DRC, LVS | clean | 0 router markers; DRC and LVS pass | r08 sign-off |
| Static IR drop per rail | at most 2% | 2.65% VDD at one row segment, 1.93% VSS | r08 sign-off |
| Power, sustained workload | | 82.8 mW | r08 sign-off |
| Scan shift through all 16 chains | passes | passes on the routed database (16 chains, 3,265 bits checked) | r08, `scripts/scan_shift.sh` |
| Control outputs known after reset (four-state) | no X or Z | passes | `scripts/four_state.sh`, `b61a8ad` |
| Cells | about 50,000 (estimate) | 122,337 at synthesis | r08 |

Flat timing across a hierarchy does not apply: the block is flat, with no hardened partition.

## Known weaknesses

- The block holds about 2.4 times the estimated cell count, mostly in flops (19,600), replicated registers for the
  fanout rule and kept adder structures. `OFFSET_RANGE` is at its smallest allowed value, 2.
- Every vehicle frame fetches its tiles again, so a frame whose first tiles are not filled during the vertical
  blanking waits for them. The minimum blanking for the 14-cycle latency on a frame's first beat is
  59 + n (256 + L) cycles for n tiles in the first entry's window and a DMA latency of L per tile (coordinate path
  specification, Latency and blanking).
- Clock insertion is 426 ps against 350. The trunk takes 109 ps routed against its 70 ps budget, and the tree
  builder pads branches with delay buffers to match its tree of clock gates to its register tree.
- The VDD drop sits on one row segment beside the northwest register files that holds two clock trunk buffers.
  Its rail was not traced.
- Registering the coefficient selects put the decode of the port request behind `homography_interp`'s request
  registers, two of which now exceed the fanout limit. They need replicas.
- The rtl proof leaves 26 registers that differ from the RTL, all fed by bits that synthesis removed; the bench and
  gate-level simulation agree, but unreachability was not proved.
- Two mutants survive the bench, and neither can change an output: extra tile-bank reads in cycles with nothing
  admitted, and a carry stuck at 1 in one matcher accumulator, which adds exactly 2^13 over a pass and so leaves
  the 13-bit score as it was. The testbench document gives both arguments. The bars are met.
- The 12 bench runs take about 50 s together on this machine, above the 40 s that the sign-off command suggests
  for all runs.
- The timing models fail their check at every output. `write_timing_model` gives each clock-to-output arc one
  table, the late one, which also serves hold, so the top reads output hold 23 to 154 ps better than flat timing
  (slow corner, worst at `tile_tready`), and setup 13 to 15 ps worse. Input arcs agree to 0.01 ps.
- IR drop is judged with one bump model (50 um pitch per rail, VSS offset by half a pitch).

## Test command

```
bash .ci/run
```

It runs `make ci`: the model self-tests, a check that the committed vectors match the generator, the
`signoff` groups lock, design, bench and coverage, the mutants, the flow through placement, the floorplan check and
the early sign-off run on the placed database. The full flow to GDS with the whole sign-off run and our own checks
is `make signoff`; it takes about two hours on 10 to 14 cores (r08) and runs outside CI. It needs the tools below on the PATH and `FLOW_HOME` pointing at OpenROAD-flow-scripts.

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

The SoC team receives the block as GDS, a LEF abstract, the final netlist, SPEF and a Liberty timing model for each
of the slow, typical and fast corners, and a self-contained SDC for functional and shift mode at each corner.
`make views` writes them to `build/views` from `6_final.odb` and `6_final.gds` of `FLOW_WORK`, and never runs the
flow. Each timing model is written in a session with only its own corner loaded, from the functional constraints
without driving cells. `make views-check` compares the LEF with the GDS (outline, pins, layers) and with the
netlist's ports, each timing model with flat timing of the block at its corner (setup and hold slack at 16 sampled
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
