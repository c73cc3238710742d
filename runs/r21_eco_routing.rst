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
build folder, started at the beginning of the session and not interrupted. The flow took 1 h 41 min, release 1.3's
sign-off run 41 min, our own checks 12 min. Release 1.3's configuration, compared with r17's record (not recorded
again): ``SIGNOFF PASS cherimoya_tvc: 30 passed``, record 17 of 17.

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
