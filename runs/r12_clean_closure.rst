=================================
r12: closure run, rtl traced
=================================

r12 is `make signoff NUM_CORES=10` from a clean checkout of `affebf3`: r11's design and flow with the scan link
repeaters' nets renamed (`01e66b4`), lone ungated registers joined to a neighbouring clock group and the setup ECO by
SLVT swaps (`a40c447`), and the hand-off views built beside the sign-off run (`d1d2753`). `affebf3` differs from
`7e33ddc` only in `signoff/pending`, where it removed the rtl row. That removal rested on a misread stage (see rtl
below) and was taken back in `88990af`.

Every check of the sign-off command passes except rtl, and every check of our own passes. The run ends::

   FAIL  rtl          3 of 6 items passed, 1341 s
           fail outputs: 1 of 133 outputs differ from the RTL: roi_tready
           fail registers: 2558 of 20039 registers' next states differ from the RTL: u_coord.u_alpha.address_select, ...
           fail macros: 21 of 1312 macro inputs differ from the RTL: u_tracking.u_template_store.u_macro/ce_in, ...
   SIGNOFF FAIL cherimoya_tvc (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

   === views: PASS
   === views_check: PASS
   11 passed, 1 failed

With the rtl row in `signoff/pending` the same failure is an open item, not a failure; r13 runs that commit.

.. image:: images/r12_final.png
   :width: 260
   :alt: routed layout of run r12

rtl by stage
============

signoff 1.6d is the version on the machine for this run. We ran ``signoff run signoff/cherimoya_tvc.toml --only rtl
-D stage=STAGE`` on each saved database, each with its own ``--out``. The database of 3_2_place_iop comes from a
stopped attempt at `7e33ddc`, whose flow inputs are the same as `affebf3`'s; the others are r12's.

.. list-table::
   :header-rows: 1

   * - Database
     - Scan data inputs (SI)
     - rtl
   * - 3_2_place_iop
     - all 19,589 open: the flops are scan flops since the floorplan, and `flow/scan_stitch.tcl` links them at
       the end of global placement
     - PASS, 7 of 7, 938 s
   * - 3_3_place_gp
     - chains linked by location
     - FAIL, 2,558 registers, 21 macro inputs, `roi_tready`
   * - 3_5_place_dp
     - as 3_3
     - FAIL, the same counts
   * - 4_cts
     - chains regrouped by clock arrival, 43 repeaters
     - FAIL, the same counts
   * - 5_2_route
     - as 4_cts
     - FAIL, the same counts
   * - 6_final (whole run)
     - as 4_cts
     - FAIL, the same counts
   * - copy of 6_final, each SI joined to its own flop's D net (`scripts/rtl_si_experiment.tcl`)
     - no link between flops
     - PASS, 7 of 7, 863 s

The first stage that fails is the one that links SI, and the count is the same for the chains by location and for
the regrouped chains. The check holds `scan_en` at 0, under which SI selects nothing, and the experiment on the
final database changes nothing but the SI pins, so the result follows the SI links and not the function. In
`points.txt` of the whole run, 1,488 of the 2,558 registers are in the coordinate FIFO (`u_coord.u_coord.u_fifo`),
about 700 in the tile cache and the rest in the tracker, the point generator and the register file's read-back.
The check also lists 156 registers that it could not pair at all; among them `u_coord.u_coord.u_fifo.stored`,
`u_host.u_reg_file.access_state` and `u_pixel.u_tile_cache.write_select` stand both "only in the RTL" and "only in
the final netlist" with other widths, and the check notes that every difference comes through those registers. On
the copy with SI joined to D, `points.txt` holds only six undecided registers (settled by random cycles) and four
bits of `u_coord.u_coord.raw` with no partner, as on 3_2_place_iop. This is the same failure as on r09 and r10
under the version before 1.6d. The row in `signoff/pending` keeps it open with these runs as its reason; equiv of the final
netlist against the synthesized one (6 of 6), gate-level simulation of the final netlist (24 of 24) and our scan
shift simulation stand in.

The removal in `affebf3` took 3_2_place_iop for a stitched database. It is the database before the stitch, as the
SI count above shows.

Clock
=====

Clock report of the routed database (``make clock-report CLOCK_REPORT_STAGE=6_final``)::

   Stage 6_final, slow corner, late arrivals of the rising edge, parasitics: extracted, 6_final.spef
   clk                   sinks      min     mean      max
   trunk                          203.5
   tree                  19510     51.8     88.0    117.9
   insertion             19510    255.3    291.5    321.4
     registers, ungated   6199    270.1    287.4    313.7
     registers, gated    13299    255.3    293.4    321.4
     macros                 12    255.3    280.8    298.8
   skew                            66.1
   clk trunk 203.5 ps against a budget of 210 ps, tree up to 117.9 ps against 140 ps
   PASS clock_insertion 321.4 ps at the slow corner, limit 350 ps
   PASS clock_skew 66.1 ps at the slow corner, limit 80 ps

The lone register `patch_wr_en` that set r10's skew at 237.1 ps now sits in a neighbouring group; the earliest sinks
are the tile cache's future-tag registers behind their own clock gates (255.3 ps).

Hold at the fast corner
=======================

Sign-off's worst hold is +3.52 ps at the fast corner, in both modes::

   u_tracking.u_tracker.patch_wr_en$_SDFF_PN0_/QN to u_tracking.u_edge_patch.u_macro/wen_in

The data leaves the register at 180.6 ps (clock), 220.3 ps (QN) and reaches `wen_in` through one INVx1 at
247.0 ps. The macro's clock comes through its own BUFx4 (`clk_macro_u_tracking_u_edge_patch_u_macro`, 50 fF, 72 ps
slew) at 206.9 ps; with 8 ps of uncertainty, 21.4 ps of reconvergence pessimism removed and the macro's library
hold of 50 ps the data is required at 243.4 ps. The path is held by the macro's 50 ps hold against a clock that
reaches the macro 26 ps after the launching register. The register file has typical Liberty only, so this figure
is an estimate, as sign-off notes. The next paths are scan links across clock branches
(`u_coord.u_alpha.slope_e2[12]` to `u_host.u_reg_file.coef_reg[37].value[7]/SI`, +3.81 ps, a gated branch 41 ps
later than the launching one) and `u_tracking.u_tracker.gather[0]` to the line buffer's `wdata_in[0]`, held like the
first. No hold margin was traded for setup: the routed ECO swaps only cells on setup paths under +3 ps, with a floor
of 50 ps of hold slack at the slow corner, and found none in r12.

