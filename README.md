# Cherimoya-TVC

Cherimoya-TVC is the transparent-trailer view compositor of a towing-vehicle camera SoC. It measures the trailer
angle from a region of the rear camera and composites a warped view from the trailer camera into the vehicle view
through the trailer silhouette. It is one flat hard macro, `cherimoya_tvc`, on ASAP7 at 1.125 GHz (889 ps), with
nine SRAM macros, built from SystemVerilog RTL with OpenROAD-flow-scripts and our own Tcl hooks.

**Status: not signed off.** The design is placed but not yet routed. After placement, setup at the slow corner is
22 ps short with ideal clocks (run r03, commit `a903671`), inside the placement target of 45 ps. The table below
gives each target against the latest measured figure and the run that made it.

<img src="runs/images/r03_place.png" width="260" alt="placement of run r03">

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output rate, tiles resident | 2 pixels a cycle | 2.000 | bench `workload`, commit `a903671` |
| Latency, vehicle beat in to composited beat out | at most 14 cycles | 12 | bench `workload`, commit `a903671` |
| Frames bit-exact against the model | all runs | 12 of 12 runs pass | `scripts/run_bench.sh`, `make bench` |
| Mutants caught | 26 of 30, 14 of 20 control | bar met, 6 survivors listed | `make mutants` |
| Setup at SS with OCV, after placement | WNS >= 0 | -22.0 ps (TNS -0.12 ns, ideal clocks) | r03 |
| Hold at SS and FF | WNS >= 0 | -12.6 ps before hold repair | r03 |
| Clock insertion / skew | 350 ps / 80 ps | no tree yet | |
| SLVT share | at most 25% | not measured yet | |
| Utilization at floorplan | 54% | 54.1% | r03 |
| Core aspect, height over width | 1.4 | 1.399 (182.0 x 254.6 um) | r03 |
| Flops on the warp and blend path over 24 sinks | none | 163, worst 40 | r03 |
| Static IR drop per rail | at most 2% | not measured yet | |
| Cells | about 50,000 (estimate) | 120,924 at synthesis, 81,718 without buffers and ties | r03 |

Flat timing across a hierarchy does not apply: the block is flat, with no hardened partition.

## Test command

```
bash .ci/run
```

It runs `make ci`: the model self-tests, a check that the committed vectors match the generator, the
`signoff` groups lock, design and bench, the flow through placement, the floorplan check and the early sign-off run
on the placed database. It needs the tools below on the PATH and `FLOW_HOME` pointing at OpenROAD-flow-scripts.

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
| `scripts/` | own checks and helper scripts |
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
| `make flow-check` | floorplan and fanout checks on the placed database |
| `make early` | `signoff run --early` on the placed database |
