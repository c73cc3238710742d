=====================================================
r16 and r17: spare cells, release 1.3
=====================================================

Release 1.3 adds spare cells to the base layout and changes nothing else: the RTL and the testbench are release
1.2's (locked), and the flow gains ``flow/spare_cells.tcl`` after global placement, the spare flops' clocking in
``flow/clock_tree.tcl`` and ``flow/clock_tree_repair.tcl``, a spare rule in the floorplan check and spare rows in
the clock report. The plan's section Spare cells derives the pitch and the mix.

r16 is the trial: the committed synthesis and floorplan of r15 (same RTL), then placement and the tree with the
spare flow, at 8 threads in a build folder of its own, judged before any routing. r17 is ``make signoff
NUM_CORES=8`` from a clean checkout beside the locked limits, RTL and testbench.

Spares
======

``make flow-check`` on the placed database::

   PASS spare_cells: 177 groups of 177 expected on a 12 x 17 grid, 2832 cells, 286.5 um2, largest site distance
        10.84 um at (2.00, 2.29) um (limit 11.0)
   PASS scan_chains: 16 chains over 19860 scan flops, lengths 1317 1318 1318 1318 1318 1318 1318 1318 1318 1318
        1318 1318 1318 1318 1318 91

.. image:: images/r17_spares.png
   :width: 320
   :alt: placed design of r17 with the spare groups highlighted

===============================================  =====================================================
Figure                                           r17
===============================================  =====================================================
Groups                                           177 of 204 tiles (15.19 x 15.01 um)
Cells                                            2,832 (16 a group)
Area                                             286.5 um2, 2.3% of the cell area at the floorplan
Largest distance from a row site to a group      10.84 um, at the core's southwest corner
Utilization at the floorplan (before spares)     54.1%: (12,565 um2 cells + 12,594 um2 macros) / 46,501 um2
Scan chains, clk (15)                            1,317 to 1,318 flops (r15: 1,306 to 1,307)
Scan chain, hclk                                 91 (unchanged)
Spare flops on chains                            177, 11 to 13 a clk chain
===============================================  =====================================================

The planted fault ``spare_group_removed`` (group 05_08 deleted from the placed database) makes the rule fail::

   FAIL spare_cells: 176 groups of 177 expected on a 12 x 17 grid, 2816 cells, 284.8 um2, largest site distance
        14.71 um at (85.00, 129.47) um (limit 11.0) 1 tiles without a group: 05_08; ...

Judged at placement (r16)
=========================

- rtl with ``-D stage=3_3_place_gp``: ``PASS rtl 7 of 7 items``, 61,128 compare points (60,978 in r15), 6 of them
  on random runs as before. No spare cell appears in the points or the notes.
- ``signoff run --early`` on the placed database, first try: ``FAIL constrained``, because the spare flops had no
  clock until the tree (``177 register clock pins have no clock``, ``329 endpoints are unconstrained``: the chain
  links through them and two ``scan_out`` ports behind them). The flops now hang on the ``clk`` port from their
  creation to the tree, and the second placement passes lock, placement, exceptions, constrained and sdc.
- ``make fanout-check``: passes, largest 24.
- Placed setup with ideal clocks: WNS -37.6 ps, TNS -136.2 ps (r15: -38.6, -139.2).

The tree (r16)
==============

Three trees were built on the second placement's database before the one that stands:

.. list-table::
   :header-rows: 1

   * - Spare flop clocking
     - Spare flops (ps)
     - Insertion, all sinks (ps)
     - Skew, all sinks (ps)
     - Latest register (ps)
   * - hung on the nearest ungated register's leaf net (first placement)
     - 296.6 to 360.3
     - 360.3
     - 73.1
     - 344.6
   * - late ones moved up their register branch, one buffer a round (27 moves)
     - 296.6 to 367.3
     - 367.4
     - 80.2
     - 367.4, stopped there
   * - late ones on a BUFx4 SLVT of their own on the tap above
     - 296.6 to 344.2
     - 344.5
     - 55.0
     - 344.5

The spare flops that come last lie in the empty northeast corner beside the template store and the silhouette
table, and above the line buffers, up to 79.8 um from the nearest ungated register. Moving them up their branch put
their wire on the group buffers and delayed every register below them, so the third form gives the 18 late flops
(13 and 5) a buffer of their own one level below the tap, where registers sit two or three. The figures are from
the tree stage's own report, with placement parasitics; r17's tree stage printed the same lines.

``make clock-report`` at the tree stage, against r15 at the same stage:

======================  ============  ============
Figure (slow corner)    r15           r16
======================  ============  ============
Insertion, latest       342.4         344.5
Skew                    52.8          55.0
Insertion, no spares    --            344.5
Skew, no spares         --            55.0
Spare flops             --            177: 296.6, mean 320.7, 344.2
======================  ============  ============

Hold buffers at the tree stage (``scripts/hold_cells.tcl``): 1,789 against 1,755 in r15, 39 more on scan links
between clock branches (594), two fewer at input ports (415), none more at macro inputs (545). After the tree's
repair: setup +0.22 ps, hold +4.31 ps (r15: -0.27, +4.58). The scan shift simulation on the tree-stage database
passes through all 16 chains (3,276 bits).

The whole run (r17)
===================

r17 ran in one clean checkout beside the locked limits, RTL and testbench, with the build folder linked outside
it, at 8 threads. The checkout was brought forward three times between stages, and every stage read the same files
as it would at the last commit:

- ``07dac90``: synthesis to the routed database (63 minutes from an empty build folder). The routed ECO then
  crashed in its setup step (``Signal 11`` in ``get_property`` on a timing path): the step swapped cells while it
  still read the paths that named them. ``02cd0ae`` lists the cells from every path before it swaps any.
