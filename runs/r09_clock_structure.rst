=================================================
r09: clock distribution from the port, IR closed
=================================================

r09 ran RTL `2e39b83` from synthesis to GDS at ten threads with the flow of `2f33026` to `d2f3974`, and the routed
ECO stage of `8b9691e`. Against r08 the RTL trims registers that held constant or duplicate bits and replicates the
coefficient request and the tile write pointer. The flow places the clock distribution by script, orients the
macros with their clock pins toward the port, lets the core straps run to the macro edges and regroups the scan
chains by clock arrival. The whole sign-off run ends `SIGNOFF FAIL`: 24 checks pass, and drc, rtl and goals fail,
with electrical open.

Clock distribution
==================

The tree builder's tree of r08 ran from the port to a root near the centroid, matched its gate tree to its register
tree with delay buffers, and reached 426.3 ps. The new structure is a spine of BUFx16f SLVT repeaters from the port,
a BUFx24 hub, BUFx24 branch buffers over a 2 x 4 grid and taps of at most 10 cells, with the builder working only
below the taps (`flow/clock_tree.tcl`). The tree stage printed::

   Clock trunk: 11 nets, 2 spine repeaters, 7 branches, 52 taps
   Tree builder nets: 380
   Scan links across clock nets: 14089 before regrouping, 3166 after
   Port registers on clk: 662, mean arrival 314.4 ps, 0 over 44.5 ps, worst 22.4 ps
   Port registers moved up the tree: 0, given a buffer: 0; now mean 314.4 ps, 0 over 44.5 ps, worst 22.4 ps

The candidates were judged on the r08 placement before the run, and the plan's clock section gives them with their
figures. With four branch buffers, the far taps of each quadrant came 35 ps late on this run's placement, so the
run used eight. The clock report on the routed database (`make clock-report CLOCK_REPORT_STAGE=6_final`, extracted,
slow corner, late arrivals with the 5% derate)::

   clk                   sinks      min     mean      max
   trunk                          201.6
   tree                  19510     59.3     92.5    115.8
   insertion             19510    261.0    294.1    317.4
   skew                            56.4
   clk mean path: trunk 190.8 ps (65%), tap 23.6 ps (8%), local 79.8 ps (27%)
   clk delay buffers added by the tree builder: 0
   PASS clock_insertion 317.4 ps at the slow corner, limit 350 ps
   PASS clock_skew 56.4 ps at the slow corner, limit 80 ps

The trunk took 201.6 ps against its budget of 210, and the levels below it up to 115.8 ps against 140.

Hold repair
===========

`scripts/hold_cells.tcl` counts the cells named by hold repair in a database and sorts them by the path they sit on.
At the tree stage:

.. list-table::
   :header-rows: 1

   * - Class
     - r07
     - r08
     - r09
   * - input ports
     - 466
     - 463
     - 398
   * - macro inputs
     - 1,735
     - 1,080
     - 557
   * - scan links across clock branches
     - 1,453
     - 1,514
     - 282
   * - functional
     - 831
     - 744
     - 288
   * - total
     - 4,486
     - 3,801
     - 1,525

The repair's own log line counts insertions in its last pass (r08: 2,135, r09: 391), not cells, which is why the
earlier figures differ from these. Scan links fell most, because the chains now run from the latest clock arrival
to the earliest.

RTL
===

The sign-off rtl report of r08 listed 26 registers of `alpha_gen` and `point_generator` whose next states differed,
all fed by bits that synthesis removed as constant or merged with a kept copy. The RTL now stores only the bits that
the arithmetic reaches, with the range arguments in the specification, and on the synthesized netlist the proof
passed (20,172 of 20,178 registers proved, 6 on random runs). The r08 fanout report gave `coef_rd_bin[3]` 69 and
`coef_rd_en` 28 leaf pins, so the request and bin registers are replicated (2 and 4 copies), and the tile cache's
group enables decode a copy of the write pointer, which reached 25 pins after a trial placement. `make fanout-check`
now reads a largest fanout of 24.

Routed ECO
==========

The ECO stage read 151 pins over its 300 ps target and swapped 37 drivers to SLVT, which left 16 over the target
and 5 over the Liberty limit of 320 ps, all scan inputs at the end of long links between clock branches behind
SDFHx1 drivers. Buffers beside those drivers, placed with every other cell locked and routed incrementally, stopped
the router three times on the same untouched pin (`DRT-1231`, the SE pin of `coef_reg[68].value[1]`), also with the
nets near the buffers ripped up. The stage was cut back to the swaps, and the five pins stay open. The cause is the
new chain order, which joins groups far apart, so the fix belongs in the regrouping (no link longer than a bound),
which was not built.

Results
=======

The whole sign-off run (`signoff run ... -j 12 --record`, 21 minutes) ends::

   OPEN  electrical   11 of 13 items passed, 313 s
   PASS  slack        36 of 36 items passed, 316 s
   PASS  gatesim      24 of 24 items passed, 600 s
   PASS  ir           2 of 2 items passed, 924 s
   FAIL  drc          3 of 4 items passed, 942 s
           fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width'
           at (31.56, 100.94) in cherimoya_tvc, (31.92, 100.94) in cherimoya_tvc
   PASS  clocks       16 of 16 items passed, 980 s
   FAIL  rtl          3 of 6 items passed, 1213 s
           fail registers: 2558 of 20039 registers' next states differ from the RTL
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 48523 (at most 48417)
   SIGNOFF FAIL cherimoya_tvc (not signed off): 24 passed; failed: rtl, drc, goals; open: electrical

