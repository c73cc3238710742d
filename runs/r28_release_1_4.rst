================================================
r28: release 1.4 with the clock tree mended
================================================

r27 laid out release 1.4 with 102.5 ps of `clk` skew at SS in our clock report, against the specification's 80 ps,
and one clock pin at 60.05 ps of slew at TT, against 60 ps. r28 is the same netlist and placement with the clock
tree built again. Nothing in the RTL or the testbench changed.

Causes, read on r27's databases
===============================

- Skew. The tree builder's long-wire repair (``clock_tree_synthesis -repair_clock_nets``) found one long wire, the
  hub's net, and put three ``max_length`` buffers on it. Branch ``clk_branch_1_2`` stayed on the hub's net while
  the other six sat a buffer further down, so branch inputs ranged from 113 ps (1_2) to 178 ps (1_0) routed, and
  regions 2_4 and 3_4 and the register file's configuration gates under 1_2 came 70 to 100 ps before the east
  regions under 1_0 and 1_1. The early-sink step then found 171 of its 375 branches early and, by its rule for
  more than a dozen, added nothing.
- Slew. Leaf nets route on M2 and M3. The worst pin sat on a 30-sink leaf of the matcher's word gate
  (``clknet_leaf_1_...u_word_gate.gated_clk``: 30 sinks, 33 um of half perimeter, 61.4 ps at SS routed). The next
  worst register leaves, 49.8 to 61.3 ps, each carried spare flops, hung after the tree on the nearest ungated
  register's leaf net up to 78 um from its buffer.

Changes (``45a522e``, ``c87fed8``)
==================================

- ``flow/config.mk``: no ``-repair_clock_nets``; leaf clusters of at most 20 sinks within 30 um (30 within 50).
  A dont_touch on the trunk nets stopped the repair with RSZ-3006 rather than skipping them, so the repair is off.
- ``flow/clock_tree.tcl``: the spare flops stay on ``clk`` and are grouped with the ungated registers of their
  region; ``flow/clock_tree_repair.tcl`` no longer hangs them after the tree and checks that each is clocked.
- ``flow/clock_tree_repair.tcl``: the early-sink step gives up only when more than a third of the branches are
  early. It put 80 ``BUFx2`` ahead of early branches in r28.
- ``flow/eco_trunk_width.tcl``, the last step of ``make eco`` (``c87fed8``): the trunk's rule ``clock_trunk`` gets
  M7's own width (32 nm) back after routing. r28's first sign-off run found two markers of the deck rule M7.W.3 (no
  M7 wire at an even multiple of the minimum width) at the ends of a 0.26 um M7 jog of ``clk_branch_1_0_net``
  drawn 64 nm wide, the trunk's only M7 wire. The step changes only the rule's M7 width in the DEF; the netlist
  is byte-identical.

Trials on r27's placed database, read at global route with our clock report:

============================================  =============  =============  =============
Global route, SS, our clock report            r27            r28 trunk      r28
============================================  =============  =============  =============
Long-wire repair on the trunk                 on             off            off
Leaf clusters                                 30 in 50 um    30 in 50 um    20 in 30 um
Early-sink step                               a dozen        a dozen        a third
``clk`` insertion min / max                   286.9 / 408.4  308.0 / 402.3  325.2 / 400.4
``clk`` skew                                  121.5 ps       94.3 ps        75.2 ps
Worst leaf slew at SS                         70.9 ps        70.9 ps        33.2 ps
============================================  =============  =============  =============

The middle column's leaf slew is r27's net (spare flops then hung on register leaves). With 20 sinks within
30 um but the early-sink rule of a dozen, the skew was 92.9 ps.

The run
=======

r28 ran ``make signoff NUM_CORES=8`` in a checkout of ``45a522e`` beside the locked files on r27's synthesized,
floorplanned and placed databases, copied into an empty build folder, from 00:24. The tree stage and global
routing had run in that checkout (23:55 to 00:22) from the same scripts before their comments were edited for the
commit, and ``make`` carried on from global routing. Detailed routing and the routed ECOs took 52 min. After the
first sign-off run below, the checkout was brought to ``c87fed8``, its ECO step was run on the final database, and
``make signoff NUM_CORES=8`` ran again from 02:05 to 03:17 (GDS, final timing, sign-off, own checks, views).

The sign-off command ran three times on this layout:

1. ``45a522e`` with ``--record`` (01:36): drc failed on the two M7.W.3 markers above, and clocks on the pending
   row for the one slow pin of r27, which no longer fails (worst clock slew 30.2 ps at TT). It was stopped during
   ``faults``.
2. ``c87fed8`` after its routed ECO on the same database, GDS streamed again, final timing and the bump table run
   again (02:05): drc and clocks pass, ``faults`` fails because the build folder lacked the floorplan stage's
   ``floorplan_outline.txt``, which our floorplan check reads and which was not copied with the placed databases.
   Our two floorplan checks failed in that ``make signoff`` for the same reason and pass with the file copied from
   r27's build.