Hold cells by class at the tree stage (``scripts/hold_cells.tcl`` on ``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Class
     - r10
     - r11
     - r12
   * - input ports
     - 377
     - 395
     - 422
   * - macro inputs
     - 555
     - 571
     - 569
   * - scan links across clock branches
     - 323
     - 525
     - 519
   * - functional
     - 270
     - 275
     - 268
   * - total
     - 1,525
     - 1,766
     - 1,778

Scan links and slew
===================

The tree stage printed the same regrouping as r11, with three more links over the bound::

   Scan links across clock nets: 13950 before regrouping, 3133 after
   Scan link lengths (um)      up to 10   10-20   20-40   40-66   66-100   over 100   longest
     before                        19425     128      22       4        3          7     143.0
     after                         17579     911     595     474        9         21     225.0
   Scan links over the 66 um bound after regrouping: 30, given 43 repeaters

The repair at global route found 22 slew violations. After routing, before any ECO, the ECO stage printed::

   Round 0: 0 pins over 300 ps
   Drivers swapped: 0
   Setup round 0: worst slack 18.61 ps
   Cells swapped for setup: 0, SLVT share 21.11%
   Pins over the Liberty limit of 320 ps: 0

Sign-off's worst slew is 275.5 ps at the slow corner (`u_host.u_reg_file.coef_reg[44].value[13]/D`), against
320 ps.

DRT-1231
========

The router's DRT-1231 was met in r09's buffering ECO and repeated on r09's database in the session before this
run, with 11 buffers; after "Nets routed again: 2536" the router stopped with::

   [ERROR DRT-1231] Pin u_host.u_reg_file.coef_reg\[68\].value\[1\]$_DFF_P_/SE does not have access point

The pin belongs to a register that the ECO did not touch. That repeat's full log was on a machine that has since
been replaced, so only this line is kept. No buffer is added after routing since r11, and r12 did not meet it.

Other results
=============

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
   * - Setup, func, SS / TT / FF
     - +18.6 / +141.0 / +198.8 ps (`out_tready` to the output stage)
   * - Hold, func, SS / TT / FF
     - +30.5 / +15.5 / +3.5 ps
   * - Setup and hold, shift, SS
     - +590.2 / +30.5 ps
   * - Port registers near the mean arrival
     - worst 31.0 ps of 661 (limit 44.5 ps)
   * - IR drop, VDD / VSS
     - 1.43% / 1.94% (estimate: the memories have abstract power views)
   * - Power at the workload
     - 90.41 mW, clock network 16.53 mW, macros 60.06 mW (estimate, as above)
   * - Die, utilization at the floorplan
     - 48,409 um2; (12,588 um2 cells + 12,594 um2 macros) / 46,501 um2 core = 54.2%
   * - Placed cells, SLVT share
     - 87,062, 21.06%
   * - Wire length, router markers, DRC
     - 551,501 um, 0, clean on the 99 of 494 windows that the deck ran on
   * - Bench
     - 12 of 12 runs pass, 29.1 s of simulation; gatesim 24 of 24
   * - Scan shift, four-state
     - 16 chains, 1,428 shift cycles, 3,259 bits; 200 cycles after reset without X or Z
   * - Views
     - `make views-check` passes: layout, ports, timing at slow, typical and fast (largest differences -0.09,
       0.08 and 0.03 ps), and the six SDC files
