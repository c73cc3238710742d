=====================================================
r15: macro clock gating, release 1.2
=====================================================

r15 is `make signoff NUM_CORES=8` from a clean checkout of `95cab9c`, placed beside the locked limits and the locked
testbench so that the sign-off command judges the lock. Against r14 (`91f2ff4`, release 1.1) it changes the RTL of
the memory wrappers and the clock tree scripts:

- each of the twelve macro clock pins hangs on a `clock_gate` of its own inside its memory wrapper, enabled by the
  net that drives the macro's enable pin (chip enable for the tile banks, the template store and the silhouette
  table; write enable and read enable for each register file clock), with `scan_en` as test enable;
- ``flow/clock_tree.tcl`` puts each macro gate at the gate level of its region, where release 1.1's macro buffer
  stood, and sizes it to its one pin;
- ``flow/clock_tree_repair.tcl`` adds a BUFx2 ahead of each register branch that comes more than 50 ps ahead of the
  latest sink after the tree (five in r15);
- the project's sign-off configuration holds a goal of at most 81.0 mW of power at the workload.

The whole sign-off run ends::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  power        4 of 4 items passed, 536 s
   PASS  rtl          7 of 7 items passed, 1301 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 740 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cherimoya_tvc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals check reads ``power_mw | 57.478 (at most 81)``: sign-off power at the workload fell from 90.11 mW (r14)
to 57.48 mW, 36% less. Our own checks and the views check pass::

   PASS clock_insertion 317.7 ps at the slow corner, limit 350 ps
   PASS clock_skew 56.1 ps at the slow corner, limit 80 ps
   PASS slvt_share 17.20% of 87035 standard cells are SLVT, limit 25%
   SCAN SHIFT PASS 16 chains, 1435 shift cycles, 3277 bits checked
   FOUR-STATE PASS 200 clk cycles after reset without X or Z
   === views: PASS
   === views_check: PASS
   13 passed, 0 failed

