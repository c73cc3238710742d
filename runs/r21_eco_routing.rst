=====================================================================
r21: release 1.3 rebuilt again, and the ECO's routing stage reworked
=====================================================================

The pass-through ECO (plan, Pass-through ECO) is routed in a scratch design that holds every other wire. On r17's
database that worked (r19); on the rebuild r20 the scratch route left two shorts and the stage stopped. r21 is a
third rebuild of release 1.3 from an empty build folder; the routing stage was then reworked on r21's database in
working copies, and each version was judged there. None of this is release 1.3.1's run.

r21: the rebuild
================

r21 is ``make signoff NUM_CORES=8`` from a clean checkout of ``0f41965`` beside the locked limits, with an empty
build folder, not interrupted. The flow took 1 h 41 min, release 1.3's sign-off run 41 min, our own checks 12 min.
Release 1.3's configuration, compared with r17's record (not recorded again): ``SIGNOFF PASS cherimoya_tvc: 30
passed``, record 17 of 17.

==========================  ==============  ==============  ==============  =================================
Figure                      r17             r20             r21             Note
==========================  ==============  ==============  ==============  =================================
Setup slack, SS             +16.95 ps       +14.25 ps       +13.36 ps       within the record's 17.8 ps band
Hold slack, FF              +7.40 ps        +7.09 ps        +7.09 ps
Power                       57.85 mW        57.85 mW        57.85 mW
Wire length                 570,795 um      --              570,620 um
Cells at synthesis          122,487         122,487         122,487
Cell area                   15,337.5 um2    --              15,338 um2
Timed endpoints             82,115          82,115          82,115
Insertion / skew, SS        318.0 / 55.2    317.5 / 54.6    317.4 / 54.6    ps, ``make clock-report``
SLVT share                  16.64%          --              16.64%
==========================  ==============  ==============  ==============  =================================

Floorplan, fanout, clock, SLVT share, macro gates, scan shift (16 chains, 1,446 shift cycles, 3,276 bits) and
four-state pass. ``--`` is a figure that r20's record does not give.

The ECO's stages of ``0f41965`` then ran on r21 as they had on r20, and stopped at the same place: the scratch route
of ``spare_06_09`` left two M2 shorts after 64 iterations (12 min 45 s), between the held ``net5698`` and the
branch of ``_047301_``, and between the held ``spare_06_09_lo`` and the branch of ``spare_06_09_flop_QN``. Synthesis
gave r21 the same net names at the group as r20. The ECO's sign-off, clock report and scan shift that follow in
``make signoff`` then failed for want of the ECO's database, and r21 ended there, as the script must.

The routing stage reworked on r21's database
============================================

Each version below ran ``make eco-layout`` (or one group of it) in a working copy whose build folder holds r21's
flow results, on the pinned four router threads. "New markers" are the router's own check on the spliced database
in the ECO's window, against release 1.3's markers in the same window.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Version
     - Result on r21's database
   * - A: route on M2 to M5 (M1 for pin access only); free up front every held net crossing a used cell
       (0.2 um round it) on M1 to M3, if it has no wiring above M5, port, macro pin, clock or don't-touch
     - 49 nets freed; the scratch route was clean (59 nets, 0 markers) and the splice joined all 62 changed and
       freed nets, but 15 new corner spacings against held wires appeared, over a window that the freed nets
       stretched from y = 41 to 161 um. Stopped.
   * - B: as A, on M1 and M2 only
     - 31 nets freed; scratch clean (41 nets); 10 new corner spacings. Stopped.
   * - C: free nothing up front; a scratch marker frees the held nets at it (0.1 um round it, its layer) for the
       next round; a marker after the splice is blocked 18 nm round itself; four rounds; then the next group
     - ``spare_06_09``: round 1, the two M2 shorts against ``_001220_``; round 2 freed ``_001188_``,
       ``_001190_``, ``_001220_`` and ``net5698`` (55 pins) and routed clean, with 2 new corner spacings
       (``spare_06_09_flop_QN`` against ``net3948`` on M2, ``_047359_`` against ``_001135_`` on M3); round 3's
       blockage moved the first one M2 track to ``net3948``'s next corner; round 4's scratch route failed on a
       blockage. ``spare_05_09`` (14.9 um from the taps): round 1 one corner spacing (``_045403_`` against
       ``_045425_``); round 2 a short of the branch of ``_045403_`` with its own net's held wire; no held net to
       free. Failed.
   * - D: as C, and a marker after the splice also frees the held nets at it
     - ``spare_06_09`` round 3 freed 9 nets, three of them of 13 pins, whose new wires met held wires in 9 new
       corner spacings. Stopped: freeing spreads.
   * - E: as C, and a short between a branch and its own net's held wire is not counted (it is one net after
       the splice)
     - ``spare_05_09``: the branch of ``_045403_`` drew the anchor's via again where the old one lay, and the
       spliced net had two cuts on one spot (Cut Short on V1). ``spare_06_08`` (15.3 um): the same on
       ``_047301_``. Failed on the first two groups; stopped on the third.
   * - F: as E, and a marker after the splice against a held net blocks that net's shapes near it (0.2 um),
       20 nm wider all round, the corner spacing of M2 and M3; the splice drops an old via whose cut a branch's
       via covers
     - see below

