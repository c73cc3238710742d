=====================================================
r14: register names kept, hold margin, release 1.1
=====================================================

r14 is `make signoff NUM_CORES=10` from a clean checkout of `91f2ff4`, placed beside the locked limits so that the
sign-off command judges the lock. Against r13 (`adf13aa`) it changes synthesis and the routed ECO, not the RTL:

- synthesis keeps every register's RTL name and state encoding (``-nofsm``, and a keep attribute on every flop in
  ``flow/synth_keep.tcl``), so the rtl comparison pairs each register by name;
- a routed hold ECO (``flow/eco_hold.tcl``) brings every path at the fast corner, in both modes, to at least 7 ps of
  hold slack, 1 ps over the hand-off margin of 6 ps, by swapping cells one threshold slower;
- eight planted faults show each of our own checks failing once, judged by the run's faults check;
- the utilization rule holds 54% +- 1% with the outline locked too (before, it passed whenever the outline was
  locked), and ``make flow-check`` and ``make fanout-check`` no longer rebuild a missing database.

The whole sign-off run ends::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 1054 s
   PASS  faults       8 of 8 items passed, 711 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cherimoya_tvc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

It is the first whole run to end ``SIGNOFF PASS``. Our own checks and the views check pass::

   PASS clock_insertion 329.9 ps at the slow corner, limit 350 ps
   PASS clock_skew 79.5 ps at the slow corner, limit 80 ps
   PASS slvt_share 17.54% of 87205 standard cells are SLVT, limit 25%
   SCAN SHIFT PASS 16 chains, 1435 shift cycles, 3277 bits checked
   FOUR-STATE PASS 200 clk cycles after reset without X or Z
   === views: PASS
   === views_check: PASS
   12 passed, 0 failed

The flow took 87 minutes and the sign-off run 33 minutes, the faults check included, with the hand-off views
built beside it (41 minutes); the whole target took 2 hours 25 minutes. The figures were recorded with
``--record`` into `runs/signoff.csv`.

.. image:: images/r14_final.png
   :width: 260
   :alt: routed layout of run r14

rtl: the cause of release 1.0's open row
=========================================

Release 1.0 kept rtl open as a 'tool:' row: the command reported 2,558 registers, 21 macro inputs and
``roi_tready`` as differing on every netlist with the scan chains stitched, and passed on ``3_2_place_iop`` and on a
copy of r12's final netlist with each SI joined to its own D. Its notes named the unpaired registers: 138 of the
RTL without a partner and 18 of the final netlist without one, and said that every difference comes through them.
The row read the stage results as a fault of the command. That reading was wrong: with every register kept under
its RTL name and encoding, the comparison passes on the stitched netlists.

The scan steps keep the names: ``flow/scan_replace.tcl`` rebuilds each flop as its scan twin under its own name,
and ``flow/scan_stitch.tcl`` adds nets, repeaters and the scan-out inverters only.

