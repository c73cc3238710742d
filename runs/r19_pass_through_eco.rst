==================================================================
r18 and r19: release 1.3 rebuilt, and the pass-through ECO judged
==================================================================

Release 1.3.1 adds the pass-through rule to release 1.3's routed database in metal, on one spare group (plan,
Pass-through ECO). Two runs lead up to its release run:

- r18 is ``make signoff NUM_CORES=8`` from a clean checkout of ``082973a`` with an empty build folder, beside the
  locked limits, RTL and testbench, in one uninterrupted run. Every file that release 1.3's stages read is as in
  ``35ca95e``, so r18 is release 1.3 rebuilt. It ran before the ECO's stages existed and judges release 1.3 only.
- r19 is the ECO's stages (``make eco-pass-through``) on r17's final database, judged by the ECO's configuration
  (``signoff/cherimoya_tvc_pass_through.toml``) with our own checks beside it. It ran in a working checkout whose
  build folder holds r17's, while the stages were written, on the commits named below. It is a trial, not the
  release run.

Release 1.3.1's release run, one ``make signoff`` of a clean checkout that builds release 1.3 and the ECO on it,
has not been run yet.

r18: release 1.3 rebuilt
========================

r18 ends ``SIGNOFF PASS`` with 29 checks passed, and our own checks and the views check pass (13 steps passed, 0
failed, 2 h 19 min). It ran with ``--record``, as the script then did, so its figures were written into its own
checkout's ``runs/signoff.csv`` and not compared. Against r17's committed record:

==========================  ==============  ==============  ==============================================
Figure                      r17             r18             Note
==========================  ==============  ==============  ==============================================
Setup slack, SS             +16.95 ps       +13.20 ps       within the record's 2% of the period (17.8 ps)
Hold slack, FF              +7.40 ps        +7.38 ps
Power                       57.85 mW        57.85 mW
Wire length                 570,795 um      570,629 um
Cells at synthesis          122,487         122,487
Cell area                   15,337.5 um2    15,338 um2
Timed endpoints             82,115          82,115
Insertion / skew, SS        318.0 / 55.2    317.3 / 54.4    ps, ``make clock-report``
SLVT share                  16.64%          16.64%
Spare groups                177             177             2,832 cells, 286.5 um2, 10.84 um
==========================  ==============  ==============  ==============================================

r18's worst setup path is a register file path (``coef_read_bin[3]`` to ``bin_select[142]``) at +13.2 ps, where
r17's was ``out_tready`` to ``out_tdata`` at +17.0 ps.

The databases are not the same. Placement is identical cell for cell, but at the tree the seven early-branch clock
buffers took other names (``clk_early_0`` to ``_6`` at the same seven places), and from there on the stages
diverge: 130 cells differ at global route and 33,174 of the routed wires. The repair script named the buffers in
the order of the timer's pins, which follows memory addresses (PT-4). It now names them in the order of their
cells' names, and two tree stages from r17's placed database then gave the same database, cell for cell. The fix
changes no function, but it changes the names after the tree, so release 1.3.1's run will not rebuild r17's
database either, only its figures. The ECO's connection stage found every tap and the same group on r18's
database.

r19: the ECO on r17's database
==============================

The stages, in ``make eco-layout`` after ``make eco-synth``:

#. ``flow/eco_pass_through.tcl`` maps the change onto ``spare_06_09`` (1.7 um from the centre of the taps) and
   moves two pins (plan, Connections on release 1.3).
#. ``flow/eco_route_prepare.py`` cuts the wires of the pins that left a net and writes the scratch design with 87,665
   held nets (1,817,795 special shapes) and 10 nets to route.
#. ``flow/eco_route.tcl`` routes them on M1 to M5 at 4 threads, ``flow/eco_route_splice.py`` splices them and checks
   every changed net, and ``flow/eco_route_check.tcl`` with ``flow/eco_route_markers.py`` compares the router's
   markers in the window with release 1.3's. Round 1 left one marker, round 2 none::

      ECO_ROUTE FAIL new marker: violation type: Corner Spacing | srcs: net:_001223_ net:_047359_ |
                bbox = (100.1750, 145.1160) - (100.1780, 145.1340) on Layer M2
      ECO_ROUTE 28 markers on release 1.3, 1 new
      ECO_ROUTE blockage M2 100157 145098 100196 145152
      ...
      ECO_ROUTE 28 markers on release 1.3, 0 new