Version F is the committed stage (``063b064``; the working copy ran it with the splice's via rule added before round
4's splice). On ``spare_06_09``:

=====  ==================================================================================================
Round  What happened
=====  ==================================================================================================
1      Scratch route: two M2 shorts of the held ``_001220_``, over ``spare_06_09_aoi21/A1`` and at the branch
       of ``spare_06_09_flop_QN``.
2      Freed ``_001188_``, ``_001190_``, ``_001220_`` and ``net5698`` (55 pins); scratch route clean (14 nets);
       after the splice two new corner spacings: ``spare_06_09_flop_QN`` against ``net3948`` on M2,
       ``_047359_`` against ``_001135_`` on M3.
3      Blocked the shapes of ``net3948`` and ``_001135_`` near them, 20 nm wider (5 blockages); the scratch
       route met the ``net3948`` blockage at the branch of ``spare_06_09_flop_QN`` (two metal spacings, two
       end-of-line keep-outs).
4      Freed ``net3948`` too (5 nets freed, its blockages dropped, 2 of ``_001135_`` kept); scratch route clean
       (15 nets); the splice joined all 18 changed and freed nets; no new marker (41 in release 1.3's window).
=====  ==================================================================================================

The flow's final report and GDS stream then ran in the variant's folders with only the stream's two known warnings.
The same commit's ``make eco-layout`` in a second working copy from an empty ECO folder went through the same four
rounds with the same nets and markers. The next nearest group, ``spare_05_09`` (14.9 um from the taps), run on its
own with version F, passed in round 2: one corner spacing of ``_045403_`` against ``_045425_`` in round 1, and in
round 2 the branch of ``_045403_`` drew the anchor's via again, on which the splice dropped the old one.

Rerouted nets on ``spare_06_09`` (from the splice's report; lengths by layer of the new wire):

==============================  ===========  ==================================================================
Net                             Kind         New wire
==============================  ===========  ==================================================================
``spare_06_09_nand2_0_y``       new          M2 0.59 um
``spare_06_09_nand2_1_y``       new          M2 0.09, M3 0.10, M4 0.53 um
``spare_06_09_aoi21_y``         new          M2 0.27, M3 0.47, M4 0.53 um
``spare_06_09_or2_y``           new          M2 2.34, M3 1.93, M4 3.01 um
``_000722_``                    branch       M2 6.12, M3 12.56, M4 7.91, M5 0.46 um
``_045403_``                    branch       M2 3.67, M3 2.39, M4 3.96 um
``_047298_``                    branch       M2 0.22, M3 5.49, M4 4.21 um
``_047301_``                    branch       M2 1.57, M3 5.70, M4 0.53, M5 0.55 um
``_047359_``                    branch       M2 11.27, M3 9.70, M4 13.99 um
``spare_06_09_flop_QN``         branch       M2 0.41, M3 0.56, M4 0.53 um
``_001188_``                    freed        M2 5.00, M3 17.69, M4 4.36, M5 0.46 um
``_001190_``                    freed        M2 1.12, M3 16.82, M4 6.78 um
``_001220_``                    freed        M2 3.98, M3 3.93, M4 2.27, M5 0.50 um
``net3948``                     freed        M2 12.33, M3 17.45, M4 8.95, M5 0.84 um
``net5698``                     freed        M2 9.13, M3 29.76, M4 10.20 um
==============================  ===========  ==================================================================

``net3996``, ``spare_06_09_hi`` and ``spare_06_09_lo`` are cut only. Shapes added and removed against release 1.3,
by layer (via shapes counted on their metal and cut layers): M1 33 and 26, V1 33 and 26, M2 365 and 266, V2 218
and 156, M3 522 and 321, V3 107 and 35, M4 187 and 59, V4 10 and 2, M5 15 and 3; none from V5 up.

Timing of the new paths on this database (``make eco-timing``, worst path through each point, functional mode):

========================  ==========================  ==========================
Point                     Setup at SS, before/after   Hold at FF, before/after
========================  ==========================  ==========================
``latch``                 +331.86 / +323.46 ps        +73.80 / +76.09 ps
``latch_inverted``        +345.82 / +336.18 ps        +74.52 / +78.21 ps
``angle_valid_inverted``  +368.99 / +333.37 ps        +36.80 / +49.22 ps
``reset_copy``            +570.76 / +512.57 ps        +44.87 / +50.28 ps
``use_coord_inverted``    +57.57 / +48.45 ps          +73.01 / +68.53 ps
``use_coord_copy``        +186.24 / +253.18 ps        +91.35 / +68.53 ps
``clear_buffer``          +186.24 / +333.30 ps        +73.01 / +59.32 ps
``spare_06_09_nand2_0``   none / +470.48 ps           none / +59.39 ps
``spare_06_09_nand2_1``   none / +470.48 ps           none / +50.28 ps
``spare_06_09_aoi21``     none / +470.48 ps           none / +27.40 ps
``spare_06_09_or2``       none / +333.30 ps           none / +59.32 ps
``spare_06_09_flop/QN``   +778.47 / +595.67 ps        +13.55 / +19.52 ps
``spare_06_09_flop/D``    none / +470.48 ps           none / +27.40 ps
========================  ==========================  ==========================

``none`` is a point with no timed path before the ECO (a tied spare). The least setup slack through these points is
+48.45 ps (the inverted ``use_coord``, +57.57 ps before), against the block's worst of +13.36 ps; the least hold
slack is the spare flop's scan link, +19.52 ps (+13.55 ps before).

.. image:: images/r21_eco_near.png
   :width: 600
   :alt: r21's database with the ECO of version F, near spare_06_09: changed, cut and freed nets drawn whole

.. image:: images/r21_eco_whole.png
   :width: 400
   :alt: the same, whole block

The pictures show the changed, cut and freed nets drawn whole (kept parts included) over the cells, and the group
``spare_06_09`` highlighted.

Sign-off of the trial database
==============================

``signoff run signoff/cherimoya_tvc_pass_through.toml -j 8`` in the working copy, on the database above, without
``--record``, so its figures were compared with r19's rows of the record (28 min)::

   SIGNOFF PASS cherimoya_tvc_pass_through: 31 passed; not applicable: antenna, rebuilt, levels

==========================  ==================================================================================
Check                       Result
==========================  ==================================================================================
frozen                      14 of 14: base layers, placement, pins, pin order, outline, clock tree, M6 to M9 and
                            V5 to V8 with 0 changes; cells added, removed, resized and moved 0; nets rerouted 18
equiv                       19,840 of 19,840 registers' next states, 133 outputs and 1,312 macro inputs proved
                            against the patched reference netlist (5 min)
routing                     0 open of 87,669 signal nets, 0 shorts, 0 rule violations
drc                         the deck's 258 rules pass; no database shape missing from the GDS
gatesim, rtl                24 of 24, 7 of 7
power                       57.73 mW (release 1.3: 57.85 mW)
slack                       setup +13.36 ps at SS, hold +7.09 ps at FF, as release 1.3 on r21
record                      17 of 17 against r19's rows
faults                      ``eco_branch_dropped`` caught (the splice reports an open)
==========================  ==================================================================================

``make clock-report`` on the trial database: insertion 317.4 ps and skew 54.6 ps at SS, as on r21's release 1.3;
of its 142 lines, two differ from release 1.3's, by rounding at the last digit (tile 2_4's mean arrival 283.4 against
283.5 ps, one register's source latency 301.57 against 301.58 ps), from the changed wires beside the clock nets.

``scripts/scan_shift.sh`` on the trial database: ``SCAN SHIFT PASS 16 chains, 1446 shift cycles, 3276 bits
checked``, with ``spare_06_09_flop`` on its chain. The four-state run on the patched copy: ``FOUR-STATE PASS 200 clk
cycles after reset without X or Z``.

``make eco-views`` and ``make eco-views-check`` on the trial database (47 min in all at 4 threads): layout, ports,
timing at three corners (every port within 2 ps of the flat block) and the six SDC files pass.

This is a trial in a working copy, on a database that ``make signoff`` did not build in one run, so it is not
release 1.3.1's result and wrote no record.

Not done in r21
===============

- Release 1.3.1's one ``make signoff`` from a clean checkout of the reworked stage, and the release runs of both
  configurations, have not been run. The whole run takes about four hours (release 1.3's part alone took 2 h 45 min
  in r21).
- Which register equivalence paired with ``spare_06_09_flop`` is not printed; every register was proved.
- Freeing is decided by markers, so the nets rerouted on another rebuild may differ from the 5 freed here; the
  frozen check, not the stage, judges that M6 and up stay.
