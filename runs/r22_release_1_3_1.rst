=====================================================================
r22: release 1.3.1, release 1.3 rebuilt and the ECO routed on it
=====================================================================

r22 is release 1.3.1's one run: ``make signoff NUM_CORES=8`` from a clean checkout of ``85d54f8`` beside the locked
limits, with an empty build folder, not interrupted (4 h 34 min, ending with ``21 passed, 0 failed`` and exit 0).
It builds release 1.3 from the RTL, signs it off, runs our own checks, then synthesizes the patched RTL, routes the
pass-through ECO (plan, Pass-through ECO) on release 1.3's routed database, signs the ECO's database off in its own
configuration with ``--record``, and builds and checks the views of both.

==========================================  ============  ==================================================
Stage                                       Time          Verdict
==========================================  ============  ==================================================
Flow to the routed database and GDS         1 h 46 min    passes
Release 1.3's sign-off run                  39 min        ``SIGNOFF PASS cherimoya_tvc: 30 passed``
Own checks on release 1.3                   13 min        floorplan, fanout, clock, SLVT share, macro gates,
                                                          scan shift, four-state pass
ECO synthesis, routing, report and GDS      44 min        passes in round 4 of the first group
ECO timing                                  8 min         passes
The ECO's sign-off run, ``--record``        30 min        ``SIGNOFF PASS cherimoya_tvc_pass_through: 30
                                                          passed``
Own checks on the ECO's database            1 min         clock report, scan shift, four-state pass
Views and views check of both               beside the    both pass (ECO's views and check 17:01 to 18:01,
                                            rest          at two threads)
==========================================  ============  ==================================================

Release 1.3 rebuilt
===================

Release 1.3's configuration on the rebuilt database is compared with r17's committed record, not recorded again:
record 17 of 17.

==========================  ==============  ==============  ==============  =================================
Figure                      r17             r21             r22             Note
==========================  ==============  ==============  ==============  =================================
Setup slack, SS             +16.95 ps       +13.36 ps       +13.69 ps       within the record's 17.8 ps band
Hold slack, FF              +7.40 ps        +7.09 ps        +7.09 ps        within 17.8 ps
Power                       57.85 mW        57.85 mW        57.85 mW
Wire length                 570,795 um      570,620 um      570,607 um      within 11,400 um
Cells at synthesis          122,487         122,487         122,487
Cell area                   15,337.5 um2    15,338 um2      15,337.5 um2
Timed endpoints             82,115          82,115          82,115
Insertion / skew, SS        318.0 / 55.2    317.4 / 54.6    317.5 / 54.6    ps, ``make clock-report``
SLVT share                  16.64%          16.64%          16.64%
==========================  ==============  ==============  ==============  =================================

