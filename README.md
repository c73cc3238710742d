# Cherimoya-TVC

Cherimoya-TVC is the transparent-trailer view compositor of a towing-vehicle camera SoC. It measures the trailer
angle from a region of the rear camera and composites a warped view from the trailer camera into the vehicle view
through the trailer silhouette. A frame latched before the first angle is measured is passed through unchanged. It
is one flat hard macro, `cherimoya_tvc`, on ASAP7 at 1.125 GHz (889 ps), with nine SRAM macros, built from
SystemVerilog RTL with OpenROAD-flow-scripts and our own Tcl hooks.

<img src="runs/images/r28_final.png" width="260" alt="routed layout of run r28, release 1.4">

## Status

Release 1.3.1 is signed off. Its figures come from run r22, one `make signoff NUM_CORES=8` from a clean checkout of
`85d54f8`, which rebuilt release 1.3 and routed the pass-through rule as a metal-only ECO. Both configurations ended
`SIGNOFF PASS`, and both `--release` runs of `ed38b81` passed. Only `SIGNOFF PASS` counts as signed off.

Release 1.4 is not signed off. It is the full-layer respin with the pass-through rule in the RTL, and it repairs
three faults of the laid-out block: the tile cache's request sender now waits at 124 outstanding requests, so the
DMA never holds more than 127 and the counts cannot wrap; the vehicle port takes the last beat of a frame only
after every tile of the frame has been received, so a DMA may switch its source image at that beat; and the shift
mode times `scan_en` from its port. Its layout is run r28: `make signoff NUM_CORES=8` in a checkout of `45a522e`
on r27's placed database, from the clock tree on, with the routed ECO of `c87fed8` on the trunk's M7 width. Its
sign-off run ends `SIGNOFF OPEN` with one open row. The record is `runs/r28_release_1_4.rst`.

The open row is the shift-mode setup of `scan_en` into the `hclk` domain, which misses by 4.46 ns at SS: its 94
paths to the scan enables of chain 15 and the `hclk` clock gates are crossings from `clk`, which the locked limits
bound at 889 ps while they give `scan_en` a 3 ns budget in shift, so no layout can meet them. It stands in the
pending list with its figure and cause, beside `cells` (122,890 cells against an estimate of about 50,000, within
the size bar). No `--release` run was made, since a release run accepts no open row. The document Release history
gives every release with its runs and verdicts.

## Targets and results

Each figure comes from the run's sign-off or from our own checks in the same `make signoff`.