#. The flow's final report and GDS stream in the variant's results folder, with only release 1.3's two stream
   warnings.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Inputs
     - Output
   * - ``spare_06_09_nand2_0``
     - NAND2x1 LVT
     - A ``_047298_`` (latch), B ``_000722_`` (``angle_valid`` inverted)
     - ``spare_06_09_nand2_0_y``
   * - ``spare_06_09_nand2_1``
     - NAND2x1 LVT
     - A ``spare_06_09_nand2_0_y``, B ``_047359_`` (reset copy 0)
     - ``spare_06_09_nand2_1_y``
   * - ``spare_06_09_aoi21``
     - AOI21x1 LVT
     - A1 ``_047301_`` (latch inverted), A2 the flop's QN, B ``spare_06_09_nand2_1_y``
     - ``spare_06_09_aoi21_y``
   * - ``spare_06_09_flop``
     - SDFHx1 LVT
     - D ``spare_06_09_aoi21_y``; CLK, SE and SI as placed
     - ``spare_06_09_flop_QN``
   * - ``spare_06_09_or2``
     - OR2x2 LVT
     - A the flop's QN, B ``_045403_`` (``use_coord`` inverted)
     - ``spare_06_09_or2_y``, to ``place3997/A``

``_088624_/A`` moved from ``net3996`` to ``_045403_``. The other 11 cells of the group keep their ties.

Nets changed
------------

All 13 are listed by the frozen check as rerouted (``nets_rerouted`` = 13). New wire by layer, from the splice's
log:

=============================  ============================================  =============================================
Net                            Change                                        New wire
=============================  ============================================  =============================================
``_000722_``                   branch to ``nand2_0/B``                       M2 3.9, M3 8.7, M4 9.7, M5 2.5 um
``_047298_``                   branch to ``nand2_0/A``                       M2 0.2, M3 5.6, M4 4.3 um
``_047301_``                   branch to ``aoi21/A1``                        M1 0.1, M2 1.6, M3 5.8, M4 0.5, M5 0.5 um
``_047359_``                   branch to ``nand2_1/B``                       M1 0.1, M2 1.2, M3 10.0, M4 24.0, M5 0.3 um
``_045403_``                   branch to ``or2/B`` and ``_088624_/A``;       M2 1.7, M3 2.5, M4 6.0, M5 0.1 um
                               cut at ``place3997/A`` (10 pieces)
``net3996``                    cut at ``_088624_/A`` (4 pieces)              none
``spare_06_09_flop_QN``        branch to ``aoi21/A2`` and ``or2/A``          M2 0.2, M3 0.8, M4 0.8 um
``spare_06_09_lo``             cut at eight gate inputs and D (13 pieces)    none
``spare_06_09_hi``             cut at the OR2's inputs (2 pieces)            none
``spare_06_09_nand2_0_y``      new                                           M1 0.1, M3 0.1, M4 0.5 um
``spare_06_09_nand2_1_y``      new                                           M1 0.1, M3 0.2, M4 0.5 um
``spare_06_09_aoi21_y``        new                                           M2 0.1, M3 0.5, M4 0.7 um
``spare_06_09_or2_y``          new                                           M2 1.2, M3 2.1, M4 4.0 um
=============================  ============================================  =============================================

Shapes of the changed nets (wires, via pads and cuts) against release 1.3, by layer, from the splice's log. These
are the masks that change:

=====  =====  =====  =====  =====  =====  =====  =====  =====  ==========
M1     V1     M2     V2     M3     V3     M4     V4     M5     M6 and up
=====  =====  =====  =====  =====  =====  =====  =====  =====  ==========
+28    +23    +105   +52    +172   +60    +109   +10    +15    none
-11    -11    -18    -6     -13    -2     -3     0      0      none
=====  =====  =====  =====  =====  =====  =====  =====  =====  ==========

The frozen check keeps base layers, placement, pins, pin order, outline and clock tree, and M6 to M9 with V5 to
V8: ``PASS frozen 14 of 14 items``, with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
all 0.

.. image:: images/r19_eco_whole.png
   :width: 320
   :alt: r19, the changed nets over the cells of the whole block, the used group highlighted

.. image:: images/r19_eco_near.png
   :width: 480
   :alt: r19, the changed nets near spare_06_09, other wires hidden

The pictures draw the 13 changed nets whole (old and new wire alike) over the cells, with the other wires hidden,
and the group ``spare_06_09`` highlighted. They were made with ``scripts/layout_image.tcl`` and ``IMAGE_NETS``,
``IMAGE_HIGHLIGHT='spare_06_09_*'``, ``IMAGE_ROUTING=1`` (the second also with ``IMAGE_AREA="70.8 131 121 160"``).

Timing of the new paths
-----------------------

``make eco-timing``, worst path through each point at SS (setup) and FF (hold) in functional mode, with the final
SPEF of each database, timed as sign-off times it:

