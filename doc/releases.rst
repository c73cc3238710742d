===============
Release history
===============

Cherimoya-TVC is released as one flat hard macro, ``cherimoya_tvc``, with its GDS and hand-off views. A release is
the design and flow of one commit as a named run built them, and only a release whose sign-off ended
``SIGNOFF PASS`` is signed off. A release's record rows (``runs/signoff.csv``) are added in a commit after its run.

.. list-table::
   :header-rows: 1
   :widths: 8 44 14 16 18

   * - Release
     - Change
     - Commit
     - Runs
     - Verdict
   * - 1.0
     - first release
     - ``adf13aa``
     - r13
     - ``SIGNOFF OPEN`` (rtl)
   * - 1.1
     - register names and encodings kept through synthesis, routed hold ECO
     - ``91f2ff4``
     - r14
     - ``SIGNOFF PASS``
   * - 1.2
     - power recovery: macro clocks gated, early branches delayed
     - ``95cab9c``
     - r15
     - ``SIGNOFF PASS``
   * - 1.3
     - spare cells in the base layout
     - ``35ca95e``
     - r17 (r18, r20 to r23 rebuilt it)
     - ``SIGNOFF PASS``
   * - 1.3.1
     - pass-through rule as a metal-only ECO on release 1.3
     - ``85d54f8``, record ``ed38b81``
     - r22
     - ``SIGNOFF PASS``, both configurations
   * - 1.4
     - full-layer respin with the pass-through rule in the RTL, repeatable synthesis, the request bound, the
       last-beat hold and ``scan_en`` timed in shift
     - ``c87fed8``, with r28's rows in ``runs/signoff.csv``
     - r24, r27, r28 (r25, r26 stopped or superseded)
     - ``SIGNOFF OPEN`` (slack: ``scan_en`` in shift); not signed off

Rebuilding an earlier release
=============================

The lock has changed since each earlier release. It held release 1.4's merged RTL and testbench for r24 and now
holds the limits and three testbench files, so a rebuild of an earlier release runs in a checkout away from the
current locked files. The runs below that ran beside the locked files did so against the lock of their time.

Release 1.0
===========

Release 1.0 is the design and flow of ``adf13aa`` (run r13). It ended ``SIGNOFF OPEN`` with rtl as its one open
item, and its release run failed on rtl, since a release run accepts no open row. The cause was found in r14:
synthesis re-encoded state machines and merged or dropped registers, and the comparison could not pair them once
the scan chains were stitched. To rebuild release 1.0, check out ``adf13aa`` and run ``make signoff NUM_CORES=10``.
The run record r13 gives its figures.

Release 1.1
===========

Release 1.1 is the design and flow of ``91f2ff4`` as run r14 built them from a clean checkout, with its GDS and
hand-off views. Against release 1.0 it changes synthesis and the routed ECO, not the RTL: every register keeps its
RTL name and state encoding, which lets the rtl comparison pass on the scan-stitched netlists, and a routed hold
ECO holds 7 ps of hold slack at the fast corner, over a hand-off margin of 6 ps. ``87af7b8`` adds r14's
``runs/signoff.csv`` to ``91f2ff4``, and the commits after it change records and documents only. To rebuild
release 1.1, check out ``91f2ff4`` and run ``make signoff NUM_CORES=10``. The run record r14 gives its figures.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Step
     - Result
     - Where
   * - ``make signoff NUM_CORES=10`` from a clean checkout of ``91f2ff4``, beside the locked limits
     - ``SIGNOFF PASS``, 29 passed; own checks pass
     - r14
   * - ``make views-check`` on r14's views
     - passes: layout, ports, timing at three corners, six SDC files
     - r14
   * - ``signoff run signoff/cherimoya_tvc.toml --release -j 10`` on r14's database, clean checkout of ``87af7b8``
       beside the locked limits
     - ``SIGNOFF PASS``, 30 passed (record 17 of 17 against ``runs/signoff.csv``)
     - r14 release run

Release 1.2
===========

Release 1.2 is the design and flow of ``95cab9c`` as run r15 built them from a clean checkout, with its GDS and
hand-off views. It is a power recovery. Each of the twelve macro clock pins hangs on a clock gate of its own,
enabled by the net that drives that macro port's enable, so a macro is clocked only when it is accessed, and after
the tree the register branches that come earliest get a delay buffer, which leaves the clock skew at 56.1 ps
against 79.5 ps in release 1.1. Sign-off power at the workload is 57.5 mW (90.1 mW in r14), an estimate on the
memories' abstract views. ``7e5e73a`` adds r15's ``runs/signoff.csv`` to ``95cab9c``, the pending list's cell count
and a comment of the hold ECO script, and the commits after it change records and documents only. To rebuild
release 1.2, check out ``95cab9c`` and run ``make signoff NUM_CORES=8``.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Step
     - Result
     - Where
   * - ``make signoff NUM_CORES=8`` from a clean checkout of ``95cab9c``, beside the locked limits and testbench
     - ``SIGNOFF PASS``, 29 passed, power goal 57.478 mW (at most 81); own checks pass
     - r15
   * - ``make views-check`` on r15's views
     - passes: layout, ports, timing at three corners (largest difference 0.06 ps), six SDC files
     - r15
   * - ``signoff run signoff/cherimoya_tvc.toml --release -j 8`` on r15's database, clean checkout of ``7e5e73a``
       beside the locked limits
     - ``SIGNOFF PASS``, 30 passed (record 17 of 17 against ``runs/signoff.csv``, power goal met)
     - r15 release run

Release 1.3
===========