| Target | Limit | Release 1.3.1 (r22) | Release 1.4 (r28) |
|---|---|---|---|
| Output rate, tiles resident | 2 pixels a cycle | 2.000 | 2.000 |
| Latency, vehicle beat in to composited beat out | at most 14 cycles | 12 | 12 |
| Frames bit-exact against the model | all runs | 12 of 12, gatesim 24 of 24 | 12 of 12, gatesim 24 of 24 |
| Bench time, all runs | 40 s (the command's note) | 55.8 s, over the note | 50 s, over the note |
| Coverage | 90% lines and branches | 99.7% lines, 99.2% branches | 99.7% lines, 99.2% branches |
| Mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Power, sustained workload | at most 81.0 mW (our goal) | 57.7 mW (estimate) | 59.1 mW (estimate) |
| Setup at SS, extracted, 5% OCV, func | WNS >= 0 | +13.7 ps | +11.0 ps |
| Setup at SS, shift | WNS >= 0 | +617.4 ps (`scan_en` held) | **-4.46 ns**, `scan_en` into the `hclk` domain (pending) |
| Hold at SS, TT and FF | WNS >= 0 | +31.3, +16.8, +7.1 ps | +28.3, +16.7, +7.13 ps |
| Hold margin for the hand-off, FF, both modes | at least 6 ps | +7.09 ps | +7.13 ps |
| Hold on macro inputs, FF | WNS >= 0 | +7.5 ps (estimate) | +7.3 ps (estimate) |
| Macro clock gate enables, setup at SS | WNS >= 0 | +299.9 ps | +295.9 ps |
| Flow timing against sign-off | within 5 ps | passes | passes |
| Clock insertion / skew, SS | 350 / 80 ps (specification) | 317.5 / 54.6 ps | 338.3 / 66.6 ps |
| Clock slew at TT | at most 60 ps | passes | 30.2 ps |
| Port registers near the mean arrival | within 44 ps | 15.4 ps | 18.6 ps |
| SLVT share | at most 25% | 16.64% | 16.71% |
| Utilization at the floorplan | 54% | 54.1% | 54.2% |
| Die area | at most 48,417 um2 | 48,409 um2 | 48,409 um2 |
| Flops on the warp and blend path over 24 sinks | none | none | none |
| Routing, DRC, LVS | clean | clean (DRC on 99 of 494 windows, 16 rules not judged) | clean (DRC on 99 of 494 windows, 16 rules not judged) |
| Static IR drop per rail | at most 2% | 0.75% VDD, 0.94% VSS (estimate) | 0.67% VDD, 1.13% VSS (estimate) |
| Scan shift through all 16 chains | passes | passes | passes |
| Control outputs known after reset (four-state) | no X or Z | passes | passes |
| Final netlist against the RTL (rtl) | passes | passes, 6 of 61,125 points on random runs | passes, 6 of 61,641 points on random runs |
| Own checks fail on planted faults | each check once | 9 of 9 and 1 of 1 (the ECO) | 11 of 11 |
| Hand-off views against flat timing | within 2 ps | passes | passes |
| Cells | about 50,000 (estimate) | 122,487 at synthesis | 122,890 at synthesis |
| Spare cells | about 150 groups, sites within about 11 um | 177 groups, 10.84 um, one used | 177 groups, 10.80 um, none used |

Estimates rest on the memories' abstract views. The block is flat, so timing across a hierarchy does not apply.

## Rebuilding a release

| Release | Check out | Run | Record |
|---|---|---|---|
| 1.0 | `adf13aa` | `make signoff NUM_CORES=10` | r13, `SIGNOFF OPEN` |
| 1.1 | `91f2ff4` | `make signoff NUM_CORES=10` | r14 |
| 1.2 | `95cab9c` | `make signoff NUM_CORES=8` | r15 |
| 1.3 | `35ca95e` | `make signoff NUM_CORES=8` | r17 |
| 1.3.1 | `ed38b81` | `make signoff NUM_CORES=8`, release 1.3 and then its ECO | r22 |
| 1.4 | `c87fed8`, not signed off | `make signoff NUM_CORES=8` | r28, `SIGNOFF OPEN` |

The lock has changed since each earlier release, so an earlier release is rebuilt in a checkout away from the
current locked files. `RECORD=0` judges a rebuild against the committed record instead of writing it.

## Test command

```
bash .ci/run
```

It runs `make ci`: model self-tests, the vectors check, `make bench`, the mutants and the probes on four threads,
beside the flow through placement on ten, then the floorplan check and the early sign-off run. On a clean clone
of `c7e10d2` with an empty HOME it took 15 min 11 s (8 passed, 0 failed); placement took 12 min 55 s of that.
`make signoff` runs outside CI and took 3 h 35 min on 8 cores in r24. Both need the tools below on the PATH and
`FLOW_HOME` pointing at OpenROAD-flow-scripts.

## Tools

- `signoff`, the project's sign-off command (only `SIGNOFF PASS` is signed off)
- OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys (with `read_slang`), KLayout
- Verilator 5 and Icarus Verilog
- Python 3 (standard library only) and GNU patch

## Folders

| Folder | Contents |
|---|---|
| `rtl/`, `sim/` | SystemVerilog RTL; models of the SRAM macros and the clock gate cell |
| `model/`, `tb/` | bit-exact reference model; testbench, vector generator and vectors |
| `tests/` | the cases of the vectors, faults for our own checks, probes of the pass-through flag |
| `flow/`, `scripts/` | ORFS configuration, constraints and hooks; own checks and flow scripts |
| `signoff/` | sign-off configuration, locked limits, power sources and the pending list |
| `doc/` | plan (specification), interface, integration notes, testbench, hand-off views, design review, release history |
| `runs/` | table of flow runs and a record of each run that decided something |

## Make targets

| Target | Does |
|---|---|
| `make model` | model self-tests |
| `make vectors`, `make vectors-check` | regenerates `tb/vectors`; checks the committed vectors against a fresh generation |
| `make lint` | Verilator lint of the RTL |
| `make bench`, `make mutants` | `signoff` groups lock, design, bench and coverage; mutants |
| `make probes` | three bugs in copies of `rtl/`, each of which must fail its named bench run |
| `make synth`, `make floorplan`, `make place`, `make place-timing` | the first flow stages, each from the saved database of the stage before; placed timing by unit |
| `make cts`, `make grt`, `make route`, `make finish`, `make eco`, `make gds` | the later stages; `eco` swaps cells to SLVT for slew and setup and one threshold slower for hold |
| `make final-timing` | timing of each mode and corner as sign-off times it |
| `make power-sources` | the bump table for the drop analysis |
| `make flow-check`, `make fanout-check` | floorplan and fanout checks (`FLOW_CHECK_ODB` for a final database) |
| `make clock-report`, `make slvt-share`, `make macro-gates` | insertion and skew, SLVT share, macro clock gates of a stage's database |
| `make early` | `signoff run --early` on the placed database |
| `make views`, `make views-check` | hand-off views of the final database, and their checks |
| `make signoff` | flow to GDS, sign-off run with `--record`, own checks, views and checksums |
| `make ci`, `make flow-clean` | the CI steps; removes the flow's work folder |

## Hand-off views

The SoC team receives GDS, a LEF abstract, the final netlist, SPEF, late and early Liberty models at the slow,
typical and fast corners, and an SDC for functional and shift mode at each corner. `make views` writes them to
`build/views` from the final database, and the document Hand-off views says how each is made and checked.

## Known weaknesses

- Power is an estimate on the macros' abstract views, without glitch power, at the bench's `workload` run.
- Synthesis repeats byte for byte only because `flow/synth_steps.tcl` names insbuf's buffers after their nets and
  the netlist leaves out source paths. The underlying run-to-run order of `opt_clean` in Yosys was not traced to
  its code.
- Hold at FF rests on the routed hold ECO, which also takes spare flops to RVT (three in r22). No timing of the
  block inside a top has been run.
- Eight of the twelve macro clock gates sit in the channels between macros, against the plan's rule (DR-24).
- The `clk` trunk, pin to the taps, takes 221.6 ps against the plan's budget of 210 ps (r28): the hub drives its
  seven branch buffers over up to about 150 um of wire. Insertion and skew meet the specification's limits.
- The trunk is routed with double width reserved on M7 and drawn at M7's own width by a routed ECO
  (`flow/eco_trunk_width.tcl`), since the deck forbids M7 wires at even multiples of the minimum width.
- rtl compares functional mode only, and 6 of its points rest on random runs (r22). Shift rests on our scan shift
  simulation.
- The block holds about 2.4 times the estimated cell count, with `OFFSET_RANGE` at its smallest value, 2.
- Every vehicle frame fetches its tiles again, which sets a minimum blanking (coordinate path specification,
  Latency and blanking).
- The bench's `reset_transfer` part expects ERROR where the interface allows either response, which holds
  only at the clock phases the bench was tuned to (testbench document, Pass-through rule).
- Two mutants survive that cannot change an output, and no mutant lies on a macro gate's enable (DR-28).
- That the vehicle port holds no beat within a frame but the last rests on reasoning (a fill waits only for its
  own entry to reach the FIFO head) and on the bench parts `late_entry` and `single_entry`, not on a proof. After a frame's last beat the port stays low until the next frame's first entries are in the
  coordinate FIFO (57 cycles), within the minimum blanking of 64 cycles.
- `scan_en` is held at 0 in functional mode, so its functional budget is not timed; the shift mode times it, and
  it reaches its farthest scan enable through a chain of about 13 placement buffers (about 2 ns), which serves a
  10 ns shift but not an at-speed capture.
- The tile bank pins arrive about 10 ps later than in release 1.1 (r17 against r14), and the early-sink step of
  50 ps rests on the growth seen in r14, r15 and r17.
- The spare groups are 177, not the plan's 150, and the scan link bound costs hold cells (594 in r16).
- Two levers of the power plan were not taken: gating 794 enabled flops (at most about 1 mW) and dropping the
  naming keep (about 0.4 mW).
- The bench runs over the command's 40 s note (55.8 s in r22's ECO sign-off, 50 s in r28).
- IR drop is judged with one bump model. The views check samples 16 ports a corner in functional mode only, and
  `make views` takes about 40 minutes (r17).