The figures that moved are setup (3.3 ps below r17's) and the wire length (188 um shorter). r17 was brought
forward between stages on three commits, and its wires differ from every rebuild's (PT-4); the rebuilds r20, r21
and r22 all read +13.4 to +14.3 ps. r21 and r22 ran the same stages on the same files and still differ by 13 um of
wire and 0.33 ps of setup; they first differ in the synthesized netlist's buffer names (After the run). The scan
shift run passes 16 chains, 1,446 shift cycles and 3,276 bits, and the four-state run 200 cycles after reset.

The ECO's routing stage
=======================

The connection stage joined the group ``spare_06_09`` as in r19 and r21. The routing stage then went through four
rounds on the first group, as it had in r21's trial; the nets and markers were the same:

=====  ==================================================================================================
Round  What happened
=====  ==================================================================================================
1      Scratch route of 10 ECO nets and branches: two M2 shorts of the held ``_001220_``.
2      Freed ``_001188_``, ``_001190_``, ``_001220_`` and ``net5698`` (55 pins); scratch route clean (14
       nets); after the splice two new corner spacings: ``spare_06_09_flop_QN`` against ``net3948`` on M2,
       ``_047359_`` against ``_001135_`` on M3.
3      Blocked the shapes of ``net3948`` and ``_001135_`` near them, 20 nm wider (5 blockages); the scratch
       route met the blockage at the branch of ``spare_06_09_flop_QN`` (4 markers).
4      Freed ``net3948`` too (5 nets freed, 2 blockages of ``_001135_`` kept); scratch route clean (15 nets);
       the splice joined all 18 changed and freed nets with no open; no new marker (41 in release 1.3's
       window).
=====  ==================================================================================================

The routing rounds took 29 minutes (16:23 to 16:52), of which the four scratch routes took 9, 3.5, 6.5 and 3.5.
The flow's final report and the GDS stream from the results folder followed.

Spares used, by instance, with their new connections (the connection stage's log):

=========================  ============================================================================
Instance                   Connections after the ECO
=========================  ============================================================================
``spare_06_09_nand2_0``    A ``_047298_``, B ``_000722_``; Y ``spare_06_09_nand2_0_y``
``spare_06_09_nand2_1``    A ``spare_06_09_nand2_0_y``, B ``_047359_``; Y ``spare_06_09_nand2_1_y``
``spare_06_09_aoi21``      A1 ``_047301_``, A2 ``spare_06_09_flop_QN``, B ``spare_06_09_nand2_1_y``;
                           Y ``spare_06_09_aoi21_y``
``spare_06_09_flop``       D ``spare_06_09_aoi21_y``; QN ``spare_06_09_flop_QN``; CLK, SE and SI as placed
``spare_06_09_or2``        A ``spare_06_09_flop_QN``, B ``_045403_``; Y ``spare_06_09_or2_y``
``place3997`` (buffer)     A moved from ``_045403_`` to ``spare_06_09_or2_y``
``_088624_``               A moved from ``net3996`` to ``_045403_``
=========================  ============================================================================

The other 11 cells of the group keep their ties.

Nets rerouted (new wire by layer, from the splice's log) and nets cut back (from the cut's log):

==============================  ===========  ==================================================================
Net                             Kind         New wire, or pieces cut
==============================  ===========  ==================================================================
``spare_06_09_nand2_0_y``       new          M2 0.59 um
``spare_06_09_nand2_1_y``       new          M2 0.09, M3 0.10, M4 0.53 um
``spare_06_09_aoi21_y``         new          M2 0.27, M3 0.47, M4 0.53 um
``spare_06_09_or2_y``           new          M2 2.34, M3 1.93, M4 3.01 um
``_000722_``                    branch       M2 6.12, M3 12.56, M4 7.91, M5 0.46 um
``_045403_``                    branch, cut  M2 3.67, M3 2.39, M4 3.96 um; 12 of 44 pieces cut at ``place3997/A``
``_047298_``                    branch       M2 0.22, M3 5.49, M4 4.21 um
``_047301_``                    branch       M2 1.57, M3 5.70, M4 0.53, M5 0.55 um
``_047359_``                    branch       M2 11.27, M3 9.70, M4 13.99 um
``spare_06_09_flop_QN``         branch       M2 0.41, M3 0.56, M4 0.53 um
``_001188_``                    freed        M2 5.00, M3 17.69, M4 4.36, M5 0.46 um
``_001190_``                    freed        M2 1.12, M3 16.82, M4 6.78 um
``_001220_``                    freed        M2 3.98, M3 3.93, M4 2.27, M5 0.50 um
``net3948``                     freed        M2 12.33, M3 17.45, M4 8.95, M5 0.84 um
``net5698``                     freed        M2 9.13, M3 29.76, M4 10.20 um
``net3996``                     cut          1 of 73 pieces, at ``_088624_/A``
``spare_06_09_hi``              cut          2 of 31 pieces, at ``spare_06_09_or2``
``spare_06_09_lo``              cut          14 of 68 pieces, at the eight inputs that left it
==============================  ===========  ==================================================================

These are the same nets, lengths and shape counts as on r21's trial database.

Layers changed, by mask (shapes added and removed against release 1.3, from the splice's report; a via's shapes
counted on its metal and cut layers):

======  =====  =======
Layer   Added  Removed
======  =====  =======
M1      33     26
V1      33     26
M2      365    266
V2      218    156
M3      522    321
V3      107    35
M4      187    59
V4      10     2
M5      15     3
V5-V8   0      0
M6-M9   0      0
======  =====  =======

The masks changed are M1 to M5 and V1 to V4. The frozen check, not the stage, judges M6 to M9 and V5 to V8.

Timing of the new paths (``make eco-timing``; worst path through each point in functional mode, SS with the
sign-off derates for setup, FF for hold):

========================  ==========================  ==========================
Point                     Setup at SS, before/after   Hold at FF, before/after
========================  ==========================  ==========================
``latch``                 +331.88 / +323.47 ps        +73.81 / +76.10 ps
``latch_inverted``        +345.82 / +336.19 ps        +74.52 / +78.21 ps
``angle_valid_inverted``  +368.98 / +333.36 ps        +36.80 / +49.22 ps
``reset_copy``            +570.76 / +512.57 ps        +44.87 / +50.28 ps
``use_coord_inverted``    +57.71 / +48.59 ps          +73.00 / +68.54 ps
``use_coord_copy``        +186.39 / +253.30 ps        +91.35 / +68.54 ps
``clear_buffer``          +186.39 / +333.43 ps        +73.00 / +59.31 ps
``spare_06_09_nand2_0``   none / +470.48 ps           none / +59.39 ps
``spare_06_09_nand2_1``   none / +470.48 ps           none / +50.28 ps
``spare_06_09_aoi21``     none / +470.48 ps           none / +27.40 ps
``spare_06_09_or2``       none / +333.43 ps           none / +59.31 ps
``spare_06_09_flop/QN``   +778.47 / +595.67 ps        +13.55 / +19.52 ps
``spare_06_09_flop/D``    none / +470.48 ps           none / +27.40 ps
========================  ==========================  ==========================

``none`` is a point with no timed path before the ECO (a tied spare). The least setup slack through these points is
+48.59 ps (the inverted ``use_coord``), against the block's worst of +13.69 ps; the least hold slack is the spare
flop's scan link, +19.52 ps, above the +6 ps the plan asks for. No hold buffer was needed.

.. image:: images/r22_eco_near.png
   :width: 600
   :alt: r22's ECO database near spare_06_09: changed, cut and freed nets drawn whole over the cells

.. image:: images/r22_eco_whole.png
   :width: 400
   :alt: the same, whole block

The pictures show the changed, cut and freed nets drawn whole (kept parts included) over the cells, with the group
``spare_06_09`` highlighted (``scripts/layout_image.tcl`` on r22's ECO database).

The ECO's sign-off
==================

``signoff run signoff/cherimoya_tvc_pass_through.toml -j 8 --record --out build/signoff/eco_full`` (30 min)::

   SIGNOFF PASS cherimoya_tvc_pass_through: 30 passed; not applicable: antenna, rebuilt, levels, record

``record`` is not applicable in a run that writes the record; ``runs/signoff.csv``'s four rows that moved (setup
+13.69 ps, hold +7.09 ps, 57.73 mW, 570,701 um) are committed from this run.

==========================  ==================================================================================
Check                       Result
==========================  ==================================================================================
frozen                      14 of 14: base layers, placement, pins, pin order, outline, clock tree, M6 to M9 and
                            V5 to V8 with 0 changes; cells added, removed, resized and moved 0; nets rerouted 18
equiv                       19,840 of 19,840 registers' next states, 133 outputs and 1,312 macro inputs proved
                            against the patched reference netlist (4 min 24 s), with scan_en and test_mode at 0
rtl                         7 of 7; 20,290 of 20,296 registers' next states proved against the patched RTL, the
                            other 6 compare points rest on 64 random runs of 20,000 cycles (the tool's note)
routing                     0 open of 87,669 signal nets, 0 shorts, 0 rule violations
drc                         the deck's 258 rules on 99 of 494 windows; no database shape missing from the GDS
gatesim                     24 of 24 (the patched bench on the synthesized and the final netlist)
power                       57.73 mW (release 1.3 on r22: 57.85 mW), goal at most 81 mW
slack                       setup +13.69 ps at SS, hold +7.09 ps at FF, in both modes, as release 1.3 on r22
faults                      ``eco_branch_dropped`` caught (the splice reports an open)
==========================  ==================================================================================

Which register ``spare_06_09_flop`` was paired with is not printed by equiv; every register's next state was
proved.

Own checks on the ECO's database
================================

``make clock-report`` on the ECO's database: all 142 report lines are equal to release 1.3's on r22 (insertion
317.5 ps, skew 54.6 ps at SS); in r21's trial two lines had differed by 0.1 ps.

``scripts/scan_shift.sh`` on the ECO's database: ``SCAN SHIFT PASS 16 chains, 1446 shift cycles, 3276 bits
checked``, with ``spare_06_09_flop`` on its chain. The four-state run on the patched copy: ``FOUR-STATE PASS 200 clk
cycles after reset without X or Z``.

The floorplan check (``scripts/check_floorplan.tcl``, after the run, on the ECO's final database) finds 177 groups of
177; on a final database it ends FAIL, as it does on release 1.3's (README, known weaknesses): ``spare_cells`` on
the three spare flops that the routed hold ECO took to RVT (``spare_06_11``, ``spare_05_16``, ``spare_04_16``),
and ``scan_chains``, which finds no chain once the links run through hold buffers. The used group
``spare_06_09`` is not among its findings.

``make views`` and ``make views-check`` for release 1.3 (15:25 to 16:17) and ``make eco-views`` and ``make
eco-views-check`` for the ECO's database (17:01 to 18:01), each beside the other steps at two threads: layout,
ports, timing at three corners (every port's setup and hold slack within 2 ps of the flat block) and the six SDC
files pass for both.

The release runs
================

``ed38b81`` adds the ECO configuration's four moved rows of ``runs/signoff.csv`` from r22 to ``85d54f8``. Both
release runs ran from a clean checkout of ``ed38b81`` beside the locked limits, with its build folder pointing at
r22's, each with its own ``--out``, side by side:

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Command
     - Time
     - Verdict
   * - ``signoff run signoff/cherimoya_tvc.toml --release -j 8 --out build/signoff/rel_base``
     - 48 min
     - ``SIGNOFF PASS cherimoya_tvc: 30 passed``; record 17 of 17 against r17's rows; power goal met
   * - ``signoff run signoff/cherimoya_tvc_pass_through.toml --release -j 4 --out build/signoff/rel_eco``
     - 55 min
     - ``SIGNOFF PASS cherimoya_tvc_pass_through: 31 passed``; record 17 of 17 against r22's rows; frozen 14 of 14

Nothing was open in either, and no check was left out.

After the run
=============

Where r21 and r22 first differ
------------------------------

The stage results of r21 and r22 (both from clean checkouts in the same folder, r21 of ``0f41965``, r22 of
``85d54f8``, whose synthesis inputs are the same) first differ in the synthesized netlist. Both hold the same
122,487 instances by name and type and the same wire declarations; in 35,197 ``BUFx2`` instances the input is the
same but the named net driven differs (``_128639_`` drives ``u_tree.tree[521]`` of a coordinate product tree in
r21 and ``tree[310]`` in r22). The set of (input, output) pairs over those buffers is the same in both, so the two
netlists are one circuit with the buffers' names dealt out in another order. The canonical RTLIL that synthesis
reads (``1_1_yosys_canonicalize.rtlil``) is the same in r21 and r22, byte for byte, so the order arises in the
synthesis step itself (``1_2_yosys``); which pass deals it out was not traced. Synthesis is thus not repeatable
from run to run even in one folder.

The stages after it are. From a clean checkout of ``6fd8e01`` (whose stage scripts are ``85d54f8``'s) in another
folder, with r22's synthesis results and objects copied into an empty build folder, ``make floorplan``, ``place``,
``cts``, ``grt`` and ``route`` at ``NUM_CORES=8`` gave r22's databases again:

==========================================  ==================================================================
Stage result                                Against r22's
==========================================  ==================================================================
``2_floorplan.odb`` and its four steps      the same, byte for byte
``3_place.odb`` and its five steps          the same, byte for byte
``4_cts.odb`` and its two steps             the same, byte for byte
``route.guide``                             the same
``5_1_grt.odb``                             1,862 bytes differ in 436 runs (the order of some internal lists);
                                            the DEF written from it is the same
``5_route.odb``                             differs in bytes; the DEF written from it (118.5 MB, every wire
                                            and via) is the same
==========================================  ==================================================================

So the synthesized netlist's buffer names are the one source of difference found between rebuilds through routing.
A step that names these buffers after the net they drive might make rebuilds repeatable; it was not made, since
other cell names (the placement buffers that the ECO taps by name, such as ``place3997``) could then change, and
the ECO's hand mapping with them, which only a rebuild can judge.

The floorplan check on the final databases
------------------------------------------

``6fd8e01`` lets the floorplan check read a final database: the scan chains are walked breadth first through
buffers, hold buffers and inverters to the one SI that a link reaches (two is a fork), and on a routed database a
spare flop may also be RVT, as the routed hold ECO leaves it; gates and ties stay LVT on every database. ``make
signoff`` from ``6fd8e01`` runs it on release 1.3's and the ECO's final databases. r22 ran the check of ``85d54f8``
on the placed database only; the check of ``6fd8e01`` was run afterwards on r22's databases, from a clean checkout
of ``6fd8e01`` with its build folder pointing at r22's:

=====================================================================  =========================================
Command                                                                Result
=====================================================================  =========================================
``make flow-check FLOW_CHECK_ODB=.../base/6_final.odb``                all rules pass; 177 groups of 177, 2,832
                                                                       cells, 3 spare flops RVT after the routed
                                                                       hold ECO (``spare_06_11``, ``spare_05_16``,
                                                                       ``spare_04_16``); 16 chains over 19,860
                                                                       scan flops, 1,317 to 1,318 and 91
``make flow-check FLOW_CHECK_ODB=.../pass_through/6_final.odb``        the same figures, all rules pass
``make flow-check`` on r22's placed database (by hand, the same        all rules pass, the same chains and
script)                                                                groups as in r22
``signoff run signoff/cherimoya_tvc.toml --only faults -j 4``          11 of 11 faults caught (``SIGNOFF PARTIAL``,
(own ``--out``, 17 min)                                                the other checks not run), among them
                                                                       ``spare_flop_slvt`` (``FAIL spare_cells``)
                                                                       and ``scan_link_cut`` (``FAIL
                                                                       scan_chains``) on the final database
=====================================================================  =========================================

By hand on copies of r22's final database, the new walk failed a chain cut behind its first hold buffer (15 chains,
18,543 of 19,860 scan flops on a chain) and a second SI put on chain 0's first link (``chain 0 forks after 0
flops``), and ``spare_cells`` failed a spare flop swapped to SLVT.

Not done in r22
===============

- The floorplan check of ``6fd8e01`` ran on r22's final databases after the run, not as a step of r22's ``make
  signoff`` (above).
- The patched bench took 55.8 s of simulation in the ECO's sign-off run, over the 40 s at which the command notes
  that gate-level simulation and mutants grow slow; release 1.3's bench took 38.0 s in the same run.
