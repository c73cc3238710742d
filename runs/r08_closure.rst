===========================================
r08: timing, clocks and routing closed
===========================================

r08 ran RTL `b61a8ad` from synthesis to GDS at ten threads, with the flow of `9797ae4`, and the routed ECO stage
of `8d50f58` on its final database. Against r07 the RTL registers the 144 coefficient selects already decoded, and the flow
repairs the scan inputs against 40 ps of extra hold, moves late port registers up their branch after the tree,
and widens the M7 to M9 mesh. The bench gained the stimulus that kills five surviving mutants.

Flow
====

Synthesis gave 122,337 cells and the floorplan 182.25 x 255.15 um at 54.0%. The port register pass at the tree
stage found none over 44 ps in the estimate and gave 23 early registers a buffer each::

   Port registers on clk: 661, mean arrival 407.1 ps, 0 over 44.5 ps, worst 41.0 ps
   Port registers moved up the tree: 0, given a buffer: 23; now mean 408.1 ps, 0 over 44.5 ps, worst 40.1 ps

Global routing had no overflow and +1.4 ps of setup, and detailed routing ended with no marker after 28.6 minutes.
The flow's final report gave +13.4 ps of setup.

The first whole sign-off run on the routed database left one real miss besides IR and rtl: two pins at 322.7 and
320.3 ps of slew against 320, both loads of one INVx4 in RVT. The routed ECO stage (`make eco`, `eco_slew.tcl`)
reads the final database with its SPEF, swaps the driver of every pin over 300 ps to its SLVT twin, and writes the
database, DEF and netlist again, so the wires stay as routed. It swapped that one inverter::

   Round 0: 3 pins over 300 ps
   Round 1: 0 pins over 300 ps
   Drivers swapped: 1
     _078474_ INVx4_ASAP7_75t_R -> INVx4_ASAP7_75t_SL

The GDS was streamed again after it, and the whole sign-off run was repeated with `--record`.

A first form of the stage worked on the routed database before the final report, with its own extraction. It
found no pin over 300 ps there and read 74 ps of setup slack where the final report reads 13 ps, so its
extraction differed from the final report's (not looked into). It wrote the routed database back, 219 MB against
171 MB before. The final database made from that copy failed the sign-off
check that every wire of the database is in the GDS (16 shapes on M2). The stage was moved after the final report,
where it reads the final SPEF, and the run went on from the routed database as detailed routing wrote it.

Results
=======

The whole sign-off run on the database after the ECO (`signoff run ... -j 12 --record`, 21 minutes) ends::

   PASS  electrical   13 of 13 items passed, 287 s
   PASS  slack        36 of 36 items passed, 295 s
   PASS  lvs          7 of 7 items passed, 369 s
   PASS  routing      6 of 6 items passed, 790 s
   OPEN  ir           1 of 2 items passed, 826 s
   PASS  clocks       16 of 16 items passed, 950 s
   OPEN  rtl          5 of 6 items passed, 1222 s
   SIGNOFF OPEN cherimoya_tvc (not signed off): 26 passed; open: rtl, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in `runs/signoff.csv`. The table compares r07 with the run before the ECO, which differs from the
final one only in electrical.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - r07
     - r08 before the ECO
   * - setup at SS (func)
     - -12.7 ps, 3 endpoints
     - +13.4 ps
   * - hold, worst corner
     - -11.8 ps at FF
     - +3.5 ps at FF
   * - port registers over 44 ps from the mean
     - 25 of 661, worst 89.2 ps
     - 0 of 661, worst 28.3 ps
   * - electrical
     - pass
     - 2 pins over the slew limit (cleared by the ECO)
   * - routing markers
     - 0
     - 0
   * - IR drop, VDD / VSS
     - below 2% / 2.18%
     - 2.65% / 1.93%
   * - clock insertion / skew, routed (own report)
     - 474.0 / 132.2 ps
     - 426.3 / 78.3 ps
   * - power, workload
     - 82.6 mW
     - 82.8 mW
   * - area, cells and macros
     - 27,780 um2
     - 27,589 um2

The VDD figure is a single row segment at (42.8, 227.1) um beside the northwest register files, which holds two
clock trunk buffers (`wire6559`, `delaybuf_9_clk`). That segment drops 18.5 mV while the rows beside it drop about
1 mV, so its rail reaches the straps poorly. The rail was not traced in this run. The VSS corner that failed in r06
and r07 now passes.

The rtl proof gives the same 26 registers as in r06, now of 20,260.

Further reports
===============

The project's own scripts were also run on the r08 databases. The integration note, the plan and the design
review quote these lines.

Clock report (`make clock-report`, slow corner, late arrivals of the rising edge) at the tree stage, with
placement parasitics::

   clk                   sinks      min     mean      max
   trunk                          130.9
   insertion             19498    374.1    407.2    463.2
   skew                            89.1

The same report on the routed database before the ECO, with its extracted parasitics::

   clk trunk: 4 repeaters (wire6538 wire6537 wire6553 wire6552), ending on delaybuf_42_clk clkbuf_0_clk
   trunk                          109.4
   tree                  19498    238.7    271.0    316.9
   insertion             19498    348.0    380.4    426.3
     macros                 12    355.0    389.6    407.5
   skew                            78.3
   hclk                  sinks      min     mean      max
   trunk                           30.3
   insertion                97    149.9    153.6    156.6
   skew                             6.7

The timer's latency report in the same log gives 297.43 ps early and 426.29 ps late for `clk`, against the 348.0 ps
minimum above. The difference was not looked into.

SLVT share on the final database (`scripts/slvt_share.tcl`)::

   PASS slvt_share 16.99% of 87911 standard cells are SLVT, limit 25%

Scan shift simulation of the r08 database (`scripts/scan_shift.sh`). Chains 1 to 13 read as chain 0::

   Scan flops: 19583, on chains: 19583, sequential cells without scan: 0
   chain 0 length 1299 inversion 0 clock clk
   chain 14 length 1300 inversion 0 clock clk
   chain 15 length 97 inversion 0 clock hclk
   SCAN SHIFT PASS 16 chains, 1428 shift cycles, 3265 bits checked

The floorplan check with the rail reach rule that r09 added, run on the r08 floorplan database (lines shortened)::

   PASS utilization: (12531 um2 cells + 12594 um2 macros) / 46501 um2 core = 0.540, target 0.54
   FAIL grid_rail_reach: every point of an M2 rail within 5.4 um of a stack to M5: VDD 1028 rails, 1 beyond,
        worst 15.61 um, VSS 1026 rails, 328 beyond, worst 25.35 um
        VDD rail at y 227.070 from x 41.040 to 112.644 is 15.61 um from a stack;
        VSS rail at y 191.160 from x 150.282 to 184.410 is 25.35 um from a stack

Power of the sign-off run by group, with the activity of the bench run `workload` at the typical corner. The
memories have abstract views only, so these figures are estimates:

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - clock network
     - 9.6
   * - registers
     - 10.2
   * - other standard cells
     - 3.0
   * - macros (Liberty and the configured macro power)
     - 60.0
   * - total
     - 82.8

Not done
========

- The coefficient select change moved the decode of the port request to the inputs of the select registers, so
  `coef_rd_bin[3]` and `coef_rd_en` of `homography_interp` now drive 69 and 28 leaf pins. `make fanout-check`
  fails on them. The request registers need replicas, which takes another RTL change and run.
- Hold repair at the tree stage inserted 2,135 cells (r07: 1,311). The extra scan-input margin accounts for only 16
  paths; the rest was not analysed.
- The views of `make views` were written after the ECO.

.. image:: images/r08_final.png
   :width: 300
