# Cherimoya-TVC

Cherimoya-TVC is the transparent-trailer view compositor of a towing-vehicle camera SoC. It measures the trailer
angle from a region of the rear camera and composites a warped view from the trailer camera into the vehicle view
through the trailer silhouette. It is one flat hard macro, `cherimoya_tvc`, on ASAP7 at 1.125 GHz (889 ps), with
nine SRAM macros, built from SystemVerilog RTL with OpenROAD-flow-scripts and our own Tcl hooks.

**Status: not signed off.** The design is placed but not yet routed. After placement, setup at the slow corner is
7.6 ps short with ideal clocks (run r04, commit `568f5bc`), inside the placement target of 45 ps. The table below
gives each target against the latest measured figure and the run that made it.

<img src="runs/images/r04_place.png" width="260" alt="placement of run r04">

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output rate, tiles resident | 2 pixels a cycle | 2.000 | bench `workload`, commit `568f5bc` |
| Latency, vehicle beat in to composited beat out | at most 14 cycles | 12 | bench `workload`, commit `568f5bc` |
| Frames bit-exact against the model | all runs | 12 of 12 runs pass | `scripts/run_bench.sh`, `make bench` |
| Mutants caught | 26 of 30, 14 of 20 control | bar met, 6 survivors listed | `make mutants` |
| Setup at SS with OCV, after placement | WNS >= 0 | -7.6 ps (TNS -0.12 ns, ideal clocks) | r04 |
| Hold at SS and FF | WNS >= 0 | -12.3 ps before hold repair | r04 |
| Clock insertion / skew | 350 ps / 80 ps | no tree yet | |
| SLVT share | at most 25% | not measured yet | |
| Utilization at floorplan | 54% | 54.1% | r04 |
| Core aspect, height over width | 1.4 | 1.399 (182.2 x 254.9 um) | r04 |
| Flops on the warp and blend path over 24 sinks | none | 11, worst 57 | r04 |
| Static IR drop per rail | at most 2% | not measured yet | |
| Cells | about 50,000 (estimate) | 122,787 at synthesis, 81,890 without buffers and ties | r04 |

Flat timing across a hierarchy does not apply: the block is flat, with no hardened partition.

## Known weaknesses

- The block holds about 2.4 times the estimated cell count, mostly in flops (19,000), replicated registers for the
  fanout rule and kept adder structures. `OFFSET_RANGE` is at its smallest allowed value, 2.
- The fanout rule is not met yet (see the table). Replicas are sized to 23 functional loads, so the scan input of
  the next flop in the chain is the 24th sink.
- Three mutants survive the bench: extra tile-bank reads in cycles with nothing admitted (no output changes), an
  inverted product bit below the rounding point of the exact-point multiplier, and a stuck carry in the matcher
  that wraps to the same 12-bit score. The bars are met.
- A few lines stay uncovered (line and branch coverage 99.6% and 98.8%): the alpha saturation, which no input
  reaches, the `reset_sync` bypass in the functional mode, frame heights over 1024, an angle in bin 15 used by a
  frame, and an AHB coefficient read that collides with the coefficient port.
- Verilator once mis-simulated a clock-gated register that read a select updated on the same edge; that register
  now uses a plain enable. The other gated registers follow the same pattern and pass, but gate-level simulation
  has not been run yet.
- Not written yet: the scan shift simulation through every chain and the four-state Icarus run of the control
  outputs after reset. The RTL compiles in Icarus.
- The quick unit timing check (no wires) shows +52 ps on the coordinate path and +77 ps on the pixel path against
  an aim of +100 ps.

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
| `make flow-check` | floorplan and fanout checks on the placed database |
| `make early` | `signoff run --early` on the placed database |
