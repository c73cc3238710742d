=====================================================================
r23: make signoff of 6fd8e01, release 1.3 and its ECO rebuilt again
=====================================================================

r23 is ``make signoff NUM_CORES=8`` from a clean checkout of ``6fd8e01`` beside the locked limits, with an empty
build folder, not interrupted. ``6fd8e01`` is release 1.3.1's flow with the floorplan check that reads a final
database, two faults more in release 1.3's configuration and two more steps (the floorplan check on release 1.3's
and on the ECO's final database). r23 is not a release: release 1.3.1 stays r22's database. It shows that the
committed ``make signoff`` passes with those changes; it is the fifth rebuild of release 1.3 from an empty build
folder and the third routing of the ECO on a rebuild (after r21's trials and r22). CI on a clean clone, a faults run
and the experiments of r22's record (After the run) ran beside r23's flow stages from 20:18 to 22:40 at up to eight
threads more, so r23's stage times are longer than r22's.

==========================================  ============  ==================================================
Stage                                       Time          Verdict
==========================================  ============  ==================================================
Flow to the routed database and GDS         2 h 05 min    passes
Final timing and bump table                 12 min        pass
Release 1.3's sign-off run                  51 min        ``SIGNOFF PASS cherimoya_tvc: 30 passed``
Own checks on release 1.3                   23 min        floorplan (placed and final), fanout, clock, SLVT
                                                          share, macro gates, scan shift, four-state pass
ECO synthesis, routing, report and GDS      50 min        passes in round 4 of the first group
ECO timing                                  10 min        passes
The ECO's sign-off run, ``--record``        32 min        ``SIGNOFF PASS cherimoya_tvc_pass_through: 30
                                                          passed``
Own checks on the ECO's database            13 min        clock report, scan shift, floorplan (final),
                                                          four-state pass
Views and views check of both               beside the    both pass (the ECO's views and check 00:37 to
                                            rest          01:43, at two threads)
==========================================  ============  ==================================================

Release 1.3 rebuilt
===================

Release 1.3's configuration on r23's database is compared with r17's committed record, not recorded again:
``SIGNOFF PASS cherimoya_tvc: 30 passed``, record 17 of 17, faults 11 of 11.

==========================  ==============  ==============  ==============  =================================
Figure                      r17             r22             r23             Note
==========================  ==============  ==============  ==============  =================================
Setup slack, SS             +16.95 ps       +13.69 ps       +13.36 ps       within the record's 17.8 ps band
Hold slack, FF              +7.40 ps        +7.09 ps        +7.09 ps        within 17.8 ps
Power                       57.85 mW        57.85 mW        57.85 mW
Wire length                 570,795 um      570,607 um      570,617 um      within 11,400 um
Cells at synthesis          122,487         122,487         122,487
Timed endpoints             82,115          82,115          82,115
Insertion / skew, SS        318.0 / 55.2    317.5 / 54.6    317.4 / 54.6    ps, ``make clock-report``
SLVT share                  16.64%          16.64%          16.64%
==========================  ==============  ==============  ==============  =================================

r23's synthesized netlist has the same instances and wires as r21's and r22's, with the buffer names dealt out in a
third order (34,793 buffers drive other nets than in r22, 35,129 than in r21), so its database is its own; the
figures stay within the record, and setup lies inside the +13.4 to +14.3 ps of the earlier rebuilds.

Our own checks on release 1.3's database all pass, the new step included:

========================================================  ========================================================
Step                                                      Result
========================================================  ========================================================
``make flow-check`` (placed database)                     all rules pass
``make flow-check FLOW_CHECK_ODB=.../base/6_final.odb``   all rules pass: 177 groups of 177, 16 chains over 19,860
                                                          scan flops (1,317 to 1,318 and 91)
``make fanout-check``                                     passes
``make clock-report``                                     insertion 317.4 ps, skew 54.6 ps at SS
``make slvt-share``                                       16.64% of 89,996 cells
``make macro-gates``                                      passes (report)
``scripts/scan_shift.sh``                                 ``SCAN SHIFT PASS 16 chains, 1446 shift cycles, 3276
                                                          bits checked``
``scripts/four_state.sh``                                 ``FOUR-STATE PASS 200 clk cycles after reset``
``make views``, ``make views-check``                      pass: layout, ports, timing at three corners, six SDC
                                                          files
========================================================  ========================================================

The ECO on r23's database
=========================

The connection stage joined ``spare_06_09`` as in r19, r21 and r22, and the routing stage went through the same
four rounds as r22's: the scratch route of round 1 left two markers; round 2 freed the held nets at them
(``_001188_``, ``_001190_``, ``_001220_``, ``net5698``) and routed 14 nets clean, and its splice gave two new
markers against release 1.3's 37 in the window; round 3 blocked the held shapes near them (5 blockages) and the
scratch route met a blockage (4 markers); round 4 freed ``net3948`` as well, kept 2 blockages and routed 15 nets
clean, and the splice joined all 18 changed and freed nets with no open and no new marker (41 on release 1.3).
Every net's new wire by layer (from the splice's log) and the shapes added and removed by layer are r22's, to the
hundredth of a micron and to the shape:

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
======  =====  =======

