==========
Flow runs
==========

Each row is one run of the flow on the full design at 889 ps. Timing is at the slow corner with the flow's
constraints and the parasitics of the last stage reached: placement estimates with ideal clocks up to r04, global
route estimates with the built tree in r05, and the sign-off run's own extraction from r06. Hold is at the fast corner, before any hold repair up to r04 and
after the flow's repair from r05. Area is the standard-cell and macro area after the last stage reached.

The memories have abstract views with typical timing only. Power and IR drop therefore are estimates in every run,
and so is a timing figure on a path into or out of a memory. Of the figures below, r09's hold figure is such a path
(its worst hold endpoint is a data input of the silhouette table), and so are the hold figures of r11 to r13
(write enable of the edge patch register file in r12 and r13). The worst hold endpoints of r14, r15 and r17 are scan
links between two flops.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells at synthesis
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - first integration
     - detailed placement
     - 119,727
     - -417.5
     - -48.3
     - -12.5
     - not routed
     - not routed
     - 28,646
     - `r01_r02_first_placement.rst`
   * - r02
     - replicated flops kept through synthesis
     - detailed placement
     - 125,198
     - -416.0
     - -12.5
     - -12.5
     - not routed
     - not routed
     - 29,871
     - `r01_r02_first_placement.rst`
   * - r03
     - `a903671`: pixel and coordinate paths retimed, coefficient read registered, `OFFSET_RANGE` 2
     - detailed placement
     - 120,924 (62,638 logic, 19,080 flops, 39,206 buffers and ties)
     - -22.0
     - -0.12
     - -12.6
     - not routed
     - not routed
     - 26,518
     - `r03_placement.rst`
   * - r04
     - `568f5bc`: tracking margin, fanout replicas sized to 23 loads
     - detailed placement
     - 122,787 (62,460 logic, 19,430 flops, 40,897 buffers and ties)
     - -7.6
     - -0.12
     - -12.3
     - not routed
     - not routed
     - 26,593
     - `r04_placement.rst`
   * - r05
     - `f2e6c5e` (the r04 netlist): first clock trees
     - detailed routing, stopped by DRT-0255 (pins off track)
     - 122,787
     - +0.03
     - 0.0
     - +7.1
     - 0
     - not routed
     - 28,587 at global route
     - `r05_clock_tree.rst`
   * - r06
     - `60ffb9a`: frozen RTL, macros on the M4 tracks
     - GDS, whole sign-off run (OPEN)
     - 122,827
     - -19.7
     - -0.06
     - -21.3 (SS), -12.4 (FF)
     - 0
     - 12 (rect-only, trunk)
     - 27,821
     - `r06_full_pass.rst`
   * - r07
     - `fc3de44`: tiles fetched every frame, bridge error flag kept through a core reset
     - GDS, whole sign-off run (FAIL on two stale pending rows)
     - 122,924
     - -12.7
     - -0.03
     - -11.8 (FF)
     - 0
     - 0
     - 27,780
     - `r07_review_fixes.rst`
   * - r08
     - `b61a8ad`: coefficient selects registered
     - GDS after one routed ECO, whole sign-off run
     - 122,337
     - +13.4
     - 0.0
     - +3.5 (FF)
     - 0
     - 0
     - 27,589
     - `r08_closure.rst`
   * - r09
     - `2e39b83`: constant and duplicate bits trimmed, request replicated
     - GDS after one routed ECO, whole sign-off run
     - 122,109
     - +12.3
     - 0.0
     - +1.7 (FF), estimate
     - 0
     - 2 (M6.W.3)
     - 27,851
     - `r09_clock_structure.rst`
   * - r10
     - `2e39b83` with the outline locked and the trunk widened on M7 only (`ee4108d`)
     - GDS after the routed ECO, whole sign-off run from a clean checkout
     - 122,100
     - +9.7
     - 0.0
     - +2.4 (FF)
     - 0
     - 0
     - 27,677
     - `r10_locked_outline.rst`
   * - r11
     - as r10, scan links bounded (`6fdeaa2`)
     - GDS after the routed ECO, whole sign-off run from a clean checkout
     - 122,100
     - +0.9
     - 0.0
     - +2.6 (FF), estimate
     - 0
     - 0
     - 27,643
     - `r11_scan_link_bound.rst`
   * - r12
     - as r11, repeater nets renamed (`affebf3`)
     - GDS after the routed ECO, whole sign-off run and views from a clean checkout
     - 122,100
     - +18.6
     - 0.0
     - +3.5 (FF), estimate
     - 0
     - 0
     - 27,641
     - `r12_clean_closure.rst`
   * - r13
     - as r12, rtl row back in the pending list (`adf13aa`)
     - GDS after the routed ECO, whole sign-off run and views from a clean checkout
     - 122,100
     - +19.4
     - 0.0
     - +3.5 (FF), estimate
     - 0
     - 0
     - 27,641
     - `r13_release.rst`
   * - r14
     - as r13; synthesis keeps register names and encodings, routed hold ECO (`91f2ff4`)
     - GDS after the routed ECOs, whole sign-off run (SIGNOFF PASS) and views from a clean checkout beside the lock
     - 122,460
     - +26.2
     - 0.0
     - +7.2 (FF)
     - 0
     - 0
     - 27,646
     - `r14_register_names.rst`
   * - r15
     - as r14; a clock gate on each macro clock pin, delay ahead of the earliest register branches (`95cab9c`)
     - GDS after the routed ECOs, whole sign-off run (SIGNOFF PASS, 57.5 mW) and views from a clean checkout beside
       the lock
     - 122,487
     - +14.3
     - 0.0
     - +7.1 (FF)
     - 0
     - 0
     - 27,630
     - `r15_power_recovery.rst`
   * - r16
     - as r15; spare cell groups after global placement, spare flops on the chains and on register leaf nets after
       the tree (trial, before `07dac90`)
     - tree, after its repair (r15's synthesis and floorplan)
     - 122,487
     - +0.2
     - 0.0
     - +4.3 (FF)
     - not routed
     - not routed
     - 27,887
     - `r17_spare_cells.rst`
   * - r17
     - as r16 (`35ca95e`)
     - GDS after the routed ECOs, whole sign-off run (SIGNOFF PASS, 57.9 mW) and views from a clean checkout beside
       the lock
     - 122,487
     - +17.0
     - 0.0
     - +7.4 (FF)
     - 0
     - 0
     - 27,932
     - `r17_spare_cells.rst`
   * - r18
     - as r16 (`082973a`, release 1.3's flow files)
     - release 1.3 rebuilt from an empty build folder, whole sign-off run (SIGNOFF PASS, 57.8 mW) and views
     - 122,487
     - +13.2
     - 0.0
     - +7.4 (FF)
     - 0
     - 0
     - 27,932
     - `r19_pass_through_eco.rst`
   * - r19
     - release 1.3's with `eco/pass_through.patch` (reference netlist 122,790 cells)
     - pass-through ECO on r17's database, routed on M1 to M5; the ECO configuration's whole sign-off run
     - 122,790
     - +17.0
     - 0.0
     - +7.4 (FF)
     - 0
     - 0
     - 27,932
     - `r19_pass_through_eco.rst`
   * - r20
     - as r18, with the clock-buffer naming fix (`2685569`)
     - rehearsal of release 1.3.1's run: release 1.3 rebuilt (SIGNOFF PASS, 57.8 mW); the ECO's routing stage
       stopped on two shorts
     - 122,487
     - +14.3
     - 0.0
     - +7.1 (FF)
     - 0
     - 0
     - 27,932
     - `r19_pass_through_eco.rst`
   * - r21
     - as r20 (`0f41965`)
     - rehearsal: release 1.3 rebuilt (SIGNOFF PASS, 57.8 mW), the old routing stage stopped on r20's shorts; the
       reworked stage (`063b064`) then routed the ECO clean on r21's database in working copies
     - 122,487
     - +13.4
     - 0.0
     - +7.1 (FF)
     - 0
     - 0
     - 27,932
     - `r21_eco_routing.rst`
   * - r22
     - release 1.3.1: as r21 with the reworked routing stage (`85d54f8`)
     - release 1.3 rebuilt (SIGNOFF PASS, 57.8 mW) and the pass-through ECO routed on it and signed off (SIGNOFF
       PASS, 57.7 mW, masks M1 to M5 and V1 to V4), in one `make signoff`
     - 122,487
     - +13.7
     - 0.0
     - +7.1 (FF)
     - 0
     - 0
     - 27,932
     - `r22_release_1_3_1.rst`
   * - r23
     - as r22, with the floorplan check on final databases (`6fd8e01`)
     - release 1.3 rebuilt (SIGNOFF PASS, 57.8 mW) and the pass-through ECO routed on it as in r22, with the same
       nets and wires (SIGNOFF PASS, 57.7 mW, masks M1 to M5 and V1 to V4), in one `make signoff`; not a release
     - 122,487
     - +13.4
     - 0.0
     - +7.1 (FF)
     - 0
     - 0
     - 27,932
     - `r23_rebuild_check.rst`
   * - r24
     - release 1.4: the pass-through rule in the RTL, repeatable synthesis (`badc435`)
     - routed and signed off in one `make signoff`, `SIGNOFF FAIL` on faults only, because two point generator
       registers drive 25 leaf pins (fanout check); hold at FF under the hand-off margin; the same routed DEF in a
       second rebuild
     - 122,796
     - +4.0
     - 0.0
     - +4.8 (FF)
     - 0
     - 0
     - 27,965
     - `r24_release_1_4.rst`
   * - r25
     - release 1.4 with the request bound and the last-beat hold (`f79e886`, `7d4bdfa`)
     - stopped after synthesis (bilinear weight at 25 leaf pins), then again in detailed routing when a bench trial
       hung the first last-beat hold on a 2 x 24 frame
     - not read
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - `r27_release_1_4.rst`
   * - r26
     - as r25 with the FIFO judged after the pop (`82dea76`)
     - to GDS; sign-off showed `scan_en` over the crossing bound into `hclk` in shift, an unlisted shift crossing
       and port skew, clock slew and skew made worse by the tree step's port-register moves
     - 122,890
     - +11.2
     - 0.0
     - +7.0 (FF)
     - 0
     - 0
     - 28,243
     - `r27_release_1_4.rst`
   * - r27
     - release 1.4 (`1f6eb6f`), from r26's placed database
     - routed and signed off, `SIGNOFF FAIL` (26 passed; failed: faults, open: slack and clocks): `scan_en` into `hclk` in shift and one clock pin at 60.05 ps open; our
       clock report's skew 102.5 ps over our 80 ps
     - 122,890
     - +11.7
     - 0.0
     - +7.05 (FF)
     - 0
     - 0
     - 28,229
     - `r27_release_1_4.rst`
   * - r28
     - release 1.4 (`45a522e`, routed ECO of `c87fed8`), from r27's placed database
     - routed and signed off, `SIGNOFF OPEN` (28 passed; open: slack, `scan_en` into `hclk` in shift); clock
       tree built again: our clock report 338.3 / 66.6 ps, clock slew 30.2 ps at TT
     - 122,890
     - +11.0
     - 0.0
     - +7.13 (FF)
     - 0
     - 0
     - 28,240
     - `r28_release_1_4.rst`