3. ``c87fed8``, the same database, with ``--record`` and its own output folder (03:07 to 03:55): ``SIGNOFF OPEN``
   (28 passed; open: slack, the shift-mode setup of ``scan_en`` into ``hclk``). faults passes 11 of 11, the two
   clock faults among them. The record's rows are in ``runs/signoff.csv``.

.. image:: images/r28_final.png
   :width: 300
   :alt: routed layout of r28

Figures
=======

=====================================  ==========================  ==========================  ==========================
Target                                 r27                         r28                         Note
=====================================  ==========================  ==========================  ==========================
Setup at SS, func                      +11.74 ps                   +11.03 ps                   point generator
Setup at SS, shift                     -4.47 ns                    -4.46 ns                    ``scan_en`` into hclk
Hold at SS, TT, FF                     +23.64, +14.61, +7.05 ps    +28.30, +16.68, +7.13 ps    both modes
Hold on macro inputs, FF               +7.7 ps                     +7.3 ps                     estimate
Macro clock gate enables, SS           +225.4 ps                   +295.9 ps
Clock insertion / skew, SS (ours)      347.3 / 102.5 ps            338.3 / 66.6 ps             limits 350 / 80 ps
Clock slew at TT                       60.05 ps                    30.2 ps                     limit 60 ps
Port registers from the mean, SS       39.3 ps                     18.6 ps                     limit 44.45 ps
SLVT share                             16.52%                      16.71%                      at most 25%
Power, workload                        58.61 mW                    59.11 mW                    at most 81.0 mW
IR drop VDD / VSS                      0.63 / 1.02%                0.67 / 1.13%                at most 2%
Latency / output rate                  12 cycles / 2               12 cycles / 2
Bench time                             59 s                        50 s                        command's note 40 s
Routing, DRC, LVS                      clean                       clean                       DRC on 99 of 494 windows
Scan shift, four-state                 pass                        pass                        16 chains
Views check                            passes                      passes
=====================================  ==========================  ==========================  ==========================

Our clock report on the final database (slow corner, extracted)::

   clk                   sinks      min     mean      max
   trunk                          221.6
   insertion             19955    271.7    304.4    338.3
     registers, ungated   6456    276.7    297.6    328.7
     registers, gated    13310    276.1    307.7    338.3
     macros                 12    271.7    286.5    297.0
     spare flops           177    277.9    298.6    327.1
   skew                            66.6
   PASS clock_insertion 338.3 ps at the slow corner, limit 350 ps
   PASS clock_skew 66.6 ps at the slow corner, limit 80 ps

The trunk, pin to the taps' inputs, is 221.6 ps against the plan's budget of 210 ps, which the report prints
beside the limits: the hub now drives its seven branch buffers directly.

Checksums (SHA-256): netlist ``faa6a1aed2dbfdb4c232398cf06ed0f045981141af671cabbda84d83a0b7ed12`` (r26's, as in
r27), DEF of ``5_route.odb`` ``b1377b8d4f60d47ff68393d13c5d5e00b540f86c07961816e62ff33913a550a2``, DEF of
``6_final.odb`` ``a9cd514826cca774467f694b515641e7049dd0c3f91f93b1b1be4d4c961dec14``, hand-off netlist
``5fef5b476b139f528eb3f09da366867d3da8abe9e2c630ce2ceb5ce06c45b796``.

Worst paths
===========

- Setup at SS, func, +11.03 ps: ``u_coord.u_coord.u_points.shift_register[9].copy[0]`` to
  ``u_coord.u_coord.u_points.stage_numerator[0]``.
- Hold at FF, +7.13 ps in both modes: ``u_coord.u_coord.u_points.stage_magnitude[7]`` to
  ``u_coord.u_coord.u_points.component[0].step_a[8]``, after the routed hold ECO swapped 17 cells one threshold
  slower in one round (16 endpoints under 7 ps before it, worst +0.04 ps).
- Setup in shift, -4.458 ns at SS: ``scan_en`` to ``u_host.u_cdc_bridge.held_wdata[31]/SE``, one of 94 scan and
  test enables in the ``hclk`` domain, as in r27 (pending list).
- Clock: earliest sinks the tile bank clock pins (271.7 to 275.1 ps), latest the matcher's accumulator registers
  behind its gate (338.3 ps); worst clock slew 30.2 ps at TT on
  ``u_coord.u_coord.u_fifo.entry[9].word[85]/CLK``.

Not run or not judged
=====================

- No ``--release`` run: the sign-off run has an open row, which a release run does not accept.
- r28 reused r27's placed database, itself r26's; ``make signoff`` from a clean checkout of ``c87fed8`` would
  synthesize and place again from the same scripts. No second rebuild through routing was made.
- The final SPEF, which our final timing and clock report read, is the extraction before the trunk width ECO;
  the ECO narrows one 0.26 um M7 jog. The sign-off command extracts the final database itself.
- The trunk is routed with double width reserved on M7 and narrowed after routing, instead of routed at M7's own
  width, so that r28 is what ``make signoff`` of ``c87fed8`` builds.