``make eco-timing`` (worst path through each point in functional mode, SS for setup, FF for hold): least setup
slack through the new points +48.45 ps (the inverted ``use_coord``; r22 +48.59 ps), least hold slack +19.52 ps (the
spare flop's scan link, as in r22). No hold buffer was needed.

.. image:: images/r23_eco_near.png
   :width: 600
   :alt: r23's ECO database near spare_06_09: changed, cut and freed nets drawn whole over the cells

.. image:: images/r23_eco_whole.png
   :width: 400
   :alt: the same, whole block

The pictures draw the changed, cut and freed nets whole over the cells, with ``spare_06_09`` highlighted
(``scripts/layout_image.tcl`` on r23's ECO database, as for r22).

The ECO's sign-off
==================

``signoff run signoff/cherimoya_tvc_pass_through.toml -j 8 --record --out build/signoff/eco_full`` (32 min)::

   SIGNOFF PASS cherimoya_tvc_pass_through: 30 passed; not applicable: antenna, rebuilt, levels, record

==========================  ==================================================================================
Check                       Result
==========================  ==================================================================================
frozen                      14 of 14 with 0 changes; cells added, removed, resized and moved 0; nets rerouted 18
equiv                       19,840 of 19,840 registers' next states, 133 outputs and 1,312 macro inputs proved
                            against the patched reference netlist (7 min 28 s)
rtl                         7 of 7; 20,290 of 20,296 registers' next states proved against the patched RTL, the
                            other 6 compare points on 64 random runs of 20,000 cycles
routing                     0 open of 87,669 signal nets, 0 shorts, 0 rule violations
drc                         the deck's 258 rules; no database shape missing from the GDS
gatesim                     24 of 24
power                       57.73 mW
slack                       setup +13.36 ps at SS, hold +7.09 ps at FF, as release 1.3 on r23
faults                      ``eco_branch_dropped`` caught
==========================  ==================================================================================

The run's ``--record`` wrote the ECO configuration's rows into r23's checkout (setup 0.013361 ns, hold 0.007093
ns, 57.7264 mW, 570,711 um against r22's 0.013691, 0.007092, 57.7263 and 570,701). That file is not committed:
release 1.3.1's record is r22's, and r23's figures lie within the record check's bands around it (17.8 ps for
slack, 2% for the others).

Own checks on the ECO's database
================================

===================================================================  =============================================
Step                                                                 Result
===================================================================  =============================================
``make clock-report`` on the ECO's database                          insertion 317.4 ps, skew 54.6 ps at SS; of
                                                                     the report's lines two differ from release
                                                                     1.3's on r23, by 0.1 ps and 0.01 ps (as in
                                                                     r21's trial; on r22 none differed)
``scripts/scan_shift.sh``                                            ``SCAN SHIFT PASS 16 chains, 1446 shift
                                                                     cycles, 3276 bits checked``, the used spare
                                                                     flop on its chain
``make flow-check FLOW_CHECK_ODB=.../pass_through/6_final.odb``      all rules pass: 177 groups of 177, 16 chains
                                                                     over 19,860 scan flops
four-state on the patched copy                                       ``FOUR-STATE PASS 200 clk cycles after reset``
``make eco-views``, ``make eco-views-check``                         pass: layout, ports, timing at three corners,
                                                                     six SDC files
===================================================================  =============================================

What r23 shows
==============

- The committed ``make signoff`` of ``6fd8e01`` passes from a clean checkout with an empty build folder, with the
  floorplan check on both final databases as steps of the run (23 steps passed, 0 failed, exit 0, in 5 h 26 min).
- A third synthesis order gave a third database of release 1.3, inside r17's record, and the ECO's routing stage
  gave the same rounds, nets, wires and shapes on it as on r22's; the ECO's figures lie within r22's record.
- The ECO's clock report differs from release 1.3's in two lines by 0.1 ps or less, although the frozen check finds
  the clock tree unchanged; why was not traced (the extraction of changed wires beside a clock net is one
  candidate).