Judged first at the stages around the stitch, on a synthesis with ``-nofsm`` and a keep on every flop
(``signoff run signoff/cherimoya_tvc.toml --only rtl -D stage=STAGE``, each with its own ``--out``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 (r12, r13)
     - Names and encodings kept
   * - ``3_2_place_iop`` (SI open)
     - passes
     - passes, 7 of 7 items, 333 s
   * - ``3_3_place_gp`` (chains stitched)
     - fails: 2,558 registers, 21 macro inputs, ``roi_tready``; 138 + 18 registers unpaired
     - passes, 7 of 7 items, 328 s; no register unpaired
   * - ``6_final``
     - fails as at ``3_3_place_gp``
     - passes, 7 of 7 items, 1054 s (r14's whole run)

Both new runs print the same notes: compared only with ``scan_en = 0, test_mode = 0``; the 16 scan outputs not
compared; and 6 of 60,966 compare points (``u_host.u_ahb_slave.bridge_addr[12]``,
``u_host.u_cdc_bridge.access_addr[12]``, ``u_pixel.u_tile_cache.g_future[0].tag_x[0]`` and 3 more) not proved but
resting on 64 random runs of 20,000 cycles, as the command does for points that it cannot decide. The same 6 points
rested on random runs in release 1.0's pass at ``3_2_place_iop``.

The 156 registers unpaired in release 1.0, by group. "In 1.0 / now" says whether flops of those names were in
r13's synthesized netlist and are in r14's (read from ``1_2_yosys.v``). Every group is paired in the runs above,
which list no unpaired register:

.. list-table::
   :header-rows: 1

   * - Group
     - Bits (RTL + netlist)
     - In 1.0 / now
     - Why unpaired in 1.0
   * - ``u_host.u_reg_file.access_state``
     - 3 + 5
     - yes / yes
     - state machine re-encoded: 5 one-hot flops for the 3-bit state; now 3 flops
   * - ``u_pixel.u_tile_cache.write_select``
     - 4 + 4
     - yes / yes
     - state machine re-encoded under the same names
   * - ``u_coord.u_coord.u_fifo.stored``
     - 5 + 5
     - yes / yes
     - re-encoded as a state machine under the same names
   * - ``u_coord.u_homography.product_row_q``
     - 4 + 0
     - yes / yes
     - re-encoded as a state machine under the same names
   * - ``u_coord.u_coord.marks`` (RTL ``marks[k][0]``, netlist ``marks[3k]``)
     - 4 + 4
     - netlist names only
     - bit 0 of each entry left unpaired in 1.0; the cause is not read off
   * - ``u_coord.u_coord.u_points.component[0..2].step_b``
     - 27 + 0
     - no / yes
     - absent from the netlist: merged into an equal flop or dropped
   * - ``u_coord.u_alpha.last_line``, ``u_coord.u_coord.last_line``
     - 20 + 0
     - no / yes
     - absent: merged or dropped
   * - ``u_host.u_reg_file.port_high_hit``
     - 11 + 0
     - no / yes
     - absent: merged or dropped
   * - ``u_tracking.u_tracker.bin_position``, ``bin_interior``
     - 11 + 0
     - no / yes
     - absent: merged or dropped
   * - ``u_tracking.u_tracker.luma_sum`` (low bits of each lane)
     - 8 + 0
     - no / yes
     - absent: merged or dropped
   * - ``u_pixel.u_tile_cache.write_pointer``, ``b_tile_x``, ``b_tile_y``, ``request_skid_valid``,
       ``tile_skid_valid``; ``u_coord.u_coord.u_fifo.stored_nonzero``; ``u_coord.u_coord.u_points.advance``,
       ``operand_negative_q``; ``u_tracking.u_matcher.port_ready``
     - 12 + 0
     - no / yes
     - absent: merged or dropped
   * - ``u_pixel.bank_addr``, ``u_pixel.bank_enable``, ``roi_tready``, ``ev_early_frame_start``
     - 21 + 0
     - no / no
     - the RTL side names these flops by a net of a level above (``u_pixel.bank_addr`` is the output of
       ``u_pixel.u_tile_fetch.bank_addr``, ``roi_tready`` that of ``u_tracking.u_tracker.roi_tready``); the
       netlist has them under their own paths in both releases, and the command pairs them now, not in 1.0
   * - ``u_coord.u_coord.raw``
     - 8 + 0
     - no / no
     - not under these names in either netlist; paired now; the cause in 1.0 is not read off

"Merged or dropped" is as far as the names go: r13's synthesis log is quiet about single flops, so which of the two
happened to each flop is not read off. The keep on every flop costs 307 flops at synthesis (19,928 against 19,621
flop cells in ``1_2_yosys.v``), 360 cells (122,460 against 122,100, as the sign-off command counts them) and 49.7 um2 of cell area (27,910.9 against
27,861.2 um2). No merge was needed for the fanout rule or for timing: the replicated registers that the fanout rule
asks for were kept already (``flow/synth_keep.tcl``, KEPT REGISTERS).

Hold margin for the hand-off
============================

In r14 the tree stage's hold repair (``HOLD_SLACK_MARGIN`` 10 ps) and the repair at global route (319 buffers)
left the routed design at -2.68 ps of hold at the fast corner before the ECO, on a scan link
(``vehicle_9[3]`` into ``window_numerator[142]/SI``), with 30 endpoints under 7 ps in each mode. r13 had reached
+3.52 ps with the same settings. The routed hold ECO (``flow/eco_hold.tcl``) lists the cells of each path under
7 ps at the fast corner, one mode a session, and swaps each one threshold slower at the slow corner, where a cell is
kept if any of its pins has less than 40 ps of setup slack. Every footprint and wire stays. The flow's log::

   hold_eco find func fast: 30 endpoints under 7.0 ps, worst -2.68 ps
   hold_eco find shift fast: 30 endpoints under 7.0 ps, worst -2.68 ps
   hold_eco swap: 28 cells swapped
   hold_eco swap: worst setup slack 26.20 ps
   hold_eco find func fast: 0 endpoints under 7.0 ps, worst 7.24 ps
   hold_eco find shift fast: 0 endpoints under 7.0 ps, worst 7.24 ps

Of the 28 cells, 26 are launching scan flops (SDFHx1 LVT to RVT) and two sit on the input path of ``out_tready``
(``input288``, BUFx2 LVT to RVT, and a NOR2 SLVT to LVT). Cells already at RVT have no slower twin and are left
(hold buffers, inverters and gates in 11 paths), so those paths were fixed through their launching flop. The two
swaps on the ``out_tready`` path cost the worst setup slack 1.1 ps (27.32 ps after the slew and setup ECO, 26.20 ps
after the hold ECO), which stays the worst setup path of the run. The guard is read per cell, so two cells of one
path can both be swapped; the next round's sign-off figures are the check.

Sign-off's hold slack at the fast corner is +7.24 ps in both modes (``u_coord.u_alpha.in_silhouette_e4[1]`` into
``coef_reg[83].value[7]/SI``), against the hand-off margin of 6 ps. It is a path between two flops and not an
estimate on a memory's view. Tried on r13's routed database first, one round swapped 13 cells and raised the fast
hold from +3.52 to +7.10 ps with the setup slack unchanged at +19.37 ps.

Hold cells by class (``scripts/hold_cells.tcl``). The ECO adds no cell:

.. list-table::
   :header-rows: 1

   * - Class
     - r13, ``4_cts``
     - r14, ``4_cts``
     - r13, ``6_final``
     - r14, ``6_final``
   * - input ports
     - 422
     - 410
     - 458
     - 408
   * - macro inputs
     - 569
     - 572
     - 569
     - 575
   * - scan links across clock branches
     - 519
     - 514
     - 717
     - 713
   * - functional
     - 268
     - 300
     - 399
     - 416
   * - total
     - 1,778
     - 1,796
     - 2,143
     - 2,112
   * - cells swapped slower by the hold ECO
     - none
     - none
     - none
     - 28

The r13 columns at ``4_cts`` are r12's record, whose tree stage r13 repeated; the ``6_final`` columns were read
from both final databases for this record.

Own checks seen to fail
=======================

Each own check is run by the sign-off faults check on a copy of the project in which a script under
``tests/faults/`` damages one built file (or a patch breaks the RTL); the check must pass on a clean copy and fail
on the damaged one with the line given. Tried first on a copy of r13's databases
(``signoff run ... --only faults -j 4``, 8 of 8 in 761 s), then in r14's whole run:

.. list-table::
   :header-rows: 1

   * - Fault
     - Broken input
     - Command
     - Failing line
   * - ``floorplan_table_turned``
     - silhouette table turned from MX to R0 in ``3_place.odb``
     - ``make flow-check``
     - ``FAIL macro_silhouette_table: MX on the east edge, starting in the lower third``
   * - ``utilization_grown``
     - standard cell area of the floorplan record raised by 10%
     - ``make flow-check``
     - ``FAIL utilization: (13846 um2 cells + 12594 um2 macros) / 46501 um2 core = 0.569, target 0.54``
   * - ``fanout_extra_loads``
     - four D pins moved onto ``degenerate_u``'s net (24 leaf pins) in ``3_place.odb``
     - ``make fanout-check``
     - ``FAIL fanout: 1 flops drive more than 24 leaf pins`` (28)
   * - ``clock_hub_weak``
     - ``clk_hub`` swapped from BUFx24 SLVT to BUFx2 RVT in ``6_final.odb``
     - ``make clock-report``
     - ``FAIL clock_insertion 529.3 ps at the slow corner, limit 350 ps``
   * - ``clock_branch_weak``
     - ``clk_branch_0_3`` swapped to BUFx2 RVT
     - ``make clock-report``
     - ``FAIL clock_skew 141.3 ps at the slow corner, limit 80 ps``
   * - ``slvt_swapped``
     - every LVT and RVT inverter and buffer swapped to SLVT (11,236 cells)
     - ``make slvt-share``
     - ``FAIL slvt_share 33.97% of 87062 standard cells are SLVT, limit 25%``
   * - ``scan_enable_open``
     - one scan flop's SE cut to an undriven net
     - ``scripts/scan_shift.sh``
     - ``SCAN SHIFT FAIL 1 of 16 chains, first chain 8: scan_out is x in shift cycle 1300, expected 0``
   * - ``four_state_reset_dropped``
     - ``treq_valid`` loses its reset (patch to ``rtl/tile_cache.sv``)
     - ``scripts/four_state.sh``
     - ``FOUR-STATE FAIL treq_valid is X at 16.002 ns, 198 X or Z samples in all``

The failing lines are those of the manual runs on r13's databases; the faults check prints the matched words.

Against r13
===========

Both runs used 10 threads from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - Sign-off verdict
     - OPEN, rtl open
     - PASS, lock judged
   * - Registers, cells at synthesis
     - 19,621, 122,100
     - 19,928, 122,460
   * - Setup, func, SS
     - +19.4 ps
     - +26.2 ps
   * - Hold, FF / TT / SS
     - +3.5 / +15.5 / +30.5 ps
     - +7.2 / +16.4 / +30.8 ps
   * - Clock insertion / skew, own report, SS
     - 321.4 / 66.1 ps
     - 329.9 / 79.5 ps
   * - Clock skew, sign-off figure
     - 58.2 ps
     - 72.2 ps
   * - Worst slew, SS
     - 276.0 ps
     - 262.4 ps
   * - IR drop, VDD / VSS
     - 1.43 / 1.94%
     - 1.37 / 1.95%
   * - Power at the workload, clock network
     - 90.41 mW, 16.53 mW
     - 90.11 mW, 16.29 mW
   * - Utilization at the floorplan
     - 54.2%
     - 54.1%
   * - SLVT share, routed
     - 21.06% of 87,062
     - 17.54% of 87,205
   * - Wire length, vias
     - 551,507 um, 913,487
     - 566,797 um, 915,187
   * - Bench simulation
     - 26.3 s
     - 49.0 s
   * - Views check
     - passes
     - passes, largest difference 0.04 ps (slow, typical, fast: -0.04, -0.04, 0.04 ps)

The clock skew of our own report (slowest minus fastest sink at the slow corner) grew from 66.1 to 79.5 ps, 0.5 ps
under its 80 ps limit. The latest sinks are the coefficient read registers behind ``u_coef_port_gate`` (329.9 ps),
the earliest the tile cache's fill registers behind ``u_fill_gate`` (250.4 ps). The tree was not changed for r14, so
this follows the new netlist's placement. It is the figure with the least margin in the run. The report also prints
the trunk at 216.3 ps against the plan's budget of 210 ps (r13: 203.4 ps); the budget is not a target, and the
insertion stays 20 ps under its limit.

The bench took 49.0 s of simulation against the 40 s at which the sign-off command notes that gate-level simulation
and mutants grow slow; it is a note of the command, not a failed item. The faults check ran its copies beside the
bench in this run, and the same bench took 35.7 s in the CI run of `91f2ff4` and 26.3 s in r13.

Release run
===========

``signoff run signoff/cherimoya_tvc.toml --release -j 10 --out build/signoff/release`` ran on r14's database from
a clean checkout of `87af7b8` (r14's `runs/signoff.csv` on `91f2ff4`), beside the locked limits. It took 28
minutes and ends::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 1036 s
   PASS  faults       8 of 8 items passed, 605 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cherimoya_tvc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The bench took 33.4 s of simulation in this run.

Not run or not judged
=====================

- The rtl comparison holds ``scan_en`` and ``test_mode`` at 0, and 6 of its 60,966 compare points rest on random
  runs. Shift mode is covered by our scan shift simulation only.
- The hold figure at the fast corner is the block's alone; no timing of the block inside a top was run.
- DRC ran on 99 of 494 windows; the 17 rules that stock blocks break too are not judged by the command.
