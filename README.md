# Cherimoya-TVC

Cherimoya-TVC is the transparent-trailer view compositor of a towing-vehicle camera SoC. It measures the trailer
angle from a region of the rear camera and composites a warped view from the trailer camera into the vehicle view
through the trailer silhouette. It is one flat hard macro, `cherimoya_tvc`, on ASAP7 at 1.125 GHz (889 ps), with
nine SRAM macros, built from SystemVerilog RTL with OpenROAD-flow-scripts and our own Tcl hooks.

**Status: not signed off.** Run r09 took RTL `2e39b83` from synthesis to a routed GDS with the clock distribution
placed from the port. The whole sign-off run on that database ends `SIGNOFF FAIL`: 24 checks pass, among them
timing at every corner in both modes, clocks, IR drop, routing, LVS, gate-level simulation and mutants, while drc
(2 markers on a clock trunk wire), rtl and the die area goal fail and electrical stays open (5 scan inputs over the
slew limit). The fixes for drc and the die area are in the flow but have not run. The rtl failure comes from the
command: on the same run's synthesized netlist rtl passes, and equiv proves the final netlist equal to it, so these
two and gate-level simulation of the final netlist stand in, as the 'tool:' row in `signoff/pending` says. The table gives each target
against the latest measured figure and the run that made it.

<img src="runs/images/r09_final.png" width="260" alt="routed layout of run r09">

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output rate, tiles resident | 2 pixels a cycle | 2.000 | bench `workload`, r09 sign-off |
| Latency, vehicle beat in to composited beat out | at most 14 cycles | 12 | bench `workload`, r09 sign-off |
| Frames bit-exact against the model | all runs | 16 of 16 runs pass, also on both netlists (gatesim) | r09 sign-off |
| Bench time, all runs | 40 s | 37.4 s | r09 sign-off |
| Coverage | 90% lines and branches | 99.7% lines, 99.2% branches; passes in r09 sign-off | bench at `3b8b613` |
| Mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20; 2 survivors that no input can expose | r09 sign-off |
| Setup at SS, extracted, 5% OCV | WNS >= 0 | +12.3 ps (func), +554.1 ps (shift) | r09 sign-off |
| Hold at SS, TT and FF | WNS >= 0 | +1.7 ps at FF, +17.5 ps at TT, +31.9 ps at SS | r09 sign-off |
| Flow timing against sign-off | within 5 ps | equal in both modes at all corners | r09, `make final-timing` |
| Clock insertion / skew, slow corner | 350 ps / 80 ps | 317.4 ps / 56.4 ps routed | r09, `make clock-report` |
| Port registers near the mean arrival | within 44 ps | worst 20.7 ps | r09 sign-off |
| SLVT share | at most 25% | 21.1% of 87,203 cells, routed | r09, `make slvt-share` |
| Die area | at most 48,417 um2 | 48,523 um2 (fails; outline now locked) | r09 sign-off |
| Flops on the warp and blend path over 24 sinks | none | none (largest 24) | r09, `make fanout-check` |
| Routing, DRC, LVS | clean | 0 router markers; 2 DRC markers (M6.W.3); LVS passes | r09 sign-off |
| Slew | Liberty limit (320 ps) | 5 scan inputs over, worst 377 ps | r09 sign-off |
| Static IR drop per rail | at most 2% | 1.38% VDD, 1.95% VSS | r09 sign-off |
| Power, sustained workload | | 91.1 mW (clock network 17.1 mW) | r09 sign-off |
| Scan shift through all 16 chains | passes | passes on the routed database (3,259 bits checked) | r09, `scripts/scan_shift.sh` |
| Control outputs known after reset (four-state) | no X or Z | passes | r09, `scripts/four_state.sh` |
| Cells | about 50,000 (estimate) | 122,109 at synthesis | r09 |

Flat timing across a hierarchy does not apply: the block is flat, with no hardened partition.

## Known weaknesses

- The block holds about 2.4 times the estimated cell count, mostly in flops (19,600), replicated registers for the
  fanout rule and kept adder structures. `OFFSET_RANGE` is at its smallest allowed value, 2.
- Every vehicle frame fetches its tiles again, so a frame whose first tiles are not filled during the vertical
  blanking waits for them. The minimum blanking for the 14-cycle latency on a frame's first beat is
  59 + n (256 + L) cycles for n tiles in the first entry's window and a DMA latency of L per tile (coordinate path
  specification, Latency and blanking).
- DRC: the clock trunk's double width on M6 made a vertical M6 wire at twice the minimum width (M6.W.3, 2 markers
  in r09). The trunk rule now widens M7 only, which no run has used yet.
- Die area: the core was sized from the synthesized area, and r09's replicas grew the die to 48,523 um2 against the
  48,417 goal. The outline is now locked at 182.25 x 255.15 um (die 48,409 um2 on a floorplan), not yet run.
- Slew: the scan chains now run from the latest clock arrival to the earliest, which took the hold buffers on scan
  links from 1,514 to 282 but made long links. Five scan inputs read up to 377 ps against 320. Buffers routed in
  by the ECO stopped the router (DRT-1231); the regrouping needs a bound on link length.
- Power rose from 82.8 mW (r08) to 91.1 mW with the stronger clock gates and taps.
- Two mutants survive the bench, and neither can change an output: extra tile-bank reads in cycles with nothing
  admitted, and a carry stuck at 1 in one matcher accumulator, which adds exactly 2^13 over a pass and so leaves
  the 13-bit score as it was. The testbench document gives both arguments. The bars are met.
- The bench's wall time is close to the 40 s that the sign-off command asks for and varies with the load on the
  machine (39 to 44 s measured with other work running).
- The timing models fail their check at every output. `write_timing_model` gives each clock-to-output arc one
  table, the late one, which also serves hold, so the top reads output hold 23 to 154 ps better than flat timing
  (slow corner, worst at `tile_tready`), and setup 13 to 15 ps worse. Input arcs agree to 0.01 ps.
- IR drop is judged with one bump model (50 um pitch per rail, VSS offset by half a pitch).
- The host specification quotes results of a unit testbench that is not in the repository.

## Test command

```
bash .ci/run
```

It runs `make ci`: the model self-tests, a check that the committed vectors match the generator, the
`signoff` groups lock, design, bench and coverage, the mutants, the flow through placement, the floorplan check and
the early sign-off run on the placed database. The full flow to GDS with the whole sign-off run and our own checks
is `make signoff`; it takes about two and a half hours on 10 to 12 cores (r09) and runs outside CI. It needs the tools below on the PATH and `FLOW_HOME` pointing at OpenROAD-flow-scripts.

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