Release 1.3 is the design and flow of ``35ca95e`` as run r17 built them from a clean checkout, with its GDS and
hand-off views. Its RTL and testbench are release 1.2's. After global placement the flow puts a group of spare
cells in every tile of a 15 um grid that holds standard-cell rows (177 groups, each of two inverters, two NAND2, two
NOR2, two AND2, an OR2, an AOI21, an OAI21, an XOR2, a buffer, a scan flop and a tie cell of each value, in LVT;
the routed hold ECO took three of the flops to RVT), so every row site lies within 10.84 um of a group. The spare
flops are stitched into the scan chains and hung on the leaf nets of their nearest registers after the tree (18
far from any register on two clock buffers of their own), and the spare gates' inputs are tied. Release 1.3.1
makes its first change of function on them.

.. image:: ../runs/images/r17_final.png
   :width: 260px
   :alt: routed layout of run r17

.. image:: ../runs/images/r17_spares.png
   :width: 260px
   :alt: placed design of run r17 with the spare groups highlighted

r17 ran in one clean checkout that was brought forward between stages: the flow to the routed database on
``07dac90``, the routed ECOs and all after them on ``2c82b8f``, and the sign-off run on ``35ca95e``. Each of the
later commits fixes a step that runs after the stages before it (a crash of the setup ECO, spare flops in the hold
ECO, a fault script), so a clean checkout of ``35ca95e`` gives every stage the files that r17's run of that stage
read. The run record r17 gives the sequence. r18 is ``make signoff NUM_CORES=8`` from a clean checkout of
``082973a`` (every file release 1.3's stages read is as in ``35ca95e``) with an empty build folder, in one run of
2 h 19 min: ``SIGNOFF PASS``, 29 passed, and our own checks and the views check pass. Its figures lie within r17's
record (setup +13.2 ps against +17.0, hold +7.38 ps, 57.85 mW), but its database is not r17's: seven clock buffers
were named in an address-dependent order, and every stage after the tree differed (PT-4, fixed in ``3fc3fe7``).
``ec339a3`` adds r17's ``runs/signoff.csv`` to ``35ca95e``, and the commits after it change records and documents
only. To rebuild release 1.3, check out ``35ca95e`` and run ``make signoff NUM_CORES=8``.

r22, release 1.3.1's run, rebuilt release 1.3 in one uninterrupted ``make signoff NUM_CORES=8`` from a clean
checkout of ``85d54f8`` with an empty build folder. For release 1.3's stages that checkout differs from ``35ca95e``
only in the clock buffers' naming by name rather than by address (PT-4) and in how the floorplan check reads a
routed wire's layers. Release 1.3's configuration on that database is compared with r17's record, not recorded
again: record 17 of 17. The figures that moved are setup (+13.69 ps against +16.95) and the wire length
(570,607 um against 570,795). Every rebuild (r18, r20, r21, r22) read setup between +13.2 and +14.3 ps. r17's clock
buffers were named in the order of memory addresses (PT-4), so no rebuild reproduces its wires. r21 and r22, on the
same files, also differ from each other by 13 um of wire and 0.33 ps of setup. They first differ in the synthesized
netlist, which has the same instances and wires, but 35,197 buffers drive the same nets under other names, which
reorders the database (run record r22, After the run).

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Step
     - Result
     - Where
   * - ``make signoff NUM_CORES=8`` from a clean checkout, beside the locked limits, RTL and testbench
     - ``SIGNOFF PASS``, 29 passed, power goal 57.85 mW (at most 81); own checks and views check pass
     - r17
   * - ``make views-check`` on r17's views
     - passes: layout, ports, timing at three corners, six SDC files
     - r17
   * - ``signoff run signoff/cherimoya_tvc.toml --release -j 8`` on r17's database, clean checkout of ``ec339a3``
       beside the locked limits
     - ``SIGNOFF PASS``, 30 passed (record 17 of 17 against ``runs/signoff.csv``, power goal met)
     - r17 release run
   * - ``make signoff NUM_CORES=8`` from a clean checkout of ``082973a`` with an empty build folder
     - ``SIGNOFF PASS``, 29 passed, 57.85 mW; 13 steps passed, 0 failed
     - r18
   * - ``make signoff NUM_CORES=8`` from a clean checkout of ``85d54f8`` with an empty build folder, not interrupted
       (release 1.3's part)
     - ``SIGNOFF PASS``, 30 passed, record 17 of 17 against r17 (setup +13.69 ps, hold +7.09 ps, 57.85 mW, 570,607
       um); floorplan (177 spare groups), fanout, clock report (insertion 317.5 ps, skew 54.6 ps), SLVT share 16.64%,
       macro gates, scan shift (16 chains), four-state and the views check pass
     - r22
   * - ``signoff run signoff/cherimoya_tvc.toml --release -j 8`` on r22's release 1.3 database, clean checkout of
       ``ed38b81`` beside the locked limits
     - ``SIGNOFF PASS cherimoya_tvc: 30 passed`` (release bars, nothing open; record 17 of 17 against r17's rows,
       power goal met at 57.85 mW), 48 min
     - r22 release run
   * - ``make signoff NUM_CORES=8`` from a clean checkout of ``6fd8e01`` with an empty build folder, not interrupted
       (release 1.3's part)
     - ``SIGNOFF PASS``, 30 passed (faults 11 of 11), record 17 of 17 against r17 (setup +13.36 ps, hold +7.09 ps,
       57.85 mW, 570,617 um); the floorplan check on the placed and the final database, fanout, clock report (317.4 /
       54.6 ps), SLVT share 16.64%, macro gates, scan shift, four-state and the views check pass
     - r23

As r17 measured release 1.3, hold at the fast corner is +7.40 ps after the routed hold ECO, which swaps cells one
threshold slower. Before it r17 stood at +0.15 ps, on a chain link launched by a spare flop. The ECO swapped 13
launching flops to RVT, three of them spare flops, so three of the 177 groups hold an RVT flop where the plan has
LVT. Setup at the slow corner is +17.0 ps after the routed setup ECO swapped 7 cells to SLVT (+0.67 ps before it),
on the port path from ``out_tready``.

Release 1.3.1
=============

Release 1.3.1 adds the pass-through rule (a frame latched without a measured angle is passed through unchanged) as a
metal-only ECO on release 1.3's routed database. Its RTL was release 1.3's with ``eco/pass_through.patch``, which
make applied to a copy (``make eco-copy``). The flag and the alpha clear are mapped by hand onto the spare group
``spare_06_09`` (two NAND2, an AOI21, an OR2 and the flop), and two pins move (``place3997/A`` to the OR2,
``_088624_/A`` to the root of the inverted ``use_coord``). No cell is added, removed, moved or resized.
``make eco-pass-through`` synthesized the patched copy as the reference netlist and ran the stages on release 1.3's
final database. These were the connection stage, the routing stage (cuts of the wires of pins that left a net, a
scratch route of the new nets and branches on M2 to M5 with every other wire held as special wires, the splice,
and up to six rounds in which a scratch marker frees the held nets at it and a new marker after the splice blocks
the held net's shapes near it, where a group that fails gives way to the next nearest, up to three), then the flow's
final report and GDS in the flow variant ``pass_through``. Its configuration,
``signoff/cherimoya_tvc_pass_through.toml``, had the same limits and a ``[frozen]`` table that keeps the base
layers, placement, pins, outline, clock tree and the masks M6 to M9 and V5 to V8. The plan describes the method in
its section Metal-only ECO of release 1.3.1. Release 1.4 removed these files (below), and commit ``cdd8213`` keeps
them.

Release 1.3.1 is the ECO's database and GDS of run r22, with its hand-off views, built by ``make signoff`` from a
clean checkout of ``85d54f8`` on release 1.3 rebuilt in the same run. r22 is one uninterrupted
``make signoff NUM_CORES=8``, placed beside the locked limits, RTL and testbench, with an empty build folder. It
rebuilt release 1.3 from the RTL to a routed GDS (``SIGNOFF PASS``, 30 passed, record 17 of 17 against r17's),
then routed the ECO in metal on the spare cells of that database and signed it off in its own configuration:
``SIGNOFF PASS``, 30 passed, with M1 to M5 and V1 to V4 changed, no cell added, removed, resized or moved, and the
power goal of at most 81.0 mW met at 57.7 mW. Our own checks (floorplan and spare groups, fanout, clock report,
SLVT share, scan shift, four-state) and the views checks of both databases pass, and each own check is shown to
fail on a planted fault by the run's faults check.

``ed38b81`` adds r22's record rows of the ECO's configuration to ``85d54f8``. Each configuration's ``--release``
run on r22's databases from a clean checkout of it ends ``SIGNOFF PASS``. After it, ``6fd8e01`` lets our floorplan
check read a final database (with two faults more in release 1.3's configuration and two more steps in
``make signoff``), and the other commits up to ``cdd8213`` change records and documents only. The masks changed
against release 1.3 are M1 to M5 and V1 to V4. M6 to M9, V5 to V8 and the base layers are unchanged (frozen 14 of
14). To rebuild release 1.3.1, check out ``ed38b81`` and run ``make signoff NUM_CORES=8``. It rebuilds release 1.3
and routes the ECO on it, so the ECO's wires follow that rebuild's (r22's routing stage freed five held nets near
the group and routed them again on M2 to M5, run record r22).

In r22 ``make signoff`` took 4 hours 34 minutes on 8 cores: the flow 1 h 46 min, release 1.3's sign-off run 39 min,
our own checks 13 min, the ECO's synthesis and layout 44 min, its timing 8 min, its sign-off run 30 min, then its
own checks and the views of both, which are built beside the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Step
     - Result
     - Where
   * - ``make signoff NUM_CORES=8`` from a clean checkout of ``85d54f8`` with an empty build folder, not interrupted
     - release 1.3 rebuilt and signed off (below); the ECO routed in round 4 of the first group, ``spare_06_09`` (5
       held nets freed, 18 changed and freed nets joined, no new router marker); ECO timing: least setup +48.59 ps
       through the new points, least hold +19.52 ps
     - r22
   * - the ECO configuration's sign-off in that run, ``--record``
     - ``SIGNOFF PASS``, 30 passed: frozen 14 of 14 (0 cells added, removed, resized or moved; 18 nets rerouted),
       equiv 19,840 of 19,840 registers against the patched netlist, rtl 7 of 7, gatesim 24 of 24, routing 0 opens of
       87,669 nets and 0 shorts, DRC; setup +13.69 ps, hold +7.09 ps, 57.73 mW
     - r22
   * - ``make clock-report``, ``scripts/scan_shift.sh``, four-state on the ECO's database and patched copy
     - clock report equal to release 1.3's on r22 in all 142 lines; scan shift passes (16 chains, 3,276 bits, the used
       spare flop on its chain); four-state passes; the floorplan check of ``85d54f8``, run on the ECO's final
       database after the run, finds 177 spare groups and fails its rules for the three RVT spare flops and the
       chains, as it did on any final database before ``6fd8e01``
     - r22
   * - ``make flow-check`` of ``6fd8e01`` on r22's two final databases, and ``signoff run signoff/cherimoya_tvc.toml
       --only faults -j 4`` of ``6fd8e01`` on r22's base, after the run
     - the floorplan check passes on both (177 groups, 3 spare flops RVT after the hold ECO, 16 chains over 19,860
       scan flops); faults 11 of 11, the two new ones on the final database included
     - r22, check of ``6fd8e01``
   * - ``make eco-views``, ``make eco-views-check`` in that run
     - views built; views check passes: layout, ports, timing at three corners (every port within 2 ps of the flat
       block), six SDC files; ``make signoff`` ends with 21 steps passed, 0 failed
     - r22
   * - ``signoff run signoff/cherimoya_tvc_pass_through.toml --release -j 4`` on r22's ECO database, clean checkout of
       ``ed38b81`` beside the locked limits
     - ``SIGNOFF PASS cherimoya_tvc_pass_through: 31 passed`` (release bars, nothing open; record 17 of 17 against
       r22's rows, frozen 14 of 14), 55 min
     - r22 release run

.. image:: ../runs/images/r22_eco_whole.png
   :width: 260px
   :alt: r22, release 1.3.1: the changed, cut and freed nets over the cells, group spare_06_09 highlighted

.. image:: ../runs/images/r22_eco_near.png
   :width: 390px
   :alt: r22, release 1.3.1: the changed, cut and freed nets near spare_06_09

A later run, not a release: r23 is ``make signoff NUM_CORES=8`` from a clean checkout of ``6fd8e01`` (the
floorplan check on final databases) with an empty build folder, not interrupted. It rebuilt release 1.3 a fifth
time (``SIGNOFF PASS``, 30 passed, record 17 of 17 against r17, with setup +13.36 ps, hold +7.09 ps and 57.85 mW)
and routed the ECO on it with the same nets, wires and shapes by layer as r22 (least setup through the new points
+48.45 ps, least hold +19.52 ps). The ECO's configuration ended ``SIGNOFF PASS``, 30 passed (frozen 14 of 14,
57.73 mW). Its own checks, the floorplan check on both final databases and the views checks of both pass, with 23
steps passed and 0 failed, in 5 h 26 min (run record r23). Its ``--record`` rows are not committed, since release
1.3.1's record is r22's.

Earlier runs of the ECO are not release 1.3.1's result. r19 ran the stages on r17's database (run record r19), and
the rehearsals r20 and r21 rebuilt release 1.3 and stopped in the routing stage, which was then reworked on r21's
database (run record r21).

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Step
     - Result
     - Where
   * - ``make eco-layout`` on r17's final database
     - group ``spare_06_09``; 10 nets routed on M1 to M5, 13 changed nets joined; round 1 left one router marker,
       round 2 none
     - r19
   * - ``signoff run signoff/cherimoya_tvc_pass_through.toml -j 6 --record`` on r19's database
     - ``SIGNOFF PASS``, 30 passed (frozen 14 of 14, equiv and rtl against the patched design, gatesim 24 of 24,
       routing and DRC clean), 57.73 mW; setup +17.0 ps, hold +7.40 ps as in release 1.3; record written
     - r19
   * - ``signoff run signoff/cherimoya_tvc_pass_through.toml --release -j 4`` on r19's database, clean checkout of
       ``ab30295`` beside the locked limits
     - ``SIGNOFF PASS``, 31 passed (record 17 of 17, nothing open)
     - r19 release bars
   * - ``make eco-views``, ``make eco-views-check`` on r19's database
     - passes: layout, ports, timing at three corners, six SDC files
     - r19
   * - rehearsal r20: ``make signoff NUM_CORES=8`` from a clean checkout of ``2685569`` with an empty build folder
     - release 1.3 rebuilt: ``SIGNOFF PASS``, 30 passed, record 17 of 17 against r17; the ECO's routing stage stopped
       on two shorts it could not clear
     - r20 (not a result)
   * - rehearsal r21: ``make signoff NUM_CORES=8`` from a clean checkout of ``0f41965`` with an empty build folder
     - release 1.3 rebuilt: ``SIGNOFF PASS``, 30 passed, record 17 of 17 against r17 (setup +13.36 ps, hold +7.09 ps,
       57.85 mW); the ECO's routing stage stopped on r20's two shorts
     - r21 (not a result)
   * - the routing stage of ``063b064`` (``make eco-layout``) on r21's database, in working copies
     - ``spare_06_09`` routed in round 4: 5 held nets freed, 10 ECO nets and branches routed, 18 changed and freed
       nets joined, no new router marker; the same again from an empty ECO folder; ``spare_06_09``'s neighbour
       ``spare_05_09`` alone passed in round 2
     - r21 trials
   * - ``signoff run signoff/cherimoya_tvc_pass_through.toml -j 8`` on that database, in a working copy
     - ``SIGNOFF PASS``, 31 passed, record 17 of 17 against r19's rows (frozen 14 of 14 with 0 cells added, removed,
       resized or moved and 18 nets rerouted; equiv 19,840 of 19,840 registers; routing, DRC, gatesim 24 of 24, rtl 7
       of 7); 57.73 mW, setup +13.36 ps, hold +7.09 ps; no record written
     - r21 trials
   * - ``make clock-report``, ``scripts/scan_shift.sh``, ``make eco-views``, ``make eco-views-check`` on that
       database; four-state on the patched copy
     - insertion 317.4 ps, skew 54.6 ps (two of 142 report lines differ by 0.1 ps or less from release 1.3's); scan
       shift passes, 16 chains; views check passes at three corners; four-state passes
     - r21 trials

Targets and results of release 1.3.1
------------------------------------

The table gives each target against the figure that stood at release 1.3.1 and the run that made it. The README
carries these figures beside release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 22 18 45 15

   * - Target
     - Limit
     - Measured
     - Run
   * - Output rate, tiles resident
     - 2 pixels a cycle
     - 2.000
     - bench ``workload``, r22 sign-off (both configurations)
   * - Latency, vehicle beat in to composited beat out
     - at most 14 cycles
     - 12
     - bench ``workload``, r22 sign-off (both)
   * - Frames bit-exact against the model
     - all runs
     - 12 of 12 runs pass, also on the final netlist (gatesim, 24 of 24); release 1.3.1 with the patched bench and
       model
     - r22 sign-off (both)
   * - Bench time, all runs
     - 40 s (the command's note)
     - 38.0 s of simulation (release 1.3); 55.8 s (release 1.3.1's patched bench, with its views built beside it),
       over the note
     - r22 sign-off
   * - Coverage
     - 90% lines and branches
     - 99.7% lines, 99.2% branches
     - r22 sign-off (both)
   * - Mutants caught
     - 85% of 30, 70% of 20 control
     - 29 of 30, 19 of 20; 2 survivors that no input can expose
     - r22 sign-off (both)
   * - Power, sustained workload
     - at most 81.0 mW (our goal since release 1.2)
     - 57.7 mW: macros 27.7, clock network 16.2, registers 10.7, logic 3.1 (estimate; release 1.3: 57.8 mW)
     - r22 sign-off
   * - Setup at SS, extracted, 5% OCV
     - WNS >= 0
     - +13.7 ps (func), +617.4 ps (shift), both configurations
     - r22 sign-off
   * - Hold at SS, TT and FF
     - WNS >= 0
     - +7.1 ps at FF, +16.8 ps at TT, +31.3 ps at SS
     - r22 sign-off
   * - Hold margin for the hand-off, FF, both modes
     - at least 6 ps
     - +7.09 ps after the routed hold ECO, both configurations; the ECO's new paths at least +19.52 ps
     - r22 sign-off, ``make eco-timing``
   * - Hold on macro inputs, FF
     - WNS >= 0
     - at least +7.5 ps (edge patch write enable), estimate
     - r22, ``make macro-gates``
   * - Macro clock gate enables, setup at SS with the tree
     - WNS >= 0
     - at least +299.9 ps
     - r22, ``make macro-gates``
   * - Flow timing against sign-off
     - within 5 ps
     - passes in both modes at all corners (SS setup +13.69 ps, FF hold +7.09 ps in both)
     - r22, ``make final-timing``
   * - Clock insertion / skew, slow corner
     - 350 ps / 80 ps, our targets 345 ps / 75 ps
     - 317.5 ps / 54.6 ps routed, the same on the ECO's database
     - r22, ``make clock-report``
   * - Port registers near the mean arrival
     - within 44 ps
     - worst 15.4 ps
     - r22 sign-off
   * - SLVT share
     - at most 25%
     - 16.64% of 89,996 cells, routed
     - r22, ``make slvt-share``
   * - Utilization at the floorplan, locked outline
     - 54% (specification, at 1.4:1)
     - 54.1%: (12,565 um2 cells + 12,594 um2 macros) / 46,501 um2 core; spare cells added after placement, 286.5 um2
     - r22, ``make flow-check``
   * - Die area
     - at most 48,417 um2
     - 48,409 um2
     - r22 sign-off
   * - Flops on the warp and blend path over 24 sinks
     - none
     - none (largest 24)
     - r22, ``make fanout-check``
   * - Routing, DRC, LVS
     - clean
     - 0 router markers; DRC clean on the 99 of 494 windows the command ran, with 16 rules that stock blocks break too
       not judged; LVS passes (metal traced to pins, no device extraction); both configurations
     - r22 sign-off
   * - Slew
     - Liberty limit (320 ps)
     - 0 pins over, worst 261.5 ps
     - r22 sign-off
   * - Static IR drop per rail
     - at most 2%
     - 0.75% VDD, 0.94% VSS (estimate)
     - r22 sign-off (release 1.3.1)
   * - Scan shift through all 16 chains
     - passes
     - passes on both routed databases with the 177 spare flops on the chains, the used one included (3,276 bits
       checked)
     - r22, ``scripts/scan_shift.sh``
   * - Control outputs known after reset (four-state)
     - no X or Z
     - passes, release 1.3 and the patched copy
     - r22, ``scripts/four_state.sh``
   * - Final netlist against the RTL (rtl)
     - passes
     - passes, 7 of 7 items; 6 of 61,125 points rest on random runs (61,123 in release 1.3); no spare cell among the
       points
     - r22 sign-off
   * - Own checks fail on planted faults
     - each check once
     - 9 of 9 faults caught (release 1.3), 1 of 1 (release 1.3.1, a dropped ECO branch); 11 of 11 with the two
       final-database faults of ``6fd8e01``
     - r22 sign-off, faults; ``--only faults`` of ``6fd8e01`` on r22's database
   * - Hand-off views against flat timing
     - within 2 ps
     - all checks pass
     - r17, ``make views-check``
   * - Cells
     - about 50,000 (estimate)
     - 122,487 at synthesis (122,787 for the patched reference netlist)
     - r22
   * - Spare cells
     - about 150 groups on a 15 um grid, each site within about 11 um
     - 177 groups on a 12 x 17 grid, 2,832 cells, 286.5 um2; largest site distance 10.84 um; the floorplan check
       passes on both final databases (177 groups, 3 spare flops RVT after the hold ECO)
     - r22, ``make flow-check``; final databases with the check of ``6fd8e01``
   * - Pass-through ECO in metal (release 1.3.1)
     - base layers, placement, clock tree and M6 to M9, V5 to V8 unchanged
     - frozen check passes, no cell added, removed, resized or moved, 18 nets rerouted, masks M1 to M5 and V1 to V4
       changed
     - r22 sign-off

Figures marked as estimates rest on the memories' abstract views, which have typical timing and no power of their
own beyond what the sign-off power configuration states. Flat timing across a hierarchy does not apply, since the
block is flat, with no hardened partition.

Weaknesses of release 1.3.1
---------------------------

These weaknesses belong to the metal-only ECO and to the rebuilds of releases 1.3 and 1.3.1. Release 1.4 has no
metal ECO, and its synthesis repeats byte for byte (Release 1.4).

- Release 1.3.1's ECO is routed afresh on every rebuild of release 1.3, since a rebuild does not reproduce the
  wires of the one before (PT-4, and r21 against r22). Its markers, freed nets, wires and slack may therefore
  differ from r22's on a later rebuild. r21's trial and r22 gave the same nets and shape counts.
- A rebuild does not give the same database. The tree's early-branch buffers were named in an address-dependent
  order until ``3fc3fe7`` (PT-4), and synthesis writes other net names from one checkout to the next (r20 against
  r18), so 18 tie cells are named differently from the floorplan on. Synthesis is not repeatable even from run to
  run. r21 and r22, from the same files in the same folder, gave the same circuit with 35,197 buffers named in
  another order, and every stage after it differs a little. From r22's synthesized netlist, the stages from
  floorplan to detailed routing run again at eight threads gave r22's placed and routed design exactly (run record
  r22, After the run), so the buffer names are the one source of difference found. Naming those buffers by the net
  they drive might make rebuilds repeatable. It was not made, since the placement buffers that the ECO taps by name
  could then be named differently too. The figures stay within the record, and the ECO finds its taps by cell name,
  which have stayed the same, but the ECO's wiring is routed afresh on every rebuild.
- The ECO's routing stage holds every wire whose pins did not change, and frees a held net only where the scratch
  router leaves a marker, so the rerouted nets depend on the rebuild's wiring. On r21's and r22's rebuilds five held
  nets were freed and routed again on M2 to M5 (PT-5), one of 55 pins. How many rounds a rebuild needs is not known
  ahead, and r21 and r22 needed four of six. If three groups fail, the stage stops and release 1.3.1's run with it.
- The ECO's scratch router spaces new wires from held special wires by fewer rules than from routed ones (PT-3).
  The stage compares the router's own check with release 1.3's in the ECO's window and blocks each new marker for
  another round, so a marker outside that window, or of a rule the router's check lacks, is left to sign-off.
- The floorplan check read only the placed database up to ``85d54f8``, the commit of r22. On a final database its
  rule ``scan_chains`` found no chain and ``spare_cells`` failed on the three spare flops that the routed hold ECO
  took to RVT. From ``6fd8e01`` it reads a final database and ``make signoff`` runs it on both. On r22's final
  databases it was run after the run, not within it, and passes.
- The bench's wall time varies with the load on the machine: 25.3 s of simulation in r17's sign-off run, 38.0 s in
  r22's, 35.3 s in r15's and 29.3 s in its release run, 49.0 s in r14's with the faults check's copies running
  beside it, against the 40 s at which the command notes that gate-level simulation and mutants grow slow. Release
  1.3.1's patched bench took 55.8 s in r22's ECO sign-off, with the ECO's views built beside it, and the command
  noted it.

The other weaknesses listed at release 1.3.1 belong to the block and its flow, and still hold for release 1.4
in kind. Their figures are those of the runs named.

- Power is an estimate: the macros have abstract power views, so their part is what Liberty charges (now mostly the
  gated clock pins) plus the specification's fixed 22.5 mW, and glitch power is left out (activity from a run without
  cell delays). The workload is the locked bench's ``workload`` run.
- Eight of the twelve macro clock gates (the four tile banks and the two line buffers' write and read gates) sit in
  the channels between facing macros, beside their pins, where release 1.1's macro buffers stood, although the plan
  keeps clock cells out of row segments bounded by macros: the nearest point outside lies about 86 um along the tile
  banks' channel, which would make those pins tens of ps later (DR-24). Sign-off's IR check reads 0.75% and 0.93% with
  them there (r17).
- The tile bank pins arrive about 10 ps later than in release 1.1 (262.8 to 265.0 ps routed in r17, against 251.3 to
  252.1 ps in r14), because the tap above them does; they are the earliest sinks of the tree. Their inputs took no
  more hold buffers in count (549 macro-input hold buffers routed in r17, 575 in r14), and their worst input hold at
  the fast corner is +8.9 ps.
- The spare groups are 177, not the plan's estimate of about 150: tiles beside the tile banks' east edges hold a
  sliver of rows, and without a group there those sites would lie up to 11.6 um from one. The 286.5 um2 they take is
  2.3% of the cell area.
- 18 spare flops far from any register (13 in the empty northeast corner, 5 above the line buffers) hang on two clock
  buffers of their own on the tap above them, not on a register leaf net as the others do, since on a leaf net they
  came up to 15.7 ps after the latest register (r16). The far end of the northeast one has the block's worst clock
  slew at the typical corner, 55.56 ps against 60.
- The locked bench's ``reset_transfer`` part expects ERROR from the read in the first ``hclk`` cycle after ``rst_n``
  at sweep delay 0, where the interface allows either response at that edge. The expectation holds only at the clock
  phases the bench was tuned to, and the patched bench pads its flat passes to keep them (testbench document,
  Pass-through rule). The bench is locked, so the expectation stays.
- Two levers of the power plan were weighed on r14's report and not taken: gating the 794 flops that have an enable
  and sit on ungated branches (at most about 1 mW) and dropping release 1.1's naming keep (about 0.4 mW).
- No mutant of the mutants check's draw lies on a macro gate's enable, so the check gave no verdict on one. A copy of
  the RTL with every macro gate's enable tied high passes every bench run, as DR-28 says: the locked bench cannot tell
  a gate held open from a working one.
- The early-sink step after the tree is set at 50 ps of spread at the tree stage, read off r14's growth from 63.0 ps
  there to 79.5 ps routed; r15 grew from 52.8 to 56.1 ps and r17 from 55.0 to 55.2 ps. The figure rests on those runs.
- rtl compares functional mode only (scan enable and test mode held at 0), and 6 of its 61,123 compare points (r17)
  rest on 64 random runs of 20,000 cycles, not on a proof. Shift mode rests on our scan shift simulation.
- The block holds about 2.4 times the estimated cell count, mostly in flops (19,928 with every register kept by name),
  replicated registers for the fanout rule and kept adder structures. ``OFFSET_RANGE`` is at its smallest allowed
  value, 2.
- Every vehicle frame fetches its tiles again, so a frame whose first tiles are not filled during the vertical
  blanking waits for them. The minimum blanking for the 14-cycle latency on a frame's first beat is 59 + n (256 + L)
  cycles for n tiles in the first entry's window and a DMA latency of L per tile (coordinate path specification,
  Latency and blanking).
- The scan link bound costs hold cells: 594 on scan links across clock branches at the tree stage in r16 (555 in r15
  before the spare flops joined the chains), against 323 with arrival order alone (r10), for no pin over the slew
  limit.
- Two mutants survive the bench, and neither can change an output: extra tile-bank reads in cycles with nothing
  admitted, and a carry stuck at 1 in one matcher accumulator, which adds exactly 2^13 over a pass and so leaves the
  13-bit score as it was. The testbench document gives both arguments. The bars are met.
- IR drop is judged with one bump model (50 um pitch per rail, VSS offset by half a pitch).
- The views check samples 16 ports a corner (two per interface), in functional mode only; the timing models are of
  functional mode.
- ``make views`` took about 40 minutes in r17 (39 in r15, 41 in r14) on 2 threads beside the sign-off run, since each
  corner's models are written in a session of its own.

Release 1.4
===========

Release 1.4 is the full-layer respin that takes the pass-through rule into the RTL. Every mask is built again, and
the block's function is release 1.3.1's.

The merge
---------

``440eeba`` takes release 1.3's ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` with the pass-through patch
applied, and ``tb/vectors`` generated again. At that commit the sign-off lock passes (0 of 130 locked files
changed), and the vectors check and the bench pass (16 of 16 runs, coverage 3 of 3). The locked RTL and testbench
are now the merged ones.

The ECO's files leave
---------------------

``4908bd0`` removes what only the metal-only ECO used: the patch and its patched copy, the configuration
``signoff/cherimoya_tvc_pass_through.toml`` with its fault (``eco_branch_dropped``) and its rows in
``runs/signoff.csv``, the targets of ``eco/eco.mk``, and the metal-ECO routing stage (``flow/eco_pass_through.tcl``,
``flow/eco_route*.tcl`` and ``.py``, ``flow/eco_wires.py``, ``flow/eco_write.tcl``, ``flow/eco_timing.tcl``). The
method (held nets, scratch route, splice, marker rounds) is kept in commit ``cdd8213`` for the next metal ECO.
``flow/eco_slew.tcl`` and ``flow/eco_hold.tcl`` stay, since they are the routed timing ECO of the base flow
(``make eco``). The three probes of the pass-through flag move to ``tests/probes``, where ``make probes`` breaks
``angle_measured`` in a copy of ``rtl/`` for each and runs the bench run that must fail (3 of 3 do).
``make signoff`` builds and judges the one configuration.

Repeatable synthesis
--------------------

Up to release 1.3.1 two syntheses of the same files gave the same circuit with its buffers named and ordered
differently, and every later stage followed (Weaknesses of release 1.3.1). We compared
two syntheses pass by pass. They were equal through ABC and ``splitnets`` and first differed after the
``opt_clean -purge`` that follows ABC, with the same wires and connections in another order. Limiting Yosys to one
thread did not cure it: three syntheses from one folder then agreed, but three from checkouts in other folders did
not (``11bdbf0``, withdrawn in ``c7a19e7``). The order reaches the netlist through ``insbuf``, which adds a buffer for
each of the 35,197 nets that the design joins directly to another net (25,877 of them to a tie cell) and makes them in the order
of the connection list. ``write_verilog`` numbers private names in sorted order, so the same numbered buffer drove
another net in each run. ``flow/synth_steps.tcl`` runs the flow's synthesis script with each of these buffers named
after the net it drives (``rename -wire -suffix _buffer``). Written again that way, the netlists of four syntheses
that had differed were byte-identical. The netlist also carried the checkout's folder in its source attributes, so
``SYNTH_REPEATABLE_BUILD = 1`` leaves them out. Two syntheses from checkouts in two folders then gave the same
netlist (``c7a19e7``).

Repairs in the pixel path and the shift constraints
---------------------------------------------------

Release 1.4 also carries three repairs of the laid-out design, for which the RTL and most of the testbench left
the lock. The lock now holds the limits, the AHB master, the four-state bench and the scan shift bench.

- The tile cache's request sender waits while 124 or more requests are outstanding, so the DMA never holds more
  than 127 and the 7-bit counts of outstanding and stale requests cannot wrap. Before it, the 128th accepted request
  wrapped the count after repeated flushes against a slow DMA, and the next frame hung (``f79e886``).
- The vehicle port takes a beat only while the coordinate FIFO holds an entry beyond the beat's own, or once every
  tile of the frame has been received. A frame's last beat is therefore taken after all its tiles, so a DMA that
  switches its source image when that beat is accepted answers every request of the frame from the frame's own
  image (``f79e886``). Its first form judged the coordinate FIFO as if an entry left at every edge and
  hung a frame of one entry a line (``82dea76``).
- The shift mode times ``scan_en`` from its port. ``test_mode``, and ``rst_n`` in shift, stay held by case
  analysis, and the integration notes list them as held.

The operand halves of the point generator's trees and the bilinear weights are each registered twice, one copy for
each half of the products they feed, which keeps every register of the warp and blend path within 24 leaf pins
(``f79e886``, ``7d4bdfa``). The bench gained the parts ``request_backlog``, ``source_switch``, ``late_entry`` and
``single_entry`` and a near-tie warp in ``exact_points`` (testbench document). Five false statements of the
specification, interface and integration notes were corrected and four gaps closed in the same release.

From ``11bdbf0`` on, ``make signoff`` runs the sign-off command with ``--record``, since release 1.4 is a new base,
and ends with ``scripts/checksums.sh``, which writes the SHA-256 of the synthesized netlist (``1_2_yosys.v``), a
DEF written from ``5_route.odb``, a DEF written from ``6_final.odb`` and the hand-off netlist
(``build/views/cherimoya_tvc.v``).

Run r24
-------

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Step
     - Result
     - Where
   * - ``make signoff NUM_CORES=8`` from a clean checkout of ``badc435`` with an empty build folder
     - ``SIGNOFF FAIL cherimoya_tvc: 28 passed; failed: faults``, 13 steps passed and 2 failed (sign-off and
       fanout), in 3 h 35 min; setup +4.01 ps, hold +4.85 ps at FF, 58.11 mW
     - r24
   * - a second rebuild through detailed routing beside it, compared by checksum
     - the same netlist, the same databases through the clock tree and the same DEF after global and detailed
       routing
     - r24
   * - ``--release`` run
     - not started, since the sign-off run failed
     - none

The fault ``fanout_extra_loads`` failed because our fanout check fails on the clean database: two operand
registers of the point generator drive 25 leaf pins against 24. Hold at the fast corner, +4.85 ps on a scan link
from a spare flop, is under the hand-off margin of 6 ps. The routed hold ECO can now slow a capturing flop, which
lifted that link to +7.63 ps on a copy of r24's database. The fanout is open: mapping the point generator's trees
on their own kept every flop within 24 leaf pins but cost 170 ps of setup on the trees, and mapping only their
partial products moved the excess to another register (28 leaf pins). The record
``runs/r24_release_1_4.rst`` gives the figures, the checksums and the worst paths.

Run r27
-------

r27 ran ``make signoff NUM_CORES=8`` in a clean checkout of ``1f6eb6f`` on r26's synthesized, floorplanned and
placed databases, from the clock tree on. r25 and r26 came before it and are described in the run record
``runs/r27_release_1_4.rst``: r26 showed that ``scan_en`` cannot meet the crossing bound into the ``hclk`` domain
and that the tree step's port-register moves had made port skew, clock slew and skew worse, which ``1f6eb6f``
takes back.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Step
     - Result
     - Where
   * - flow from the clock tree to GDS, final timing, bump table
     - passes; setup +11.74 ps at SS, hold +7.05 ps at FF in both modes after the routed hold ECO
     - r27
   * - sign-off run with ``--record``, checkout brought forward to ``3783bf8`` (pending list and documents)
     - ``SIGNOFF FAIL`` (26 passed; failed: faults, open: slack and clocks): setup in shift (``scan_en`` into ``hclk``) and one clock pin at 60.05 ps of slew are open
     - r27
   * - own checks
     - floorplan (placed and final), fanout, SLVT share, macro gates, scan shift and four-state pass; the clock
       report fails on skew, 102.5 ps against our 80 ps (pending list)
     - r27
   * - views and views check
     - both pass
     - r27
   * - ``--release`` run
     - not started, since a release run accepts no open row
     - none

Checksums of r27: netlist ``faa6a1ae...`` (the same in r26 and in a second synthesis of ``82dea76``), routed DEF
``092acc35...``, final DEF ``abb59784...``, hand-off netlist ``4a55b793...``; the record gives them whole.

Run r28
-------

r28 built the clock tree again on r27's placed database (run record ``runs/r28_release_1_4.rst``). In r27 the tree
builder's long-wire repair had split the hub's net and left one branch a repeater ahead of the other six, and
spare flops hung after the tree on register leaf nets up to 78 um away. ``45a522e`` turns the repair off, groups the
spare flops with the ungated registers before the tree, clusters at most 20 leaf sinks within 30 um and lets the
early-sink step act unless a third of the branches are early. ``c87fed8`` draws the trunk's M7 wires at M7's own
width after routing (deck rule M7.W.3).

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Step
     - Result
     - Where
   * - flow from the clock tree to GDS, final timing, bump table
     - passes; setup +11.03 ps at SS, hold +7.13 ps at FF in both modes after the routed hold ECO
     - r28
   * - sign-off run with ``--record`` (the third on this database, below)
     - ``SIGNOFF OPEN`` (28 passed; open: slack, setup in shift of ``scan_en`` into ``hclk``); faults passes 11
       of 11
     - r28
   * - own checks
     - floorplan (placed and final), fanout, clock report (338.3 / 66.6 ps), SLVT share, macro gates, scan shift and
       four-state pass
     - r28
   * - views and views check
     - both pass
     - r28
   * - ``--release`` run
     - not started, since a release run accepts no open row
     - none

The first sign-off run, of ``45a522e``, failed drc on two M7.W.3 markers of the trunk and clocks on the stale
pending row for r27's slow pin. The second, after the ECO of ``c87fed8``, failed faults, because the build folder
lacked the floorplan stage's outline file, which was not copied with the placed databases. Checksums of r28:
netlist ``faa6a1ae...``, routed DEF ``b1377b8d...``, final DEF ``a9cd5148...``, hand-off netlist ``5fef5b47...``; the
record gives them whole.