================================  ============  ============  ============  ============
Through                           Setup r17     Setup r19     Hold r17      Hold r19
================================  ============  ============  ============  ============
``latch`` (``_090774_``)          +328.03 ps    +316.79 ps    +73.64 ps     +77.01 ps
``latch`` inverted                +343.66 ps    +335.10 ps    +75.91 ps     +79.47 ps
``angle_valid`` inverted          +366.83 ps    +336.19 ps    +37.19 ps     +48.54 ps
reset copy 0                      +572.05 ps    +512.85 ps    +44.36 ps     +49.53 ps
``use_coord`` inverted (AO21)     +60.72 ps     +51.08 ps     +73.37 ps     +69.44 ps
``_088624_/A``                    +188.70 ps    +254.72 ps    +91.57 ps     +69.44 ps
clear buffer ``place3997``        +188.70 ps    +336.23 ps    +73.37 ps     +59.40 ps
spare NAND2, NAND2, AOI21         --            +468.85 ps    --            +27.49 ps
spare OR2                         --            +336.23 ps    --            +59.40 ps
spare flop D                      --            +468.85 ps    --            +27.49 ps
spare flop QN                     +778.41 ps    +597.78 ps    +13.57 ps     +19.68 ps
================================  ============  ============  ============  ============

The worst path through the inverted ``use_coord`` still ends at the FIFO head, 9.6 ps worse for the OR2's load
(the placement estimate had it 9.5 ps worse, at +10.8 ps against +20.3 ps). No new path comes near the block's worst (+17.0 ps setup, +7.40 ps
hold), so no hold buffer was needed and the group's buffer stays tied.

Sign-off
--------

The configuration's whole run on r19's database (``signoff run signoff/cherimoya_tvc_pass_through.toml -j 6
--record``):

``SIGNOFF PASS cherimoya_tvc_pass_through: 30 passed; not applicable: antenna, rebuilt, levels, record`` (the
record was written, ``runs/signoff.csv``). The database is ``5af07de``'s stages, the configuration ``a3b0b3d``'s
(with the fault ``eco_branch_dropped``).

==============================  ==========================================================================
Check                           r19
==============================  ==========================================================================
frozen                          14 of 14; cells added, removed, resized and moved 0, nets rerouted 13
equiv                           6 of 6 against ``make eco-synth``'s netlist: 19,840 of 19,840 registers'
                                next states proved, no point left (``points.txt`` empty)
rtl                             7 of 7 against the patched RTL; 6 of 61,125 points rest on random runs, as in
                                release 1.3, and none of them is the flag
gatesim, bench                  24 of 24 and 16 of 16: the patched bench on the final netlist and on the RTL
coverage, mutants               pass; the two survivors of release 1.3
setup, SS, 5% OCV               +16.95 ps (func, ``out_tready`` to ``out_tdata``), +617.9 ps (shift), as r17
hold, FF                        +7.40 ps in both modes (a scan link), as r17; TT +16.4 ps, SS +30.2 ps
parasitics                      3 of 3, every loaded net extracted
routing                         6 of 6: 0 open, 0 violations, 0 shorts
drc                             3 of 3 on 99 of 494 windows (the window that held the first run's marker is
                                among them), 17 rules that stock blocks break too not judged
lvs, ir                         pass; IR 0.75% VDD, 0.93% VSS
power                           57.73 mW at the workload (r17 57.85 mW), goal at most 81.0 mW
faults                          1 of 1 (``eco_branch_dropped``)
==============================  ==========================================================================


The release bars of the same configuration on the same database, from a clean checkout of ``ab30295`` beside the
locked limits (``--release -j 4``, 35 min): ``SIGNOFF PASS cherimoya_tvc_pass_through: 31 passed``, record 17 of 17
against the rows above. This is not release 1.3.1's release run, which belongs to its whole run.

Earlier runs of the same configuration on earlier ECO databases of r19 found the two faults now mended (PT-2, PT-3):

- the first (routing stage as of ``d506173``): 26 passed; ``FAIL parasitics`` (``1 of 87636 loaded nets have no
  or partial parasitics (unrouted or open?): spare_06_09_lo``), ``FAIL routing`` and ``FAIL drc`` (one M2
  corner-to-corner spacing, ``rule/M2.S.6`` at (100.18, 145.12)), and no record row. Setup +16.95 ps, hold +7.40 ps,
  57.73 mW, frozen, equiv (about two minutes), rtl, lvs, gatesim, bench and mutants passed.