- ``02cd0ae``: the routed ECO ran, and its hold step left three chain links at +0.15, +1.26 and +6.75 ps, each
  launched straight from a spare flop, which the step then still skipped by name. The run was stopped there.
- ``2c82b8f``: spare flops are swapped like any launching flop. The ECO ran again from the routed database, and
  the ECO, final timing, GDS, views and own checks took 57 minutes.
- ``35ca95e``: the sign-off run, again, with ``--record``. Its first pass failed only the faults check: the
  ``slvt_swapped`` fault swaps every inverter and buffer to SLVT and stopped on a dont_touch spare buffer
  (``ODB-0368``). ``35ca95e`` leaves dont_touch cells out of that fault, which still lifts the share to 29.41%.
  The second pass took 29 minutes.

None of the three fixes touches a file that an earlier stage reads, so a clean checkout of ``35ca95e`` gives every
stage the files that r17's run of that stage read. ``make signoff`` from an empty build folder at ``35ca95e`` has
not been run. The sign-off run ends::

   PASS  power        4 of 4 items passed, 606 s
   PASS  rtl          7 of 7 items passed, 1046 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cherimoya_tvc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Our own checks and the views check::

   PASS clock_insertion 318.0 ps at the slow corner, limit 350 ps
   PASS clock_skew 55.2 ps at the slow corner, limit 80 ps
   PASS slvt_share 16.64% of 89996 standard cells are SLVT, limit 25%
   SCAN SHIFT PASS 16 chains, 1446 shift cycles, 3276 bits checked
   FOUR-STATE PASS 200 clk cycles after reset without X or Z
   === views: PASS
   === views_check: PASS
   12 passed, 1 failed

The one failure in that count is the first sign-off pass, given above.

.. image:: images/r17_final.png
   :width: 260
   :alt: routed layout of run r17

Routed clock tree, ``make clock-report`` on the final database with sign-off's extraction:

======================  ============  ============
Figure (slow corner)    r15           r17
======================  ============  ============
Trunk                   198.6         200.8
Insertion, latest       317.7         318.0
Skew                    56.1          55.2
Insertion, no spares    --            318.0
Skew, no spares         --            55.2
Spare flops             --            177: 268.2, mean 291.6, 317.7
Earliest sinks          tile banks    tile banks, 262.8 to 265.0
======================  ============  ============

The spare flops sit inside the registers' spread, so skew and insertion are the same with them and without them.
The worst clock slew at the typical corner is now at a spare flop: 55.56 ps of 60 at ``spare_11_16_flop/CLK``, the
far end of the buffer that serves the 13 spare flops of the empty northeast corner.

The figures of release 1.2 that moved:

==============================================  ====================  ====================
Figure                                          r15 (release 1.2)     r17 (release 1.3)
==============================================  ====================  ====================
Setup, SS, func (worst path)                    +14.3 ps (register    +17.0 ps (out_tready
                                                file)                 to out_tdata)
Hold, FF, both modes (after the hold ECO)       +7.11 ps              +7.40 ps
Hold before the hold ECO                        +3.79 ps              +0.15 ps (spare link)
Cells swapped by the hold ECO                   11 flops              13 flops (3 spare)
Cells swapped by the setup ECO                  none                  7 (to SLVT)
Hold, TT and SS                                 +16.7, +29.2 ps       +16.4, +30.2 ps
Power at the workload                           57.48 mW              57.85 mW
Clock network, registers                        16.08, 10.53 mW       16.20, 10.78 mW
Port registers, worst against the mean, SS      23.6 ps               15.6 ps
IR drop, VDD and VSS                            0.71%, 1.07%          0.75%, 0.93%
SLVT share                                      17.20% of 87,035      16.64% of 89,996
Cell area (standard cells)                      --                    15,338 um2
Wire length                                     --                    570,795 um
Hold buffers, routed                            2,036                 2,125
Hold buffers on macro inputs                    547                   549
Macro input hold, FF, least                     +7.3 ps               +8.9 ps (tile bank 1)
Macro gate enable setup, SS, least              292.6 ps              301.5 ps
Scan chains, clk                                1,306 to 1,307        1,317 to 1,318
rtl compare points                              60,978                61,123
Own faults caught                               8 of 8                9 of 9
==============================================  ====================  ====================

Unchanged: rate 2.000 pixels a cycle, latency 12 cycles, coverage 99.7% lines and 99.2% branches, mutants 29 of 30
and 19 of 20 with the same two survivors, die 48,409 um2, utilization at the floorplan 54.1%, fanout at most 24,
routing and DRC clean (with the 17 rules that stock blocks break too not judged), LVS passes.

The release run, ``signoff run signoff/cherimoya_tvc.toml --release -j 8`` on r17's database from a clean checkout
of ``ec339a3`` (r17's ``runs/signoff.csv``) beside the locked limits, took 33 minutes and ends::

   PASS  faults       9 of 9 items passed, 714 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cherimoya_tvc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Not run or not judged
=====================

- r16's placement ran at 6 threads and r17's at 8. r17's tree stage printed the same spare and early-sink lines
  as r16's, and no other figure of the two was compared.
- The spare groups stand where the grid puts them; whether a given later change finds enough spares near its
  logic is judged only by the first ECO (release 1.3.1), which has not been made.
- The 11 um reach of the groups is sampled every 20 sites along each row and at row ends, so the true largest
  distance can be up to half a sample step (0.54 um) more than the 10.84 um given.
- Of the 18 spare flops on their own buffers, the 13 in the northeast corner set the worst clock slew of the block
  (55.56 of 60 ps at the typical corner).