The flow took 94 minutes on 8 threads and the whole target 2 hours 19 minutes, with the hand-off views built
beside the sign-off run (39 minutes). The thread count is pinned at 8 for every flow stage: a trial build of the
same RTL and flow files, before they were committed as `95cab9c`, run to the tree stage at 8 threads in another
build folder, gave the same tree-stage figures as r15 (early sinks, spread, slack before and after the tree
stage's repair). The figures were recorded with ``--record`` into `runs/signoff.csv`.

The release run, ``signoff run signoff/cherimoya_tvc.toml --release -j 8`` on r15's database from a clean checkout
of `7e5e73a` (r15's `runs/signoff.csv`) beside the locked limits, is given at the end.

.. image:: images/r15_final.png
   :width: 260
   :alt: routed layout of run r15

Where the power went in r14
===========================

Sign-off power of r14 at the workload (`test=workload`, function mode, typical corner), read from its power folder
by ``scripts/power_parts.py``. It is an estimate: the macros have abstract power views.

============================================  ========
Part                                                mW
============================================  ========
Macros, Liberty (clock pins, ports, leakage)     37.56
Macros, fixed figure of the specification        22.50
Clock network                                    16.29
Registers                                        10.53
Logic                                             3.23
Total                                            90.11
============================================  ========

Of the 37.56 mW of the macros' Liberty power, 36.4 mW is the clock pins' internal power: 3.03 mW for each of the
twelve pins at 1.125 GHz, whether or not the macro is accessed. The enables in the workload run show how little of
that buys an access:

Clock pins give each pin's clock edges as a share of `clk`'s, enables the share of the time each enable is high.

===================================  ==================  ====  ========================  ===========================
Instance                             Cell                  mW  Clock pins                Enables
===================================  ==================  ====  ========================  ===========================
u_coord.u_alpha.u_table.u_macro      fakeram7_2048x39    3.15  clk 100.0%                ce_in 0.32%, we_in 99.73%
u_pixel.g_bank[0].u_bank.u_macro     fakeram_256x128     3.16  clk 100.0%                ce_in 20.26%, we_in 4.89%
u_pixel.g_bank[1].u_bank.u_macro     fakeram_256x128     3.19  clk 100.0%                ce_in 20.26%, we_in 4.89%
u_pixel.g_bank[2].u_bank.u_macro     fakeram_256x128     3.16  clk 100.0%                ce_in 20.26%, we_in 4.89%
u_pixel.g_bank[3].u_bank.u_macro     fakeram_256x128     3.18  clk 100.0%                ce_in 20.26%, we_in 4.89%
u_tracking.u_edge_patch.u_macro      fakeregfile_64x64   6.18  wclk 100.0%, rclk 100.0%  wen_in 0.87%, ren_in 0.87%
u_tracking.u_line_far.u_macro        fakeregfile_128x64  6.18  wclk 100.0%, rclk 100.0%  wen_in 6.99%, ren_in 13.98%
u_tracking.u_line_near.u_macro       fakeregfile_128x64  6.18  wclk 100.0%, rclk 100.0%  wen_in 6.99%, ren_in 13.98%
u_tracking.u_template_store.u_macro  fakeram7_256x256    3.16  clk 100.0%                ce_in 4.19%, we_in 0.70%
===================================  ==================  ====  ========================  ===========================

The levers of the plan, each with what the r14 report says it is worth:

.. list-table::
   :header-rows: 1

   * - Lever
     - Worth in r14's report
     - Taken
   * - A clock gate on each macro clock pin, on that port's enable
     - 36.4 mW of clock-pin power at a 100% clock; at the enable rates above the pins would draw about 4.0 mW,
       so about 32 mW to gain, less the gates' own power
     - yes
   * - A gate on register groups with a natural enable that are still clocked every cycle
     - 794 flops have an enable and sit on an ungated branch; all their power together (clock pin, data and
       leakage) is 1.14 mW, so at most about 1 mW to gain. Most of them are the replicated selects of the fanout
       rule (``u_fifo.slice.read_select``, ``g_fill_select.select``, ``g_read_copy.select``), whose enables differ
       copy by copy
     - no: the macro gates alone meet the goal with a wide margin, and each new gate would move sinks of the
       revised clock distribution, whose skew margin is the tightest figure of release 1.1
   * - Dropping release 1.1's naming keep on flops that are constant or equal to another
     - 307 flops, about 0.4 mW (the plan's estimate); the replicas of the fanout rule must keep their own keep
       (DR-26)
     - no: the rtl comparison pairs every register by name today, and the gain is under 1% of the goal's margin

The 794 flops and their power are read from r14's final database (each flop's clock net traced up to a clock gate
or a tap) and its ``power/instances.tsv``; a flop counts as having an enable when its synthesized name carries an
enable flop type (``$_DFFE_``, ``$_SDFFE_``, ``$_SDFFCE_``).

Macro clock gates
=================

Each gate drives its macro pin alone (25 fF). Release 1.1's BUFx4 SLVT drove one or both pins of its macro; an
ICGx3 SLVT on a single pin and an ICGx2 SLVT on each register file pin come near its delay. The gate sits at the
gate level of its region, so each pin stays one cell below its tap (DR-24).

The plan keeps gates out of row segments bounded by macros. A gate goes to the nearest point outside such a
segment if one lies within 20 um of its pin on a straight wire that crosses no macro; otherwise it stays beside its
pin, where release 1.1's buffer stood. Four gates stand outside the channels (silhouette table, template store and
both edge patch gates). Eight stand in them: the four tile bank gates, whose pins lie in the middle of the 19.7 um
channel between the bank pairs (the nearest point outside is about 86 um away along the channel, read on the trial
build's placement), and the four line buffer gates in the 15.7 um channel between the two line buffers. An 86 um
wire would make a bank pin some 50 ps later than in release 1.1 (an Elmore estimate on M5), which DR-24 rules out.
DR-23's concern, a drop at clock cells in such a segment, is met by the grid rule of r09 (every M2 rail within
5.4 um of a via stack, ``grid_rail_reach`` in the floorplan check), and each such gate switches only when its macro
is accessed. Sign-off's IR check reads 0.71% on VDD and 1.07% on VSS, both worst at the tap ``clk_tap_0_7_0``
beside the register files, not at a macro gate.

At the tree stage (``4_cts``, placement estimates, slow corner, function mode, propagated clocks;
``make macro-gates``), against r14's macro buffers at the same stage:

.. list-table::
   :header-rows: 1

   * - Macro pin
     - r14 buffer, pin arrival (ps)
     - r15 gate
     - r15 gate clock, pin arrival (ps)
     - r15 enable setup slack (ps)
   * - silhouette table `clk`
     - 305.6
     - ICGx3 SLVT
     - 250.3, 307.8
     - 277.6
   * - tile banks 0 to 3 `clk`
     - 280.6 to 281.5
     - ICGx3 SLVT
     - 232.7 to 233.6, 289.5 to 291.4
     - 395.6 to 478.6
   * - edge patch `wclk`, `rclk`
     - 341.0, 340.9
     - ICGx2 SLVT
     - 260.2, 335.9 and 336.3
     - 540.7, 444.8
   * - line buffers `wclk`, `rclk`
     - 339.6 to 340.5
     - ICGx2 SLVT
     - 258.4 to 259.3, 333.3 to 335.1
     - 485.1 to 528.6
   * - template store `clk`
     - 302.7
     - ICGx3 SLVT
     - 245.1, 304.5
     - 398.0

The tile bank pins came 9 to 10 ps later than in r14, mostly because their tap came 7.5 ps later (233 against
226 ps at the gate's input); the gate itself is 2.4 ps slower than the buffer on that load. The register file pins
came 5 to 7 ps earlier, since each gate now drives one pin where the buffer drove two. The macro inputs took 545
hold buffers at the tree stage, against 572 in r14, so the later bank pins cost no hold buffers in count.

Every enable has at least 277.6 ps of setup slack at the gate with propagated clocks (DR-27), on the silhouette
table's gate, whose enable is the OR of the read request and the write slot.

Routed, with sign-off's extraction (``make macro-gates MACRO_GATES_STAGE=6_final``, in r15's whole run; r14's
figures from the same script on r14's final database):

.. list-table::
   :header-rows: 1

   * - Macro
     - r14 pin arrival, slow (ps)
     - r15 pin arrival, slow (ps)
     - r15 enable setup slack, slow (ps)
     - r14 worst input hold, fast (ps)
     - r15 worst input hold, fast (ps)
   * - silhouette table
     - 282.5
     - 284.6
     - 292.6
     - 15.4
     - 7.3 (`wd_in[4]`)
   * - tile bank 0
     - 252.1
     - 262.5
     - 408.1
     - 9.8
     - 8.8
   * - tile bank 1
     - 252.0
     - 262.7
     - 437.4
     - 9.6
     - 8.7
   * - tile bank 2
     - 251.3
     - 262.0
     - 428.6
     - 8.9
     - 10.3
   * - tile bank 3
     - 251.6
     - 261.6
     - 485.1
     - 9.9
     - 8.1
   * - edge patch (`wclk`, `rclk`)
     - 299.0, 300.0
     - 297.8, 296.9
     - 563.2, 448.8
     - 16.3
     - 13.0
   * - far line buffer (`wclk`, `rclk`)
     - 298.9, 300.0
     - 296.2, 296.2
     - 502.3, 532.5
     - 10.5
     - 10.0
   * - near line buffer (`wclk`, `rclk`)
     - 299.3, 298.6
     - 294.1, 294.3
     - 505.5, 534.2
     - 8.0
     - 9.9
   * - template store
     - 275.8
     - 279.0
     - 404.7
     - 14.2
     - 10.5

The least enable slack is 292.6 ps, on the silhouette table's gate. The least hold on a macro input is +7.3 ps (the
silhouette table's `wd_in[4]`), over the flow's target of 7 ps; across the nine macros the worst input hold moved
from 8.0 to 16.3 ps in r14 to 7.3 to 13.0 ps in r15. These hold figures rest on the macros' typical-only views with
the 10% derate, so they are estimates.

Clock tree
==========

From ``make clock-report`` at the slow corner: at the tree stage with placement estimates, and routed with
sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14, ``4_cts``
     - r15, ``4_cts``
     - r14, ``6_final``
     - r15, ``6_final``
   * - Trunk (budget 210 ps)
     - 228.2
     - 223.7
     - 216.3
     - 198.6
   * - Insertion (limit 350 ps, own target 345 ps)
     - 343.5
     - 342.4
     - 329.9
     - 317.7
   * - Earliest sink
     - 280.5 (tile cache fill registers)
     - 289.5 (tile bank 2)
     - 250.4 (tile cache fill registers)
     - 261.6 (tile bank 3)
   * - Skew (limit 80 ps, own target 75 ps)
     - 63.0
     - 52.8
     - 79.5
     - 56.1
   * - Sign-off clock skew figure
     - 
     - 
     - 72.2
     - 49.4

The EARLY SINKS step of ``flow/clock_tree_repair.tcl`` found five register branches more than 50 ps ahead of the
latest sink (``u_tracker.far_word[2]``, 342.4 ps) and put a BUFx2 SLVT ahead of each: the four future-tag groups of
the tile cache (``g_future[0..3]``, 287.2 to 288.6 ps) and the source-size registers of the register file
(289.9 ps). The tile bank gates, at 289.5 to 291.4 ps, were left as they are (DR-24). After the step the spread was
52.8 ps, set by the tile banks. Routed, the earliest sinks are the tile bank pins at 261.6 ps and the latest the
register file's bin selects at 317.7 ps. The trunk came 17.7 ps shorter than in r14 (198.6 against 216.3 ps,
within its budget of 210 ps); the spine, hub and branches are placed by the same
script, and which of the placement's changes made the difference was not traced.

Hold
====

Hold cells by class (``scripts/hold_cells.tcl``):

.. list-table::
   :header-rows: 1

   * - Class
     - r14, ``4_cts``
     - r15, ``4_cts``
     - r14, ``6_final``
     - r15, ``6_final``
   * - input ports
     - 410
     - 417
     - 408
     - 446
   * - macro inputs
     - 572
     - 545
     - 575
     - 547
   * - scan links across clock branches
     - 514
     - 555
     - 713
     - 736
   * - functional
     - 300
     - 238
     - 416
     - 307
   * - total
     - 1,796
     - 1,755
     - 2,112
     - 2,036
   * - cells swapped slower by the hold ECO
     - none
     - none
     - 28
     - 11

Before the routed hold ECO, hold at the fast corner stood at +3.79 ps in both modes, with ten paths under the ECO's
7 ps target. Two rounds swapped eleven launching scan flops from LVT to RVT (each with at least 216 ps of setup
slack), and the ECO's last listing reads::

   hold_eco find func fast: 0 endpoints under 7.0 ps, worst 7.11 ps
   hold_eco find shift fast: 0 endpoints under 7.0 ps, worst 7.11 ps

Sign-off's hold at the fast corner is +7.11 ps in both modes, a scan link
(``u_coord.u_homography.matrix[281]`` into ``u_coord.u_coord.u_fifo.entry[6].word[98]/SI``), against the hand-off
margin of 6 ps. It is a path between two flops, not an estimate on a memory's view.

Mutants on the gate enables (DR-28)
===================================

The mutants check of r15 draws the same 50 mutants as before the change; none lies on a macro gate's enable, so
the check gave no verdict on one. As a probe of DR-28's case, a copy of the RTL with all twelve gate enables tied
to 1 passes all the bench runs (``signoff run ... --only design,bench`` on that copy, 16 of 16 items): the locked
bench cannot tell a gate held open from a working one, because the macro's own enable still blocks the access. The
probe is not part of the repository.

Judged before routing
=====================

On the trial build, before any run was routed:

- rtl at ``3_3_place_gp`` (``signoff run signoff/cherimoya_tvc.toml --only rtl -D stage=3_3_place_gp``): passes,
  7 of 7 items, 302 s, with the same notes as r14 (function mode only, scan outputs not compared, 6 of 60,978
  points on random runs);
- fanout check on the placed database: passes, largest fanout 24 leaf pins;
- floorplan check: every rule passes, utilization 54.1%;
- placed setup with ideal clocks (``make place-timing``): -38.6 ps, on the ``tile_tready`` and ``treq_valid``
  output paths and five matcher endpoints; after the tree stage's repair the flow read -0.27 ps with propagated
  clocks, and +14.33 ps routed after the ECO;
- mutants (``make mutants``): 29 of 30 and 19 of 20 caught, the same two survivors as r14.

Power after
===========

Sign-off power at the workload by part, read by ``scripts/power_parts.py`` from each run's power folder (mW,
estimates on the macros' abstract views):

.. list-table::
   :header-rows: 1

   * - Part
     - r14
     - r15
     - Change
   * - Macros, Liberty (clock pins, ports, leakage)
     - 37.56
     - 5.15
     - -32.41
   * - Macros, fixed figure of the specification
     - 22.50
     - 22.50
     - 0
   * - Clock network
     - 16.29
     - 16.08
     - -0.21
   * - Registers
     - 10.53
     - 10.52
     - -0.01
   * - Logic
     - 3.23
     - 3.22
     - -0.01
   * - Total
     - 90.11
     - 57.48
     - -32.63

Each macro's clock pins now see only the edges of its accesses, so its Liberty power follows its enable rate:

===================================  ==================  ====  =====================  ===========================
Instance                             Cell                  mW  Clock pins             Enables
===================================  ==================  ====  =====================  ===========================
u_coord.u_alpha.u_table.u_macro      fakeram7_2048x39    0.14  clk 0.3%               ce_in 0.32%, we_in 99.73%
u_pixel.g_bank[0].u_bank.u_macro     fakeram_256x128     0.75  clk 20.3%              ce_in 20.26%, we_in 4.89%
u_pixel.g_bank[1].u_bank.u_macro     fakeram_256x128     0.77  clk 20.3%              ce_in 20.26%, we_in 4.89%
u_pixel.g_bank[2].u_bank.u_macro     fakeram_256x128     0.75  clk 20.3%              ce_in 20.26%, we_in 4.89%
u_pixel.g_bank[3].u_bank.u_macro     fakeram_256x128     0.77  clk 20.3%              ce_in 20.26%, we_in 4.89%
u_tracking.u_edge_patch.u_macro      fakeregfile_64x64   0.18  wclk 0.9%, rclk 0.9%   wen_in 0.87%, ren_in 0.87%
u_tracking.u_line_far.u_macro        fakeregfile_128x64  0.77  wclk 7.0%, rclk 14.0%  wen_in 6.99%, ren_in 13.98%
u_tracking.u_line_near.u_macro       fakeregfile_128x64  0.77  wclk 7.0%, rclk 14.0%  wen_in 6.99%, ren_in 13.98%
u_tracking.u_template_store.u_macro  fakeram7_256x256    0.26  clk 4.2%               ce_in 4.19%, we_in 0.70%
===================================  ==================  ====  =====================  ===========================

The twelve gates sit in the clock network's figure, which fell slightly: each gate passes its macro's clock only on
an access, where the buffer it replaced switched every cycle. The static drop fell with the power, from 1.37% and
1.95% (VDD, VSS) in r14 to 0.71% and 1.07%, both at the tap ``clk_tap_0_7_0`` beside the register files.

Other targets
=============

.. list-table::
   :header-rows: 1

   * - Target
     - r14
     - r15
   * - Setup at SS, extracted (func / shift)
     - +26.2 / +603.7 ps
     - +14.3 / +617.0 ps
   * - Hold at FF / TT / SS (both modes)
     - +7.24 / +16.4 / +30.8 ps
     - +7.11 / +16.7 / +29.2 ps
   * - Port registers near the mean arrival (44 ps)
     - worst 26.2 ps
     - worst 23.6 ps
   * - SLVT share (25%)
     - 17.54% of 87,205
     - 17.20% of 87,035
   * - Static IR drop, VDD / VSS (2%)
     - 1.37% / 1.95%
     - 0.71% / 1.07%
   * - Slew (320 ps)
     - worst 262.4 ps
     - worst 280.8 ps (a clock gate's SE pin)
   * - Fanout on the warp and blend path (24)
     - largest 24
     - largest 24
   * - Latency / output rate
     - 12 cycles / 2.000
     - 12 cycles / 2.000
   * - Die area (48,417 um2), utilization at the floorplan (54% +- 1%)
     - 48,409 um2, 54.1%
     - 48,409 um2, 54.1%
   * - Bench, all runs
     - 49.0 s beside the faults check
     - 35.3 s
   * - Coverage (lines / branches)
     - 99.7% / 99.2%
     - 99.7% / 99.2%
   * - Mutants (all / control)
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - rtl
     - 7 of 7
     - 7 of 7
   * - Planted faults caught
     - 8 of 8
     - 8 of 8
   * - Views check, largest difference
     - 0.04 ps
     - 0.06 ps
   * - Cells at synthesis
     - 122,460
     - 122,487

Release run
===========

``signoff run signoff/cherimoya_tvc.toml --release -j 8 --out build/signoff/release`` on r15's database, from a
clean checkout of `7e5e73a` placed beside the locked limits and testbench, ends::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 191 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 568 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cherimoya_tvc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It measured 29.3 s of bench simulation. The faults check notes that the copies it makes lack 47 built files of
over 1 MB, since the project is over 3 GB with the build; the faults that read built databases list them under
``needs``, and all eight were caught.