- the second, after the mended cut and the marker rounds, was stopped by the machine's memory limit after its
  frozen check (the kernel ended one of its processes while release 1.3's rebuild ran beside it), and was run again.

Our own checks on r19's database
--------------------------------

- ``scripts/scan_shift.sh`` on the ECO's database: ``SCAN SHIFT PASS 16 chains, 1446 shift cycles, 3276 bits
  checked``, with ``spare_06_09_flop`` on its chain (chain lengths as in release 1.3).
- ``make clock-report`` on the ECO's database: the same report as r17's line for line (insertion 318.0 ps, skew
  55.2 ps, spare flops 268.2 to 317.7 ps, the same without spares).
- ``scripts/four_state.sh`` on the patched copy (``FOUR_STATE_SOURCE``): ``FOUR-STATE PASS 200 clk cycles after
  reset without X or Z``.
- ``make flow-check`` on the ECO's database (the check is written for the placed database): ``spare_cells`` finds
  ``177 groups of 177 expected``, 2,832 cells, 286.5 um2, 10.84 um, and fails only on the three spare flops that
  release 1.3's routed hold ECO took to RVT (the same on r17's final database). ``scan_chains`` finds no chain on a
  routed database, whose scan links run through hold buffers. The rule ``routing_layers`` stopped the check on any
  routed database until ``8a3483d``; it now passes here and fails on a copy with one signal wire on M8.
- The fault ``eco_branch_dropped`` (one routed branch dropped from the scratch result) makes the splice fail with
  ``ECO_ROUTE FAIL open on _000722_``. The splice's open check on the first cut database, rerun after PT-2's fix,
  finds the split that sign-off's parasitics check had found (``spare_06_09_lo``: 2 groups).
- ``make eco-probes``: the three probes of the flag fail their runs (``tracking``, ``tracking``,
  ``backpressure``), 1 min 50 s.

``make eco-views`` then ``make eco-views-check`` on r19's database (2 threads, beside other runs): the views check
passes on the ECO's views (layout, ports, timing at three corners within 2 ps of the flat block, six SDC files)::

   PASS layout: LEF outline, layers and pins agree with the GDS, and every metal of the block is obstructed over the
        whole outline
   PASS ports: LEF pins and Liberty pins match the netlist ports by name and direction
   PASS timing: every port's setup and hold slack in the model is within 2 ps of the flat block  (three corners)
   PASS sdc: .../cherimoya_tvc_func_slow.sdc reads clean with the hand-off netlist  (six files)

r20: a rehearsal of release 1.3.1's run
=======================================

r20 is ``make signoff NUM_CORES=8`` from a clean checkout of ``2685569`` with an empty build folder, started
mid-session as a rehearsal. It is not the release run: ``2685569`` still gave the ECO's clock report a relative path
(fixed in ``4f300e4``), and the run could not end before the session's stop. Up to the stop:

- Release 1.3 rebuilt with the clock-buffer naming fix: ``SIGNOFF PASS cherimoya_tvc: 30 passed``, record 17 of 17
  against r17's, setup +14.25 ps, hold +7.09 ps, 57.85 mW; insertion and skew 317.5 and 54.6 ps; floorplan,
  fanout, clock, SLVT, macro gates, scan shift and four-state pass.
- The ECO's stages found every tap and the group ``spare_06_09`` on r20's database, but the scratch route left two
  shorts that 64 router iterations did not clear, and the stage stopped there as it must::

     violation type: Short  srcs: net:eco_branch_spare_06_09_flop_QN net:spare_06_09_nand2_1_y
        bbox = (100.8000, 145.0600) - (100.8180, 145.0710) on Layer M1
     violation type: Short  srcs: net:net5698 net:eco_branch__047301_
        bbox = (100.6510, 145.1700) - (100.7510, 145.1880) on Layer M2
     ECO_ROUTE scratch routed: 10 nets, 2 markers, unrouted: 0

  The first lies inside the group, between two of the ECO's own nets on M1; the second is a held M2 wire of
  ``net5698`` over the access of ``spare_06_09_aoi21/A1``. r17's wiring left room at both places and r20's does not,
  since a rebuild routes the base again (PT-4). The routing stage therefore cannot yet be relied on for release
  1.3.1's run: a held wire that covers a used spare's pin access must be freed and routed again on M1 to M5 with the
  ECO's nets, or the stage must fall back to another group.

Not done in r18 and r19
=======================

- Release 1.3.1's one ``make signoff`` from a clean checkout, and the release runs of both configurations. The
  rehearsal r20 shows that the routing stage must first be made to free held wires that block a used spare's pins.
- The routing stage's result depends on the database it starts from. r19's wiring, markers and slack are those of
  r17's database, and the release run will route again on its own rebuild of release 1.3.
- Equivalence of the spare flop is by function only: the check passed with no point left unproved, but it does not
  print which register it paired with ``spare_06_09_flop``.
