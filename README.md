# Cherimoya-TVC

Cherimoya-TVC is the transparent-trailer view compositor of a towing-vehicle camera SoC. It measures the trailer
angle from a region of the rear camera and composites a warped view from the trailer camera into the vehicle view
through the trailer silhouette. It is one flat hard macro, `cherimoya_tvc`, on ASAP7 at 1.125 GHz (889 ps), with
nine SRAM macros, built from SystemVerilog RTL with OpenROAD-flow-scripts and our own Tcl hooks.

**Status: not signed off.** The RTL is frozen at `60ffb9a`, and run r06 took it from synthesis to a routed GDS. The
whole sign-off run on that database ends OPEN: every check passes but routing, slack, electrical, clocks, IR and
rtl, each listed in `signoff/pending` with its figure. The table below gives each target against the latest
measured figure and the run that made it.

<img src="runs/images/r06_final.png" width="260" alt="routed layout of run r06">

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output rate, tiles resident | 2 pixels a cycle | 2.000 | bench `workload`, `60ffb9a` |
| Latency, vehicle beat in to composited beat out | at most 14 cycles | 12 | bench `workload`, `60ffb9a` |
| Frames bit-exact against the model | all runs | 12 of 12 runs pass, also on both netlists (gatesim) | `make bench`, r06 sign-off |
| Coverage | 90% lines and branches | pass | r06 sign-off |
| Mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20; 2 survivors that no input can expose | `make mutants` |
| Setup at SS, extracted, 5% OCV | WNS >= 0 | -19.7 ps on 5 endpoints (func) | r06 sign-off |
| Hold at SS, TT and FF | WNS >= 0 | -21.3 ps at SS, -12.4 ps at FF, 1 to 3 endpoints | r06 sign-off |
| Clock insertion / skew, slow corner | 350 ps / 80 ps | 447.0 ps / 102.1 ps routed (471.6 / 102.6 after the tree) | r06, `make clock-report` |
| Port registers near the mean arrival | within 44 ps | 3 of 662 over, worst 57.7 ps | r06 sign-off |
| SLVT share | at most 25% | 15.4% of 88,875 cells, routed | r06, `make slvt-share` |
| Utilization at floorplan | 54% | 54.0% (182.25 x 255.15 um) | r06, `make flow-check` |
| Flops on the warp and blend path over 24 sinks | none | none (largest 24) | r06, `make fanout-check` |
| Routing, DRC, LVS | clean | 12 rect-only markers on the trunk; DRC and LVS pass | r06 sign-off |
| Static IR drop per rail | at most 2% | 2.60% VDD, 3.67% VSS | r06 sign-off |
| Power, sustained workload | | 82.4 mW | r06 sign-off |
| Scan shift through all 16 chains | passes | passes on the routed database | r06, `scripts/scan_shift.sh` |
| Control outputs known after reset (four-state) | no X or Z | passes | `scripts/four_state.sh` |
| Cells | about 50,000 (estimate) | 122,827 at synthesis, 82,000 without buffers and ties | r06 |

Flat timing across a hierarchy does not apply: the block is flat, with no hardened partition.

## Known weaknesses

- The block holds about 2.4 times the estimated cell count, mostly in flops (19,500), replicated registers for the
  fanout rule and kept adder structures. `OFFSET_RANGE` is at its smallest allowed value, 2.
- The clock tree misses insertion and skew. The trunk takes 114 ps routed against its 70 ps budget, and the tree
  builder pads every branch with delay buffers to match its tree of clock gates to its register tree. A pass that
  moved the gates up the tree made the spread worse and was dropped (r05 record).
- The trunk's double-width rule leaves 12 rect-only markers. The routed ECO that restores the default width and
  also repairs the last setup and hold misses and buffers the scan ports did not route (r06 record), so its script
  is kept but the route stage does not run it.
- The rtl proof leaves 26 registers that differ from the RTL, all fed by bits that synthesis removed; the bench and
  gate-level simulation agree, but unreachability was not proved.
- Two mutants survive the bench, and neither can change an output: extra tile-bank reads in cycles with nothing
  admitted, and a carry stuck at 1 in one matcher accumulator, which adds exactly 2^13 over a pass and so leaves
  the 13-bit score as it was. The testbench document gives both arguments. The bars are met.
- IR drop is judged with one bump model (50 um pitch per rail, VSS offset by half a pitch), which leaves the
  northwest register file 44 um from a VSS bump.

## Test command

```
bash .ci/run
```

It runs `make ci`: the model self-tests, a check that the committed vectors match the generator, the
`signoff` groups lock, design, bench and coverage, the mutants, the flow through placement, the floorplan check and
the early sign-off run on the placed database. The full flow to GDS with the whole sign-off run and our own checks
is `make signoff`; it takes about three hours on 14 cores and runs outside CI. It needs the tools below on the PATH and `FLOW_HOME` pointing at OpenROAD-flow-scripts.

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

## Make targets

| Target | Does |
|---|---|
| `make model` | model self-tests |
| `make vectors` | regenerates `tb/vectors` from `tests/cases` |
| `make bench` | `signoff` groups lock, design and bench |
| `make mutants` | `signoff` mutants |
| `make synth`, `make floorplan`, `make place` | the flow stages; each restarts from the saved database of the stage before |
| `make place-timing` | placed timing by unit |
| `make cts`, `make grt`, `make route`, `make finish`, `make gds` | the later flow stages |
| `make flow-check`, `make fanout-check` | floorplan and fanout checks on the placed database |
| `make clock-report`, `make slvt-share` | insertion, skew and SLVT share of a stage's database |
| `make early` | `signoff run --early` on the placed database |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run and our own checks |