.. list-table::
   :header-rows: 1

   * - Check or figure
     - r08
     - r09
   * - clock insertion, min / mean / max, routed (own report)
     - 348.0 / 380.4 / 426.3 ps
     - 261.0 / 294.1 / 317.4 ps
   * - clock skew (own report)
     - 78.3 ps
     - 56.4 ps
   * - port registers, worst distance from their mean (sign-off)
     - 28.3 ps
     - 20.7 ps
   * - setup at SS, func
     - +13.4 ps
     - +12.3 ps
   * - hold, worst corner
     - +3.5 ps at FF
     - +1.7 ps at FF
   * - IR drop, VDD / VSS
     - 2.65% / 1.93%
     - 1.38% / 1.95%
   * - largest fanout on the warp and blend path
     - 69
     - 24
   * - slew over 320 ps
     - 2 pins (cleared by the ECO)
     - 5 pins (open)
   * - DRC
     - pass
     - 2 markers of M6.W.3
   * - die area
     - 48,417 um2
     - 48,523 um2
   * - power, workload
     - 82.8 mW
     - 91.1 mW
   * - SLVT share
     - 17.0%
     - 21.1%

The flow's per-corner timing of the final database (`make final-timing`) equals sign-off's in both modes at all
three corners: func setup +12.34 ps at slow, hold +1.71 ps at fast, shift setup +554.09 ps at slow.
The worst hold path ends on a data input of the silhouette table, whose timing view is typical only, so the hold
figure is an estimate. The worst setup path starts at a port. From the sign-off slack report::

   setup/func/SS 0.012336 ns (at least 0), out_tready to u_pixel.u_out_stage.out_tdata[50]$_DFFE_PP_/D
   hold/func/FF 0.001706 ns (at least 0), u_host.u_reg_file.silhouette_low[2]$_DFF_P_/QN to
        u_coord.u_alpha.u_table.u_macro/wd_in[2]

Scan shift through all 16 chains (3,259 bits), four-state, the floorplan check and the SLVT share pass.

Not closed
==========

- DRC: the two markers sit on a trunk net, where the double-width rule made a vertical M6 wire at twice the minimum
  width. The rule now widens M7 only (`flow/clock_tree.tcl`); no run has used it yet.
- Die area: the core was sized from the synthesized area, which the replicas grew, so the outline grew by 0.2 um in
  each direction. The outline is now locked at 182.25 x 255.15 um in `flow/config.mk`; a floorplan with it gave a die
  of 186.57 x 259.47 um (48,409 um2), and no later stage has run on it.
- rtl: the command reports 2,558 registers, 21 macro inputs and `roi_tready` as differing on the final netlist.
  The same failure comes on the database before the ECO and on a copy with the clock gates swapped back to ICGx1
  (`--only rtl -D stage=...`, 9 minutes each). On this run's synthesized netlist rtl passes, 7 of 7, and equiv
  proves the final netlist equal to the synthesized one in functional mode, so the difference is not in the design.
  The cause inside the command was not isolated; it stands as a 'tool:' row in the pending list, and equiv with
  rtl on the synthesized netlist and gate-level simulation of the final netlist stand in for it.
- Electrical: five scan inputs over the slew limit, as above.
- Hand-off views: `make views` built every view of r09. `make views-check` passes the layout, port and SDC checks
  and fails the timing models at every corner on output arcs: the model's one clock-to-output table serves hold
  too, so output hold reads better than flat timing (slow corner: `out_tdata[59]` 434.98 ps against 403.71 ps)
  and setup 6 to 14 ps worse.
- Power rose from 82.8 to 91.1 mW, of which the clock network is 17.1 mW. The stronger clock gates and taps were
  not weighed against it.

Further reports
===============

The project's own scripts were also run on the r09 databases. The integration note, the plan and the design
review quote these lines.

Clock report at the tree stage, with placement parasitics (`clock_report_4_cts.log`)::

   trunk                          225.3
   insertion             19510    286.1    317.5    342.0
   skew                            55.9
   clk mean path: trunk 214.3 ps (67%), tap 24.4 ps (8%), local 78.8 ps (25%)

`hclk` in the clock report of the routed database::

   hclk                  sinks      min     mean      max
   trunk                           19.8
   insertion                91    141.9    146.0    149.0
   skew                             7.1

Global routing (lines of the congestion report)::

   M4              950726        113084           11.89%             0 /  0 /  0
   M5             1026144        181120           17.65%             0 /  0 /  0
   Total          5594718       1043740           18.66%             0 /  0 /  0

Floorplan check of the r09 floorplan (line shortened)::

   PASS grid_rail_reach: every point of an M2 rail within 5.4 um of a stack to M5: VDD 1027 rails, 0 beyond,
        worst 4.81 um, VSS 1028 rails, 0 beyond, worst 4.62 um

Power of the sign-off run by group, with the activity of the bench run `workload` at the typical corner. The
memories have abstract views only, so these figures are estimates:

.. list-table::
   :header-rows: 1

   * - Group
     - r08 (mW)
     - r09 (mW)
   * - clock network
     - 9.6
     - 17.1
   * - registers
     - 10.2
     - 10.4
   * - other standard cells
     - 3.0
     - 3.5
   * - macros (Liberty and the configured macro power)
     - 60.0
     - 60.1
   * - total
     - 82.8
     - 91.1

.. image:: images/r09_final.png
   :width: 300
