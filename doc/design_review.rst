=============
Design review
=============

The plan was checked against the requirements before design work in three passes, each looking for one kind of
fault across the whole design: ordinary operation, limits and mode changes, and budgets. Each finding below has its
failing case, its severity, the fix that went into the plan (or the reason for none), the bench run or flow run that
covers it, and the run that first carried the fix with the place where it went. A fix of the plan that was in the
RTL from the start is given as r01, the first run of the integrated RTL. A later change to the architecture gets a
row here too. The figures of a failing case are estimates from the plan as it stood at the review, unless the case
names the run that measured them.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 25 18 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run and place
   * - DR-1
     - Back-to-back vehicle frames. Matrix interpolation (about 11 cycles) and the first exact coordinate (about 12
       cycles) started at `veh_tuser`, so the first beat came out 37 to 42 cycles later, against 14.
     - high
     - The angle is latched when the last beat of frame N is admitted. The matrix is interpolated and the
       coordinate FIFO primed in vertical blanking. The specification states the minimum blanking and the angle
       used when a pass ends late.
     - bench run `tracking`: back-to-back frames at the minimum blanking with latency measured on the first beat
       of each frame, and a late pass against the model
     - r01, `coord_path` (angle latch at `frame_end_admitted`, matrix and FIFO primed in blanking)
   * - DR-2
     - Back-to-back k = 0 ROI frames. A pass that walked template groups first read patch row 0 at S, S+64, S+128
       and S+192, while frame N+1 rewrote row 0 at about E+32.
     - medium
     - Row-major pass (store address {row, group}) with a stated start window after the last patch row.
     - bench run `tracking`: back-to-back k = 0 ROI frames with bit-exact angles
     - r01, `matcher` (row-major pass)
   * - DR-3
     - A 1:1 warp with 32 x 32 tiles missed every 16 beats at about 262 cycles each, so the rate fell to about 0.11
       pixels a cycle and each tile was fetched 32 times a frame.
     - medium
     - 128 x 8 tiles of the same 256 quads, with the request sent as soon as the miss shows in the coordinate
       FIFO. The specification states the sustained rate and tile traffic of a reference warp.
     - bench run `tile_miss`: bit-exact output with misses, rate reported
     - r01, `tile_cache` (128 x 8 tiles, lookahead requests)
   * - DR-4
     - Software selects copy 1 at line 300 and loads the next table, and writes steered to "the copy not in use"
       land in copy 1 just before it goes live.
     - medium
     - Explicit line addresses 0 to 2047, an ERROR response for a write into the copy in use, and status showing
       the live copy.
     - bench run `silhouette`: a write into the live copy gets ERROR and leaves the table unchanged
     - r01, `reg_file` and `alpha_gen` (line addresses, refused write, `sil_copy_live`)
   * - DR-5
     - With 16 credits and a return latency of 2, after `out_tready` falls for 4 cycles the FIFO keeps 4 beats for
       the rest of the line, so the latency is 16.
     - medium
     - Credits equal the stages from admission to the FIFO plus the return latency.
     - bench run `backpressure`: latency after a long stall returns to its minimum
     - r01, `veh_ingest` and `out_stage` (credit admission)
   * - DR-6
     - A NONSEQ write in the first cycle after `hresetn` rises was sampled while a synchroniser still held the slave
       in reset, and was lost. Holding `hreadyout` low in reset breaks AHB.
     - high
     - `hresetn` is a synchronous input that resets the `hclk` side directly, `hreadyout` is 1 in reset, and only
       the core-domain copy is synchronised.
     - bench runs `reset_host`, `reset_core`: a write and a read in the first cycle after each reset ends
     - r01, `ahb_slave`. r03 registers `hresetn` on `hclk` before it crosses (`host_interface`).
   * - DR-7
     - A vehicle frame of 1025 lines against 1024 programmed empties the coordinate FIFO, `veh_tready` stays low and
       the resynchronising `tuser` never arrives. An early `tuser` composites the next frame out of place.
     - high
     - Line-end and frame-end marks in each coordinate entry, extra beats passed with alpha 0, and a flush on an
       early `tuser`.
     - bench run `geometry`: frames one line long, one line short, with a late and an early `tlast`, each followed
       by a bit-exact frame
     - r01, `veh_ingest` (entry marks, alpha 0 for extra beats, flush on an early `tuser`)
   * - DR-8
     - Best bin 15 with fraction 32/64 indexed H[16], which wrapped to H[0]. A blank ROI gave all scores 0 and a
       fraction of 0 / 0.
     - high
     - A missing neighbour scores 0, the angle saturates to 0 .. 15 with fraction 0 at bin 15, a zero divisor
       gives fraction 0, ties go to the lowest bin and offset, in the model too.
     - bench run `peaks`: directed frames for bin 0, bin 15, an all-zero ROI and tied scores
     - r01, `peak_finder` and the reference model
   * - DR-9
     - `rst_n` pulses after 100 beats of a tile while the DMA goes on. The rest of the old tile fills the next
       slot, and later tiles are offset or `tile_tready` stalls. A half-staged template row is lost silently.
     - high
     - `tlast` is checked against beat 255, a bad fill is discarded and requested again, beats with no fill open
       are dropped through `tlast`, a sticky core-reset bit is kept in the `hclk` domain, and the DMA channel
       resets with `rst_n`.
     - bench run `tile_errors`: `rst_n` in mid-tile and a short and a long tile, each followed by bit-exact frames
     - r01, `tile_cache` (`tlast` check, refill, stray beats) and `ahb_slave` (`core_reset_seen`)
   * - DR-10
     - Line 0 of frame N+1 is prefetched during line 1023 of frame N, before the `tuser` that switches copies, so
       line 0 used the old copy.
     - medium
     - The copy select is latched when the line-0 prefetch is issued.
     - bench run `silhouette`: a copy switch written during the last line of a frame
     - r01, `alpha_gen` (copy latched with the line-0 prefetch)
   * - DR-11
     - About 48 mW on 36,900 um2. One source point per bump at 50 um read about 2.2% on average and 3.5% over the
       tile banks, against 2%.
     - high
     - Each bump is modelled as a 16 um pad on the M9 straps with a 50 um pitch per rail, and M8 and M9 are
       widened over the banks.
     - sign-off IR check with these sources: r08 passes VSS (1.93%) and misses VDD at one row segment (2.65%),
       r09 passes both (1.38% and 1.95%, estimates with the memories' abstract power)
     - r06, bump model in the sign-off power sources. r07 and r08 widen the mesh (`flow/pdn.tcl`), and r08
       writes the bump table from its own floorplan. r09 closes VDD with the grid rule of DR-23.
   * - DR-12
     - Clock to Q at fanout 36, AND, a five-level 4:2 reduction and a 13-bit accumulate total about 925 ps with
       derate in LVT.
     - medium
     - Popcount to carry-save in one stage, accumulate in the next.
     - placed timing at the slow corner through the matcher: no failing matcher endpoint in r03
     - r01, `matcher`. r04 adds the carry-save score rotation.
   * - DR-13
     - Each parity select of the reorder reaches 512 select pins, tap selects 120 to 480, each weight bit 66, each
       alpha bit 33. Buffering does not help under a count through buffers, and synthesis merges plain copies.
     - medium
     - Replicated registers kept through synthesis in the RTL, at most 24 leaf pins each, included in the cell
       estimate.
     - post-placement fanout report: none over 24 in r06, 2 in r08 (coefficient port request registers), largest
       24 in r09
     - r02 keeps the replicas through synthesis (`flow/synth_keep.tcl`). r03, r04 and r06 add replicas in
       the RTL, and r09 replicates the coefficient request (RTL `2e39b83`).
   * - DR-14
     - Trunk of about 165 um (55 ps) plus about 300 ps for a 52,000-cell LVT tree gives about 355 ps against 350.
     - medium
     - SLVT clock buffers (about 700 cells, inside the SLVT cap), clock wire RC estimated on M5 and M6, separate
       trunk and tree budgets.
     - insertion and skew report at the slow corner: r08 routed 426.3 ps insertion (over the limit), 78.3 ps skew,
       r09 routed 317.4 ps and 56.4 ps
     - r05, first trees (`flow/clock_tree.tcl`). r08 moves late port registers up their branch
       (`flow/port_registers.tcl`). r09 meets the limit with the structure of DR-20.
   * - DR-15
     - Read as width to height, 162 x 227 um is 0.71:1, and the silhouette table would fit lying down.
     - medium
     - No change. The floorplanning tools and the flow define aspect ratio as height over width, the table stays
       upright with its pins on their usual layer, and the west edge gets room for its 329 pins. The reading is
       stated in the specification and the outline is locked as width and height.
     - floorplan check, which measures height over width
     - r01, `flow/floorplan.tcl`. The outline is locked from r06.

Second review of the plan
-------------------------

A second reading of the plan against the requirements raised four more cases. Each was turned into a directed
bench part and run on the design as it stood (RTL `60ffb9a`) before any change.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 25 18 16

   * - Id
     - Failing case
     - Result
     - Fix
     - Covered by
     - Run and place
   * - DR-16
     - An early `veh_tuser` flushes the cache while the DMA has accepted a request but sent no beat. The restarted
       frame requests another tile and opens its fill, and the old tile's 256 beats, which arrive first, would be
       written as the new tile. The tail of an overlong tile, arriving after the retry request, is the same case.
     - already handled
     - None. Every request accepted before a flush or a failed tile is counted as stale, and stale tiles are
       dropped through `tile_tlast` before a fill takes a beat (DR-9).
     - bench part `tile_cancel` of run `tile_errors`
     - r07, bench part `tile_cancel` (no RTL change)
   * - DR-17
     - A bilinear tap at the source's right or bottom edge (u = 1279.5 on a 1280-pixel source) lies in a tile
       column that does not exist, so the request hangs the stream or reads unrelated memory, and on a 4096-pixel
       source it wraps to column 0.
     - already handled
     - None. `cfg_src_tiles_x` and `cfg_src_tiles_y` give the source size, every coordinate is clamped to one
       pixel inside the last column and line before tiles are formed, and a tile at or beyond the size in force
       when the request is made is never requested. The interface now states that the DMA needs no padding.
     - bench part `source_edge` of run `geometry`, with the DMA model rejecting any request outside the source
     - r07, bench part `source_edge` (no RTL change)
   * - DR-18
     - Tile tags held only the tile column and row and survived the frame boundary, so a new trailer image was
       never fetched for tiles that stayed resident, and the trailer view froze. A flush reloaded the same tags.
     - fixed
     - The cache drops its tags when the last entry of a frame is admitted and at every flush, so each frame
       fetches its tiles afresh. The resident tags are gone. The DMA may switch source buffers once the last
       vehicle beat of a frame has been accepted.
     - bench part `source_change` of run `silhouette`, which fails on `60ffb9a` and passes after the fix
     - r07, `tile_cache` (RTL `fc3de44`)
   * - DR-19
     - A reset of one domain clears bridge data that the other domain is still sampling. The held address and data
       have no reset, so `hresetn` was safe, but `rst_n` cleared the error flag of a finished access while its
       acknowledge was still crossing, so a refused silhouette write could be answered OKAY.
     - fixed
     - Only the request, the acknowledge and control state are reset. The error flag holds through a core reset,
       like the read data, which never had a reset.
     - bench part `reset_bridge` of run `reset_both`, a sweep of the reset against the transfer, which fails on
       `60ffb9a` and passes after the fix
     - r07, `reg_file` error flag (RTL `fc3de44`)

Clock distribution after r08
----------------------------

The clock and IR reports of r08 raised four more cases, and r09 acts on them. The r08 figures below are in the r08
run record.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 25 18 16

   * - Id
     - Failing case
     - Result
     - Fix
     - Covered by
     - Run and place
   * - DR-20
     - `clk` insertion is 426.3 ps against 350. The trunk takes 109.4 ps against its 70 ps budget, through four
       repeaters that the clock net repair sized and placed on the way to a root near the centre of the core, and
       the tree behind it takes up to 316.9 ps against 280 (r08).
     - medium
     - `clk` is distributed by a structure placed by script from the floorplan: a spine of BUFx16f SLVT repeaters
       about every 150 um from the port, a BUFx24 hub, 8 BUFx24 branch buffers and taps of at most 10 cells, on
       double-width M6/M7 and outside the wire-length repair. The tree builder works only below the taps and adds
       no delay buffers. The budget is split by stage and distance in the plan.
     - clock report by region and level (`make clock-report`), sign-off clocks check
     - r09, `flow/clock_tree.tcl`, `flow/clock_tree_repair.tcl`
   * - DR-21
     - The clock pins of the tile banks, the silhouette table and the template store sit at the north end of
       each macro, away from the clock port on the south edge. The macro clock pins arrive between 355.0 and
       407.5 ps (r08).
     - medium
     - Each macro is oriented with its clock pins facing the clock port: tile banks [1] R180 and [3] MX, the
       silhouette table MX and the template store MX. The floorplan check's macro rows require these orientations.
     - macro rows of the clock report and of the floorplan check, sign-off macros check
     - r09, `flow/macro_place.tcl`, `scripts/check_floorplan.tcl`
   * - DR-22
     - Port registers are judged against the mean of all 661 and reached through long branch nets, so late ones had
       to be moved up their branch or given a buffer after the tree (25 of 661 late by up to 89.2 ps in r07, 23
       buffers in r08).
     - high
     - Not built as own groups. With the structure of DR-20 every sink lands within 56 ps at the tree stage, and
       the 662 port registers land within 22.4 ps of their mean without any move or buffer (r09), so the pass after
       the tree stays only as a guard. Gated port registers are never moved by it.
     - port register rule of the sign-off clocks check (44 ps from the mean)
     - r09, `flow/port_registers.tcl` unchanged
   * - DR-23
     - The VDD drop of 2.65% sits at one row segment at (42.8, 227.1) um beside the northwest register files,
       which holds two clock trunk buffers (`wire6559`, `delaybuf_9_clk`) and drops 18.5 mV while the rows beside
       it drop about 1 mV (r08).
     - medium
     - The cause was the grid, not the clock cells: the macro grid's halo cut the core straps and pdngen dropped the
       rail's via stacks (PDN-0195). The macro grid now claims the outline only, and the floorplan check requires
       every M2 rail point within 5.4 um of a stack, so every row segment between macros reaches straps. Clock
       gates are placed among their registers by the placer and taps drive at most 10 cells, so they are not
       gathered under one strap crossing.
     - sign-off IR check with the bump sources, `grid_rail_reach` row of the floorplan check
     - r09, `flow/pdn.tcl`, `scripts/check_floorplan.tcl`

Review of the revised clock distribution
========================================

The revised clock section of the plan was given one review pass before its first full run, from the requirements
and that section alone, looking for faults against the budgets. Its findings and what was done with them:

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Id
     - Failing case
     - Severity
     - Disposition
     - Run and place
   * - CR-1
     - The built structure reads 361 ps at its latest sink at the tree stage, over the 350 ps limit, and the 37 ps
       that r08 gained from routing need not carry over to a double-width trunk.
     - high
     - Eight branch buffers in place of four, so that no tap is far from its branch. The clock report reads late
       arrivals with the SDC's 5% late derate, which is conservative, and the routed figure decides.
     - r09, `flow/clock_tree.tcl`, run record
   * - CR-2
     - The budget line to the farthest tap (130 ps) leaves out the delay of the trunk's own four or five buffer
       stages, so its 80 ps margin does not exist.
     - high
     - Budget rewritten by stage and distance: 210 ps to the farthest tap, 120 ps below it, 20 ps of margin.
     - r09, plan, `scripts/clock_report.tcl`
   * - CR-3
     - The port register pass could lift a gated register above its clock gate.
     - high
     - Not a fault of the built flow: the pass moves only registers whose clock comes from the port through
       buffers alone, so a gated register is never moved. In r09 the pass moved nothing.
     - r09, `flow/port_registers.tcl`
   * - CR-4
     - Scan links between branches see the skew between them, and hold repair must cover it.
     - high
     - Chains are regrouped by clock net from the latest arrival to the earliest, so a link between branches
       launches no earlier than it captures. Scan links across branches took 282 hold buffers at the tree stage
       of r09 against 1,514 in r08. Shift-mode hold is judged by sign-off.
     - r09, `flow/scan_reorder.tcl`, `scripts/hold_cells.tcl`
   * - CR-5
     - Macros sit one buffer below their tap and are clocked earlier than their registers, which costs setup on
       register-to-macro paths and must still meet the macros' 50 ps input hold at the fast corner.
     - medium
     - Kept on purpose for the input hold. Setup and hold at every macro pin are judged by sign-off at every
       corner. Macro inputs are the largest class of hold buffers in r09 (557 at the tree stage).
     - r09, sign-off slack check
   * - CR-6
     - Spine segments of 150 um are outside the wire-length repair and could break the clock slew limit.
     - medium
     - A repeater sits at the port. Clock slew at every clock pin and the slew of every net are judged by sign-off.
     - r09, sign-off clocks and electrical checks
   * - CR-7
     - Clock gates clocked up to 105 ps ahead of their registers shorten the path to their enables.
     - medium
     - Gating checks are judged by sign-off at every corner. No change.
     - r09, sign-off slack check
   * - CR-8
     - Double spacing on M4 and M5 for the trunk could cost tracks in the channels between macros.
     - low
     - Global routing of r09 had no overflow (M4 11.9%, M5 17.7% used). No change.
     - r09, global route report
   * - CR-9
     - `hclk` has no latency, skew or slew target of its own.
     - low
     - `hclk` keeps the builder's tree. The clock report gives its insertion and skew, and sign-off judges its
       slew and its crossings. No change.
     - r09, clock report
   * - CR-10
     - A macro is clocked from its region's tap, so turning its clock pin toward the port saves little, and MX
       reverses the template store's data pin order.
     - low
     - Kept. With the pins facing the port the macro buffers sit nearer the spine and the branch buffers, and the
       pin channel rule still holds. The data nets' routing is judged by global route overflow and DRC.
     - r09, floorplan check, global route report

Review of the power recovery (release 1.2)
==========================================

The plan's section on the power recovery of release 1.2 was given one review pass before its first run. Its
findings, each with what was done and the run that covers it:

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 25 18 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run and place
   * - DR-24
     - A gate beside each macro pin, fed from the pin's old point, adds about 10 ps at the fast corner to all
       twelve pins, and each of about 1,100 macro inputs then needs one more hold buffer in channels sized for
       five a pin.
     - high
     - The gate takes the place of release 1.1's macro buffer at its region's gate level, sized to its one pin
       (ICGx3 SLVT on a single pin, ICGx2 SLVT on each register file pin), so each pin stays one cell below its
       tap. A pin deep in a channel keeps its gate beside it (the four tile banks and the line buffers), since the
       nearest point outside the channel would add tens of ps of wire. At the tree stage the tile bank pins came
       9 to 10 ps later than in r14 (the tap above them came 7.5 ps later), the register file pins 5 to 7 ps
       earlier, and the macro inputs took 545 hold buffers against 572 in r14.
     - `make macro-gates` (pin arrivals at the slow corner, macro-input hold at the fast corner), hold cells by
       class (`scripts/hold_cells.tcl`), sign-off slack check
     - r15, `rtl/sram_*.sv`, `rtl/regfile_*.sv`, `flow/clock_tree.tcl`
   * - DR-25
     - Skew is 79.5 ps in r14 between the coefficient read registers (329.9 ps) and the tile cache's fill
       registers (250.4 ps); gating the macros moves no early sink later, so skew stays over the 75 ps of the
       margin.
     - high
     - After the tree, each register branch whose earliest sink comes more than 50 ps ahead of the latest gets a
       BUFx2 SLVT at its clock input (`flow/clock_tree_repair.tcl`, EARLY SINKS). 50 ps at the tree stage allows
       for r14's growth from 63.0 ps there to 79.5 ps routed. Macro gates are left as they are (DR-24). In r15
       five branches got the buffer (the four future-tag groups of the tile cache and the source-size registers of
       the register file), and the spread at the tree stage is 52.8 ps, set by the tile bank pins.
     - clock report (`make clock-report`): skew, earliest and latest sinks
     - r15, `flow/clock_tree_repair.tcl`
   * - DR-26
     - Dropping the keep on flops that are constant or equal to another would strip the replicas of the fanout
       rule, for about 0.4 mW.
     - high
     - The naming keep of release 1.1 stays in release 1.2 (the lever was not taken), so the replicas keep
       theirs.
     - fanout check, rtl check at ``3_3_place_gp``
     - r15, `flow/synth_keep.tcl` unchanged
   * - DR-27
     - At placement the clocks are ideal, so the gate's earlier clock and the skew to its enable register are not
       seen in the enable's slack.
     - medium
     - The enable slack is read after the tree with propagated clocks at the slow corner. At the tree stage the
       least is 277.6 ps (the silhouette table's gate).
     - `make macro-gates` on ``4_cts`` and ``6_final``, sign-off slack check (gating checks)
     - r15, `scripts/macro_gates.tcl`
   * - DR-28
     - A mutant that holds a gate's enable high changes no output, since the macro's own enable blocks the
       access, and the locked bench cannot be given a better test.
     - low
     - No design change. The mutants check's draw holds no mutant on a macro gate's enable in r15. A copy of the
       RTL with all twelve gate enables tied to 1 passes every bench run, as the case says.
     - mutants check (mutants table), bench on the probe copy
     - r15, mutants check

Review of the spare cells and the first metal-only ECO (releases 1.3 and 1.3.1)
===============================================================================

The plan's section on spare cells and the first metal-only ECO was given one review pass before release 1.3's
first run. Its findings, one change to the ECO's logic found while its patch was written (PT-1), and four found
while its layout was built and judged (PT-2 to PT-5). Release 1.4 carries the pass-through rule in the RTL, so
DR-29 and PT-2 to PT-5 now bear on the next metal-only ECO, whose method is kept in ``cdd8213``:

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 25 18 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run and place
   * - DR-29
     - The ECO changes the pins of the nets it taps (``angle_valid``, the latch strobe, a reset copy, the alpha
       clear and the used spares' tie nets). An incremental route destroys and reroutes each such net, and the
       detailed router also moves neighbouring wires and the clock trunks, which run on M6 and M7, so the
       [frozen] layers check on M6 to M9 fails. Lowering the top layer on the routed database stops at the old
       guides.
     - high
     - The ECO is routed in a scratch session from release 1.3's DEF, with every untouched net, the clock nets
       and the existing wiring of each tapped net as special wires. Only the new branches are routed, on M1 to
       M5, and their wiring is spliced back. V5 to V8 are kept with M6 to M9.
     - the ECO configuration's frozen check on M6 to M9 and V5 to V8, its routing and DRC checks
     - r22, release 1.3.1's whole run: the ECO routed on release 1.3 rebuilt in the same run, frozen 14 of 14
       (0 cells added, removed, resized or moved, 18 nets rerouted, M6 to M9 and V5 to V8 unchanged); earlier r19
       on r17's database (frozen 14 of 14, 13 nets). The ECO's prepare, route and splice steps, kept in
       ``cdd8213``. On the rehearsal r20's rebuild the scratch route left two shorts where held wires cover a used
       spare's pin access (PT-5)
   * - DR-30
     - With no delay buffers to match gated and ungated branches, a spare flop that lands among the clock gates
       at a tap is clustered with the gates' clock pins and clocked one gate and one leaf level ahead of the
       registers, about 30 to 60 ps at the slow corner, against a skew margin held at 56.1 ps of 80 in release
       1.2.
     - medium
     - The spare flops hang on the clk port through placement, and the tree step groups them with the ungated
       registers of their region, so the tree builder clusters them with their neighbours and they sit as many
       levels below the tap as those registers. Until r27 they were taken off while the tree was built and hung
       on the nearest ungated register's leaf net, which left spare flops up to 78 um from their leaf buffer and
       those leaf nets at up to 61.3 ps of slew at SS (r27).
     - clock report with the spare flops among the sinks (``make clock-report``), at the tree stage and routed
     - r16, r17 and r28, ``flow/clock_tree.tcl``, ``flow/clock_tree_repair.tcl``
   * - PT-1
     - The plan forces alpha to 0 in ``alpha_gen``, where one alpha value would feed both alpha output registers.
       The tile cache requests tiles only for entries with a nonzero alpha, and admission waits only for those
       fills, so a frame passed through that way would lose its tile requests and fills and change latency,
       against the specification. ``alpha_gen`` also has no single alpha value that feeds both registers.
     - high
     - The clear goes behind the coordinate FIFO, into the clear of ``veh_ingest``'s two stage-one alpha
       registers, which ``use_coord`` already drives (``alpha_enable`` = ``use_coord`` and the flag). The entries,
       requests, fills and admission of a passed frame stay those of a composited one.
     - the patched bench (the ``pass_through`` part and all other runs), the copy's coverage and mutants
     - release 1.3.1's pass-through patch (in the RTL from ``440eeba``), bench on the patched copy, r19 (equiv, rtl
       and gatesim on the ECO database)
   * - PT-2
     - The first cut of the tie net ``spare_06_09_lo`` removed an M3 segment whose two vias stayed joined only
       through a minimum-area patch. Extraction takes no current through a patch, so sign-off's parasitics check
       found the net split in two (``and2_0``'s inputs cut off), while the splice's own check, which counted the
       patch, passed.
     - high
     - Patches join nothing, both when a cut decides what may go and in the splice's open check; a patch goes
       with the pieces under it. The check now finds that split on the first database.
     - the splice's open check on every changed net, sign-off's parasitics check, the ECO configuration's fault of
       a dropped branch
     - r19, the ECO's wire pieces step, kept in ``cdd8213``
   * - PT-3
     - In the scratch design the router spaces a new wire from a held special wire by fewer rules than from a
       routed one: the reset copy's new branch came 20 nm corner to corner from a held M2 wire of ``_001223_``.
       The scratch route reported no marker, and sign-off's routing and DRC checks failed on it.
     - high
     - After each splice the router's own check compares the ECO's window with release 1.3's. A new marker is
       blocked on its layer for another routing round, up to three.
     - the marker step of the ECO's layout (round 1 found the marker, round 2 none), sign-off's routing and DRC
       checks
     - r19, the ECO's rule check and marker steps, kept in ``cdd8213``
   * - PT-4
     - r18, a clean ``make signoff`` of r17's commit, did not rebuild r17's database: the seven early-branch clock
       buffers took other names (the repair script named them in the timer's pin order, which follows memory
       addresses), and 130 cells at global route and 33,174 routed wires differed after it. The ECO's taps were
       found on r18 all the same, but its routing cannot be judged ahead on a database that moves.
     - medium
     - The buffers are named in the order of their cells' names. Two tree stages from r17's placed database then
       gave the same database.
     - two runs of the tree stage from one placed database, compared cell by cell
     - ``flow/clock_tree_repair.tcl``; a whole run that repeats a whole run is open. The rehearsal r20 (a clean
       checkout of ``2685569``) showed a second source: its synthesized netlist differs from r18's in net names
       beyond the source paths, and from the floorplan on 18 tie cells carry other names. The ECO's tap cells and
       nets are the same in r17, r18 and r20.
   * - PT-5
     - On the rehearsal r20's rebuild the scratch route left two shorts after 64 iterations: on M1 between two of
       the ECO's own nets inside the group (``spare_06_09_flop/QN``'s branch and ``spare_06_09_nand2_1``'s output),
       and on M2 between the held ``net5698``, which crosses ``spare_06_09_aoi21``, and the branch to its A1 pin.
       A held wire over a pin leaves no access to it, and the stage routed on M1, which the flow never routes.
     - high
     - The ECO's nets route on M2 to M5 with M1 for access, as the flow's; a scratch route's markers free the
       held nets at them (only nets without M6 and up, ports, macros, clocks or don't-touch), which are routed
       again whole in the next round; a branch's contact with its own net's held wire is not counted; a new
       marker after a splice blocks the held net's shapes near it, 20 nm wider (the corner spacing); a group
       that fails six rounds gives way to the next nearest, up to three.
       Freeing every held net over the used cells up front (31 to 49 nets on r21's rebuild) left 10 to 15 new
       corner spacings against held wires, so nets are freed only at scratch markers.
     - the stage's own checks (marker count, open and short checks on every changed and freed net), the ECO
       configuration's frozen, routing and DRC checks
     - the ECO's prepare, route and splice steps and their make rules, kept in ``cdd8213``; r21's database in working copies (``spare_06_09`` clean in round 4, no new marker, the ECO
       configuration's frozen and routing checks pass); r22, release 1.3.1's whole run, the same four rounds with
       the same nets, no new marker, and the ECO configuration's sign-off passes
