=====================================
Cherimoya-TVC design plan
=====================================

Cherimoya-TVC is the transparent-trailer view compositor of the towing-vehicle camera SoC. It measures the trailer
angle from a small region of interest (ROI) of the rear camera and composites a warped view from the trailer camera
into the vehicle view through the trailer silhouette, so the driver sees through the trailer on the rear-view
display. It is one flat hard macro, `cherimoya_tvc`, on ASAP7 with a core clock of 1.125 GHz (889 ps) and nine SRAM
macros. The plan estimated about 50,000 standard cells, and the block synthesizes to 122,109 (run r09).

This document is the specification. The behaviour of each subsystem is given in its own section below, the ports
and registers in the interface document, the review findings in the design review table, and each release with its
runs in the release history.

Data flow
=========

Tracking runs once per ROI frame:

- `tracker` converts each RGB pixel to luma, finds Sobel edges against a programmable threshold and ORs them into a
  64 x 64 edge patch.
- `matcher` scores the patch against 16 calibrated angle templates over horizontal offsets of plus or minus
  `OFFSET_RANGE` pixels, in a pass of 256 cycles.
- `peak_finder` picks the best bin and a 6-bit fraction from its two neighbours, giving the angle in Q4.6.

Compositing runs on every vehicle beat:

- `homography_interp` interpolates the two calibrated 3 x 3 matrices on either side of the angle, once per frame.
- `coord_gen` computes the projective source coordinate exactly every 16 output pixels and linearly in between, and
  `alpha_gen` computes the alpha ramp across the silhouette edge. Both run ahead of the vehicle stream and fill the
  coordinate FIFO.
- `veh_ingest` admits a vehicle beat when its coordinates are ready, its source tiles are resident and the output
  FIFO has room. `tile_cache` requests and fills the tiles, `tile_fetch` reads a 4 x 4 source window, `bilinear`
  filters two pixels, `blend` mixes them into the vehicle pixels and `out_stage` drives the output stream.

The angle measured on ROI frame N warps vehicle frame N+1. It is latched when the last beat of vehicle frame N is
admitted, and the matrix is interpolated and the coordinate FIFO primed during vertical blanking.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
     - Planned cells (estimate)
   * - `ahb_slave`
     - `hclk`
     - AHB-Lite protocol, decode, wait states, error response
     - 800
   * - `cdc_bridge`
     - both
     - four-phase request and acknowledge, qualified address, data and read data
     - 700
   * - `reg_file`
     - `clk`
     - control and status, geometry, threshold, 16 x 9 coefficients, template and silhouette staging
     - 9,000
   * - `tracker`
     - `clk`
     - skid buffer, luma, Sobel, pooling, edge patch writes
     - 3,500
   * - `matcher`
     - `clk`
     - 256-cycle pass, AND-popcounts to carry-save, score accumulators
     - 14,000 at 4
   * - `peak_finder`
     - `clk`
     - best bin and offset, fraction by a short sequential divider
     - 1,200
   * - `homography_interp`
     - `clk`
     - 9 coefficients interpolated once per frame, one shared multiplier
     - 1,500
   * - `coord_gen`
     - `clk`
     - exact coordinate every 16 pixels, Newton reciprocal, linear steps, coordinate FIFO
     - 5,000
   * - `tile_cache`
     - `clk`
     - four slots, tags, request port, fills with a `tlast` check
     - 1,200
   * - `tile_fetch`
     - `clk`
     - quad addresses, four bank reads, parity-bank reorder
     - 3,000
   * - `bilinear`
     - `clk`
     - two pixels x three components, horizontal then vertical lerp
     - 4,500
   * - `alpha_gen`
     - `clk`
     - silhouette prefetch, alpha ramp
     - 1,000
   * - `blend`
     - `clk`
     - alpha mix, round, saturate
     - 2,000
   * - `veh_ingest`, `out_stage`
     - `clk`
     - skid buffer, admission, output FIFO and port registers
     - 2,000

The units are grouped in four subsystems: `host_interface` (`ahb_slave`, `cdc_bridge`, `reg_file`), `tracking`,
`coord_path` (`homography_interp`, `coord_gen`, `alpha_gen`) and `pixel_path` (`veh_ingest`, `tile_cache`,
`tile_fetch`, `bilinear`, `blend`, `out_stage`). Memories, clock gates and synchronisers sit behind the wrappers
`sram_tile_bank`, `sram_template_store`, `sram_silhouette`, `regfile_line_buffer`, `regfile_edge_patch`,
`clock_gate`, `cdc_sync` and `reset_sync`.

Memories
========

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Use
   * - Tile banks
     - `fakeram_256x128`
     - 4
     - bank {quad row parity, quad column parity}, address {slot, quad row / 2, quad column / 2}
   * - Template store
     - `fakeram7_256x256`
     - 1
     - one row of four 64-bit templates per word
   * - Silhouette table
     - `fakeram7_2048x39`
     - 1
     - two copies of 1024 lines
   * - Luma line buffers
     - `fakeregfile_128x64`
     - 2
     - eight luma pixels per word, 1024-pixel lines
   * - Edge patch
     - `fakeregfile_64x64`
     - 1
     - one 64-bit patch row per word

The macros have only a typical timing view (218 ps clock to output, 50 ps setup and hold). We time them with a 10%
derate, and every figure that rests on them is an estimate. Their read data is registered before any wide logic.

Each macro clock pin has a `clock_gate` of its own inside the memory's wrapper (from release 1.2). The tile banks,
the template store and the silhouette table are clocked on their chip enable (a read or a write), and each register
file's write clock on its write enable and its read clock on its read enable. A gate's enable is the net that
drives the macro's own enable pin, so it adds no logic level and no cycle, and the macro does in function mode what
it did with a free-running clock: with the enable low it neither reads nor writes, and its read data holds. The
gates' test enable is `scan_en`, as for every other gate, so in `shift` mode every macro is clocked on every edge,
as in release 1.1. Its enables then follow the shifting registers, so a macro may read or write any address during
a shift, and its contents are not kept across a shift. The power that this saves is given under Power grid and IR
drop below.

Latency budget
==============

Latency is counted in `clk` edges from a vehicle beat accepted at the port to the composited beat valid at the
port, with tiles resident and no stall. The limit is 14.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - input register
   * - 1
     - admission, coordinates and alpha popped, bank addresses registered
   * - 2
     - SRAM read
   * - 3
     - SRAM data registered
   * - 4
     - parity-bank reorder to eight taps
   * - 5, 6
     - horizontal lerp
   * - 7, 8
     - vertical lerp with rounding
   * - 9, 10
     - blend multiply, round, saturate
   * - 11
     - output FIFO (bypassed when empty)
   * - 12
     - output port register

This leaves two edges of margin. Coordinates, residency and alpha are computed ahead of the beat and never sit on
this path.

Credits
=======

The output FIFO is fed by a pipeline that never stalls. A beat is admitted only against a credit, and a credit
returns when the FIFO pops a beat. The credit count is the number of beats that can be in flight between admission
and the FIFO (ten stages, edges 1 to 11) plus the credit return latency (two cycles), so 12 credits, and the FIFO
holds at least 12 entries. With this count the pipeline sustains one beat a cycle with `out_tready` high, and once a
stall ends the FIFO drains to empty, so the latency returns to its minimum. A larger count would let the FIFO keep
beats after a stall and add their number to the latency for the rest of the line.

Clocks, resets and test
=======================

- `clk` drives all nine macros and every unit except `ahb_slave` and the `hclk` half of `cdc_bridge`. `hclk` is
  asynchronous to it. The only crossings are the bridge's request and acknowledge (two-flop `cdc_sync`), its
  qualified data, and the two reset inputs.
- `rst_n` is asynchronous at the pin. It passes the two-flop `reset_sync` in the core domain and then acts as a
  synchronous reset. `hresetn` is a synchronous input timed against `hclk`. No flop has an asynchronous reset.
- Clock gating uses the `clock_gate` wrapper (ICG cell) on every register group with a natural enable and, from
  release 1.2, on each macro clock pin (Memories). Its test enable is `scan_en`.
- Full scan: after synthesis every flop is replaced by an SDFH scan flop (inverting output). Sixteen chains are
  stitched by location, one clock domain per chain, and no chain ends on a synchroniser's first stage.
- Modes: in `func`, `scan_en` and `test_mode` are 0. In `shift`, both are 1 and both clocks run at 10 ns from their
  own ports.

What each reset alone does, and each reset's minimum length, is given in the interface document.

Floorplan
=========

Outline
-------

The core has height : width = 1.4, which is the aspect ratio as the floorplanning tools define it, and is sized for
54% utilization at the start:

   core area = (standard-cell area after synthesis + 12,594 um2 of macros) / 0.54

At the planned 7,300 um2 of standard cells this is 36,900 um2, about 162 um wide and 227 um tall. A tall core also
fits the 166.6 um silhouette table upright and gives the west edge room for its 329 pins. The outline is fixed at
RTL freeze and then locked as width and height. The measured figures are in the run records.

At RTL freeze (`60ffb9a`, run r06) the core is 182.25 x 255.15 um at 54.0%, and this is the outline we lock. The
fixes of the second plan review (RTL `b61a8ad`, run r08) gave the same outline from 12,531 um2 of standard cells.
r09 sized its core from a synthesized area that its replicas had grown, and the outline grew by 0.2 um in each
direction. `CORE_WIDTH` and `CORE_HEIGHT` now give the locked core directly, with a die of 186.57 x 259.47 um
(48,409 um2 on a floorplan, run r09).

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - South strip, along the AHB pins
     - `ahb_slave`, `cdc_bridge`, `reg_file`
   * - Southwest to centre, beside the tile and vehicle pins
     - the four tile banks in two facing pairs (left pair mirrored so the pins face right), `tile_fetch` and
       `bilinear` in the channel between them, `tile_cache`, `veh_ingest`
   * - East edge, lower two thirds
     - silhouette table with its pins facing west, `alpha_gen`, `blend` and `out_stage` against its pin edge
   * - Northwest, beside the ROI pins
     - `tracker` with the two line buffers and the edge patch, pins facing the logic
   * - North edge
     - template store with `matcher` against its pin edge, then `peak_finder`, `homography_interp` and
       `coord_gen` towards the centre

Every macro pin edge faces the logic it serves, with a channel for about five hold buffers per pin. Macros keep a
halo and sit flush with the core edge where they touch one.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - West, north part
     - ROI stream
     - 100
   * - West, middle
     - tile request and tile stream
     - 165
   * - West, south part
     - vehicle view
     - 64
   * - East
     - composited view
     - 64
   * - South
     - AHB-Lite with `hclk` and `hresetn`, scan
     - 126
   * - Southwest corner
     - `clk`, `rst_n`
     - 2

Clock tree
==========

`clk` enters at the southwest corner and the farthest sinks, the matcher's north flops and the template store, lie
about 365 um of Manhattan distance from the port. A route through the middle of the core is no longer than a direct
one to those sinks, so the distribution is placed by a script (``flow/clock_tree.tcl``) from the floorplan and the
placed cells, and the tree builder works only below it:

- The port drives a spine of BUFx16f SLVT repeaters about every 150 um, east along the south strip and north to a
  BUFx24 hub near the middle of the core.
- The hub drives a BUFx24 branch buffer for each part of a 2 x 4 grid that holds taps (7 in r28), each at the
  centre of its taps.
- The core is cut into 4 columns and 8 rows. Each region's clock gates, register group buffers and macro buffers
  hang on BUFx16f taps, at most 10 cells to a tap, each tap at the centre of its cells.
- Ungated registers, spare flops among them, are split by halves into groups of at most 96, each with a BUFx4 SLVT
  group buffer, so that gated and ungated registers sit the same number of levels below a tap and no delay buffer
  matches them.
- The tree builder clusters at most 20 sinks within 30 um on a leaf buffer. Leaf nets route on M2 and M3, where 30
  sinks within 50 um reached the 60 ps slew limit (r27).
- Every clock gate is an ICGx2 SLVT. A gate with more than 128 registers behind it (the matcher's accumulator and
  the peak finder's candidate and height gates) hangs on the nearest branch buffer.
- Each macro clock pin has its own clock gate (from release 1.2; a BUFx4 SLVT for both pins of a macro before),
  beside the pin on its region's tap, so the macros are clocked a little ahead of their registers, which eases
  their 50 ps input hold. The gate is an ICGx3 SLVT on a single pin and an ICGx2 SLVT on each register file pin,
  near the buffer's delay on those loads. It stands outside any row segment bounded by macros if a point there lies
  within 20 um on a wire that crosses no macro, else beside its pin: the tile banks' and line buffers' pins lie deep
  in their channels.
- After the tree, a register branch whose earliest sink comes more than 50 ps ahead of the latest sink gets a
  BUFx2 SLVT ahead of its gate or group buffer (``flow/clock_tree_repair.tcl``), in up to three rounds, unless more
  than a third of the branches are that early. Skew is set by the earliest sinks, so this is where its margin comes
  from; the 50 ps at the tree stage allow for r14's growth from 63.0 ps there to 79.5 ps routed.
- Spine, hub and branch nets get double width on M7 and double spacing on M4 to M7; after routing a routed ECO
  draws their M7 wires at M7's own width (``flow/eco_trunk_width.tcl``), since the deck forbids M7 wires at an even
  multiple of the minimum width (M7.W.3, r28). They are not in the builder's net list, and the builder runs
  without its long-wire repair, which cut the hub's net into three repeated parts and left one branch a repeater
  ahead of the other six (r27). In r09 they had double width on M6 too, which broke the rule against even
  multiples of the M6 width (M6.W.3) at two points.

The tree builder gets the group nets and the register clock gates' outputs. Buffers of the structure are kept out of the
macros and their halos. Clock gates are placed by the placer among their registers, and the grid rule below gives
every row segment between macros a strap at both ends, so a tap in such a segment adds no IR hot spot.

The silhouette table and the template store are placed MX and the upper tile banks are flipped in y, so the
fakeram clock pins at the top of their pin edges face the port and the four bank clock pins sit together.

Budget
------

The insertion delay limit of 350 ps is split by the distances of this floorplan and the stages on the path to the
latest sink:

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - Budget
   * - Port to the farthest tap input
     - four buffer stages (port repeater, spine repeater, hub, branch) at about 25 ps, and 365 um of wire at about
       0.3 ps/um on double-width M6/M7
     - 210 ps
   * - Tap, clock gate or group buffer, and local levels
     - tap 25 ps, clock gate or group buffer 25 ps, two builder levels over at most 50 um 70 ps
     - 120 ps
   * - Margin
     -
     - 20 ps

A first split (130 ps to the farthest tap, 140 ps below it, 80 ps of margin) left out the delay of the trunk's own
buffers, so its margin was not there. Only 20 ps is left, so the routed figure decides.

Skew must stay at or below 80 ps. Port registers must land within 5% of the period (44 ps) of their mean clock
arrival. After the tree, a last pass moves each port register that arrives more than 22 ps late up its branch and
gives each one that arrives more than 22 ps early a buffer of its own. `hclk` enters on the south edge beside the
AHB pins, serves only the AHB side of the bridge and is left to the tree builder.

Candidates
----------

Each candidate was built on the r08 placement and judged by the clock report at the tree stage (slow corner, late
arrivals, clock wires estimated on single-width M5 and M6). The first row is the tree stage of r08 itself (run r08).
The other rows are trial builds made for this plan, which have no run record, so they are estimates from the plan.
The estimate overstates the double-width trunk, and r08 read 37 ps less routed than at this stage.

.. list-table::
   :header-rows: 1

   * - Structure
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - r08, builder's tree from a root at the centroid
     - 374
     - 407
     - 463
     - 89
   * - Spine, hub, branches, one tap per region of a 4 x 4 grid, taps in the builder's list
     - 315
     - 370
     - 414
     - 98
   * - 4 x 8 regions, taps outside the builder's list
     - 287
     - 353
     - 427
     - 140
   * - As above, clock gates ICGx2 SLVT and group buffers BUFx4 SLVT
     - 287
     - 330
     - 397
     - 110
   * - As above, at most 16 cells to a tap
     - 289
     - 324
     - 370
     - 81
   * - At most 10 cells to a tap, BUFx24 hub and branches
     - 298
     - 333
     - 372
     - 74
   * - Clock gates over 128 registers on the branch buffers
     - 302
     - 330
     - 361
     - 59

With the macros oriented as above, the placement changed and a trial of the same structure read 284, 334, 378 and
94 ps (an estimate from the plan), with the taps far from their quadrant's branch buffer 35 ps late. The built
structure therefore has eight branch buffers in place of four. In r09 it read 286, 318, 342 and 56 ps at the tree
stage and 261, 294, 317 and 56 ps routed. Its mean path is 214 ps of trunk (67%), 24 ps of tap and 79 ps of local
levels at the tree stage, and 191 ps (65%), 24 ps and 80 ps routed, so the trunk is where the stages differ most
(run r09).

Scan chains
===========

The sixteen chains are stitched by location after global placement, up the west half of a column and down its
east half, so that every link is a few microns long. Once the tree is built, neighbours on different clock
branches need hold delay on their link, so each chain is regrouped by the clock net of its flops, and the groups
run from the latest clock arrival to the earliest. A link between groups then captures no later than it launches.

Every link is driven by the QN output of SDFHx1, which has no stronger twin, and a link between groups can cross
the core. Such links broke the slew limit in r09 (five SI pins up to 377 ps against 320), so the regrouping takes
the latest group that starts within a bound, and the nearest group only where none does. The bound is the link
length at which SDFHx1 reaches the SI pin's limit at the slow corner (``scripts/scan_link_bound.py``):

- The driver's transition comes from the Liberty tables of SDFHx1_ASAP7_75t_L (slow corner), the worse of rise
  and fall at any clock slew. It reaches 320 ps at 27 fF.
- The wire is the platform's signal estimate (32.3 ohm/um, 0.173 fF/um) over 1.25 times the Manhattan length.
  Its resistance adds ln 9 times its Elmore delay to the far end in quadrature.
- The flop's own functional load is 12 fF, the 99th percentile over all scan flops at the tree stage
  (pin capacitance plus the estimated wire of the functional net), read on r09's placement with this tree.

This gives 66 um. The factor of 1.25 on the wire is the one that brings the model to sign-off's reading of r09's
two worst links, each with two functional pins of about 2 fF (374 and 379 ps modelled, 377 and 363 ps read, with SLVT drivers after the
ECO). It stands for the routed detour and for the extracted capacitance above the platform's estimate.

The first link, from the ``scan_in`` buffer, and the last, into the chain's fixed last flop, can still be longer.
Those get BUFx2 repeaters spaced evenly along the link, so that no piece exceeds the bound.

The last repair before routing judges slew on global-route parasitics. r09's five pins over the limit read 17 to
23% more after routing than at that stage, so that repair aims 20% below the Liberty limits
(``flow/global_route_pre.tcl``).

Spare cells
===========

From release 1.3 the base layout carries spare cells, so that a small change of function after the base layers
are fixed can be made in metal. A typical fix found late (a missing qualifier, a forced value, one more state bit)
needs one register and a handful of two-input gates near the logic it changes, plus a buffer or two for hold.
Each group therefore holds:

================  ======================  =====
Cell              Master (LVT)            Count
================  ======================  =====
Inverter          INVx1                   2
NAND2             NAND2x1                 2
NOR2              NOR2x1                  2
AND2              AND2x2                  2
OR2               OR2x2                   1
AOI21             AOI21x1                 1
OAI21             OAI21x1                 1
XOR2              XOR2x2                  1
Buffer            BUFx2                   1
Scan flop         SDFHx1                  1
Tie low, high     TIELOx1, TIEHIx1        2
================  ======================  =====

That is 16 cells and 1.62 um2 a group. XOR2x2 is the smaller of the two XOR2 sizes (0.594 against 0.648 um
wide). The flop is the SDFHx1 that every register of the design uses, so a spare register keeps full scan.

The groups stand on a grid of 12 columns and 17 rows over the locked core, 15.19 x 15.01 um tiles, one group in
every tile that holds standard-cell rows. A site then lies at most half a tile's diagonal (10.7 um) from its
tile's group, so a fix anywhere finds two or three groups within 25 um. Of the 204 tiles, 177 hold rows: the
macros cover the rest. The estimate of about 150 groups counted only tiles mostly clear of macros, but the
tiles beside the tile banks' east edges hold a sliver of rows (7% of the tile), and without a group there those
sites would lie up to 11.6 um from the next group (measured at the group points before legalisation). In r17
the largest distance from a row site to a group is 10.84 um. 177 groups are 2,832 cells and 286.5 um2, 2.3% of the
cell area at the floorplan and 0.6 points of core utilization. Utilization is still judged at the floorplan (54%), before
the spares exist.

Placement and connection (``flow/spare_cells.tcl``, after global placement and before the chains are stitched):

- A group aims at the centroid of its tile's row area and goes to the nearest row point at least 2 um inside its
  row piece, in two rows of cells centred on that point. The legaliser moves the cells onto free sites.
- Names are ``spare_<column>_<row>_<cell>``, so later scripts find the spares by the prefix.
- The group's TIELO ties the inputs of the inverters, buffer, XOR2, NAND2, AND2 and AOI21 and the flop's D. Its
  TIEHI ties the NOR2, OR2 and OAI21 inputs. Gate outputs float.
- Gates, ties and the tie nets are dont_touch, so repair and buffer removal leave them. The flop is not, because
  the tree builder stops on a dont_touch flop. The routed hold ECO swaps a spare flop like any flop where it
  launches a chain link under the hold target, since a metal-only change uses the flop by function.
- The flop's SE is on ``scan_en``, and its SI and QN are stitched into the chain of its column like any other
  flop (about 12 spares a chain).

The flops hang on the ``clk`` port through placement, so that placement times their chain links. The tree step
groups them with the ungated registers of their region, so that the tree builder clusters each with its neighbours
and it sits as many levels below its tap as they do, not with the clock gates at a tap (DR-30).

Power grid and IR drop
======================

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps and a wide M8 and M9 mesh that carries
nothing else. The block's supply pins are its M9 straps. Macro grids reach the macros' M4 supply pins through M5
straps.

The static IR drop limit is 2% per rail, judged at the power of the sustained workload with the specification's
power for each macro added:

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate
   * - Standard cells, about 55,000 at 0.4 fJ per cell per cycle, 1.125 GHz
     - 25 mW
   * - Six large macros (256x128, 256x256, 2048x39) at 3 mW
     - 18 mW
   * - Three small macros at 1.5 mW
     - 4.5 mW
   * - Total
     - about 48 mW, 1.3 W/mm2 on average, about 2 W/mm2 over the tile banks

The drop is judged with the supply fed where the SoC's bumps land, not along whole straps. We assume a 50 um bump
pitch for each rail, with the VDD and VSS arrays offset by half a pitch, each bump a 16 um pad on the M9 straps under
it. At 0.7 V the total current is about 68 mA, about 6 mA for each of the twelve bumps per rail that fall on the
core.

As built in r08, M7 straps of 0.544 um stand every 5.4 um per rail pair, and M8 and M9 straps are 1.98 um wide every
6 um, across the whole core rather than over the tile banks only. The corner farthest from a VSS bump set the drop
with narrower straps (3.67% in r06, 2.18% in r07) and passes with these (1.93%).

VDD dropped 2.65% in r08 (18.5 mV at wire6559), at two clock trunk buffers in the top row below the edge patch's
halo. Their rail, at y 227.07 um, runs from the near line buffer's halo (x 41.04 um) to the template store's. The
VDD straps on M5 that cross it below the edge patch were cut by the macro grid's halo and ended short of the
enclosure that the rail's via stacks need, so pdngen removed those stacks (PDN-0195). The nearest stack left on the
rail was 15.6 um away. On VSS, the straps over the silhouette table started just above the first rail past its halo
(y 191.16 um), which then lay 25.4 um from a stack. VSS still passed in r08 (1.93%). The rail figures are those of
the floorplan check on the r08 floorplan (run r08).

The macro grid now claims the macro outline only, so the core straps run through the halo up to the macro edge.
Every M2 rail must have each of its points within one core strap pitch (5.4 um) of a via stack to M5, and the
floorplan check holds every rail to that:

.. list-table::
   :header-rows: 1

   * - Grid
     - Rails beyond 5.4 um
     - Farthest point from a stack
   * - r08 floorplan
     - 1 VDD, 328 VSS
     - 15.61 um (VDD), 25.35 um (VSS)
   * - r09 floorplan, macro grid without halo
     - none
     - 4.81 um (VDD), 4.62 um (VSS)

r09, the first full run with this grid, gives 1.38% on VDD and 1.95% on VSS, both estimates for the reason given
below.

The drop analysis takes each macro's Liberty power and adds the specification's figure for it. The Liberty views
of the fakeram and fakeregfile macros charge 3.0 mW of internal power for each clock pin at 1.125 GHz, and the
register files have two clock pins. So the macros count 60.0 mW instead of the 22.5 mW of the estimate, while the
standard cells draw 22.7 mW against 25 mW, and the workload draws 82.8 mW where 48 mW was planned. The clock
network (tree buffers and clock gates) takes 42% of the standard-cell power. In r09 the clock distribution of this
plan raised the clock network to 17.1 mW. The figures come from the sign-off power reports of r08 and r09 (their
run records), and they are estimates, because the memories have abstract power views:

.. list-table::
   :header-rows: 1

   * - Part
     - r08 workload
     - r09 workload
   * - Clock network
     - 9.6 mW
     - 17.1 mW
   * - Registers
     - 10.2 mW
     - 10.4 mW
   * - Other standard cells
     - 3.0 mW
     - 3.5 mW
   * - Macros, Liberty
     - 37.5 mW
     - 37.6 mW
   * - Macros, specification
     - 22.5 mW
     - 22.5 mW
   * - Total
     - 82.8 mW
     - 91.1 mW

Release 1.2 gates each macro clock pin on its own enable (Memories, above), which removes most of the macros'
Liberty clock-pin power: a pin now sees only the edges of its macro's accesses, 0.3% to 20.3% of the cycles in the
workload. The other levers of the power recovery were weighed on r14's report and not taken: the register groups
with an enable that are still clocked every cycle are worth at most about 1 mW, and dropping the naming keep about
0.4 mW, against a goal of at most 81.0 mW that the macro gates meet alone. Sign-off power at the workload, from
the power reports of r14 and r15 (their run records; estimates, as above):

.. list-table::
   :header-rows: 1

   * - Part
     - r14 workload
     - r15 workload
   * - Clock network
     - 16.3 mW
     - 16.1 mW
   * - Registers
     - 10.5 mW
     - 10.5 mW
   * - Other standard cells
     - 3.2 mW
     - 3.2 mW
   * - Macros, Liberty
     - 37.6 mW
     - 5.2 mW
   * - Macros, specification
     - 22.5 mW
     - 22.5 mW
   * - Total
     - 90.1 mW
     - 57.5 mW

Vt use
======

Flops use LVT, logic RVT where slack allows, and SLVT goes to the clock tree buffers (about 700 cells in the plan)
and to paths that need it. SLVT cells are at most 25% of all cells, and r09 has 21.1%.

Size
====

The matcher's offset window sets the size. Each step of `OFFSET_RANGE` adds 8 AND-popcounts and 32 score
accumulators (about 2,800 cells in the plan's estimate) and leaves the pass at 256 cycles. The architects accept 2
to 6.

The first syntheses put the block far above its estimate (119,727 cells in r01 at `OFFSET_RANGE` = 4), so it is
above 50,000 cells at every allowed value. We therefore set `OFFSET_RANGE` = 2, the value nearest 50,000 cells, and
the matcher scores offsets from -2 to +2 (20 AND-popcounts, 80 score accumulators). With it the block synthesized to
120,924 cells in r03.

Metal-only ECO of release 1.3.1
===============================

Release 1.3.1 added the pass-through rule (Pass-through without a measured angle) to release 1.3's routed database
in metal, on spare cells. Release 1.4 carries the rule in the RTL (Full-layer respin, below), and this section is
kept as the method for the next metal-only ECO. Its scripts and make targets left the repository with release 1.4
and are kept in commit `cdd8213`.

The patched RTL was synthesized with the flow's own settings by the ECO's synthesis target (about 4.5 minutes on 4
threads) into the flow variant `pass_through`, and that netlist was the reference of the ECO's equivalence check.
The gates themselves were mapped by hand onto one spare group, on nets of the base netlist.

What synthesis changes
----------------------

The resynthesized netlist holds the flag register `u_coord.angle_measured$_SDFFE_PN0P_` (DFFHQNx1, D the next flag,
QN its complement) and four new gates:

- an OA211, a NAND2 and an inverter on `angle_valid` for the flag's next state (load `angle_valid` at a latch, hold
  otherwise), cleared through the existing inverter behind reset copy 0;
- an OR2 of the flag's QN and the inverted `use_coord` net, which takes the place of that net on the 16 NOR2 clear
  gates of the stage-one alpha registers.

ABC maps the flat netlist against the clock period, and the small change moves its choices throughout the block, so
the two netlists differ far beyond the change:

=====================================  ===========  ===========
Figure                                 Base         Patched
=====================================  ===========  ===========
Cells                                  122,496      122,796
Cell area (um2)                        27,907.3     27,942.4
Registers                              19,928       19,929
Logic gates, buffers aside             61,875       61,988
Logic gates without a structural twin  28,407       28,520
Registers with a rebuilt input cone    --           4,413
=====================================  ===========  ===========

The rebuilt cones lie in every unit (1,366 registers in `coord_gen`, 761 in the register file, 427 in the tracker),
and the threshold mix moves as well (XNOR2x2, for example, 386 fewer RVT and 246 more SLVT). The patched netlist's
cones therefore cannot be copied into the database. The ECO is the hand mapping below, and the equivalence check
proves the rest by function.

Tapped nets
-----------

Release 1.3's synthesized netlist has the same instance and net names as release 1.2's. In release 1.2's final
netlist (r15) every gate and root net below kept its synthesis name, although placement replaced the synthesis
buffers (`placeN`, `netN`), repair resized some drivers (`_090774_` to NOR2x2, `_088589_` to AO21x2) and scan swapped
every flop for SDFHx1 by name. The connection step finds each tap from register names and pins, and checks it
against the root net name. Any buffered copy of a tapped net carries the same function, so the copy nearest the spare group can
be tapped.

.. list-table::
   :header-rows: 1

   * - Signal
     - Root net
     - Driver
     - Found from
   * - `latch`
     - `_047298_`
     - NOR2 `_090774_`
     - input A2 of the OA21 in front of each `u_coord.angle_used[k]` register, back through buffers
   * - `latch`, inverted
     - `_047301_`
     - OR2 `_090777_`
     - the input of the OR3 on that OA21's B pin that is neither `angle_valid` QN nor `angle[k]` QN
   * - `angle_valid`, inverted
     - `_000722_`
     - QN of `u_tracking.u_peak_finder.angle_valid$_SDFFE_PN0P_`
     - the register
   * - reset copy 0
     - `_047359_`
     - INVx1 `_090871_`
     - the inverter on QN (`_018693_`) of `u_pixel.u_tile_cache.u_reset.g_copy[0].copy$_DFF_P_`
   * - `use_coord`, inverted
     - `_045403_`
     - AO21 `_088589_`
     - the clear input of the NOR2 in front of each stage-one alpha register, back through buffers

The `angle_used` registers are not behind a clock gate. They sit on the free-running clock, and `latch` steers them
through an OA21 and an OR3 ahead of a NOR2 with the core reset, so both polarities of the strobe exist as nets. No net
carries `angle_valid` or `use_coord` in true polarity.

The stage-one alpha registers `u_pixel.u_veh_ingest.stage_alpha0[0..7]` and `stage_alpha1[0..7]` take their D from
the NOR2 gates `_090896_` to `_090909_`, `_120752_` and `_120753_`. Pin A of each carries the QN of FIFO head bits 80
to 95, and pin B the inverted `use_coord`. Only those 16 B pins move to the new alpha clear. The other loads of
`_045403_` (OAI21 `_088611_`, OR3 `_088612_`, NOR2 `_088666_`, OR2 `_088624_`) stay on it, because they build
admission and `coord_pop`.

Mapping onto a spare group
--------------------------

The spare flop takes the flag with the polarity of the resynthesized register: D is the next flag and QN its
complement. All four gates then come from one group, and no inverter is needed. The spares are
`spare_<column>_<row>_` followed by the names below:

.. list-table::
   :header-rows: 1

   * - Spare
     - Output
     - Inputs
   * - `nand2_0`
     - not (`latch` and not `angle_valid`)
     - A `_047298_`, B `_000722_`
   * - `nand2_1`
     - (`latch` and not `angle_valid`) or reset copy 0 low
     - A `nand2_0`, B `_047359_`
   * - `aoi21`
     - next flag, to the flop's D
     - A1 `_047301_`, A2 the flop's QN, B `nand2_1`
   * - `flop`
     - QN, the flag inverted
     - D `aoi21`; CLK, SE and SI stay as placed, and QN stays on its chain
   * - `or2`
     - alpha clear, the 16 NOR2 B pins
     - A the flop's QN, B `_045403_`

The AOI21 gives D = `reset_copy_n` and (`latch` ? `angle_valid` : flag), which is the patch's register. The stage-one
alpha register then loads its FIFO alpha bit only when `use_coord` and the flag are both high. Each used input comes
off its group's tie net, the flop's D off the low one. With SE low the SDFHx1 loads D, and the sign-off
configuration holds SE low in functional mode.

The other polarity, with the flop holding the complement (D from an OAI21 of two AND2, QN the flag, and a NAND2 of
`use_coord` and the flag as the clear), is also correct. It needs two more gates, inverters for `angle_valid` and
`use_coord`, and leaves the spare register inverted against the RTL's, so we do not use it.

The group is chosen on release 1.3's placement among those near `u_coord.angle_used` and the stage-one alpha
registers, about 25 um apart in release 1.2. The OR2 and the detour come on top of the `use_coord` paths into the
alpha registers, so release 1.3's setup slack on those paths decides how near the group must be. Hold on the new
paths is fixed with the group's BUFx2.

Equivalence
-----------

The ECO's configuration compared the final netlist with the reference netlist, register by register. There the
flag is `u_coord.angle_measured$_SDFFE_PN0P_`, and in the ECO database it is a spare flop named
`spare_<column>_<row>_flop`. The configuration has no key that maps one register name onto another, so the check must
pair the spare flop by its function, as it does for renamed registers. The mapping above keeps the register's phase
and next-state function, so the pair is a plain correspondence. The unused spare flops load a constant and drive only
the scan chain, as in release 1.3. The rtl check pairs the flop with the patched RTL in the same way.

Renaming the spare flop to the RTL's name in the connection step would let the check pair it by name. We keep the spare
name instead, because the floorplan check counts each group's cells by their prefix (a group without its flop
fails), the clock report finds the spare flops the same way, and the frozen check would see a renamed cell as one
removed and one added.

The equivalence check paired the spare flop with the flag by function: on the ECO database of r19 it passed
6 of 6 items in about two minutes with no point left unproved (``points.txt`` empty), so the flop keeps its spare name. The
check also proved the 4,413 registers with rebuilt cones in that time.

Connections on release 1.3 (trial)
----------------------------------

The connection step makes the connections above on a copy of release 1.3's routed database (r17, read from
``ECO_BASE_ODB``) and writes the edited database. No cell is added, removed, moved or resized.
On r17 every tapped root net and clear gate was found under its synthesis name, and the group nearest the centre
of the taps is ``spare_06_09``, 1.7 um from it.

In r17 the 16 clear gates hang on a buffered copy of the inverted ``use_coord`` (``net3996`` behind the BUFx2
``place3997``), which also feeds one other gate (``_088624_``). The script therefore moves that gate's input to
the root net and the buffer's input to the OR2, so the clear gates keep their wires: two pins change net instead
of 16. The connection log on r17::

   Spare group spare_06_09, 1.7 um from the centre of the taps
   ECO move _088624_/A from net3996 to _045403_
   ECO move place3997/A from _045403_ to spare_06_09_or2_y

Timing through the tapped nets, with placement estimates for every net of both databases (so the base figures
differ from sign-off's), at the slow corner for setup and the fast corner for hold:

====================================  ===============  ===============
Worst path through                    r17              r17 with the ECO
====================================  ===============  ===============
inverted ``use_coord``, setup         +20.30 ps        +10.84 ps
``latch``, setup                      +327.42 ps       +322.63 ps
``angle_valid`` (inverted), setup     +339.06 ps       +309.27 ps
reset copy 0, setup                   +567.99 ps       +508.25 ps
spare flop D, setup                   --               +477.04 ps
spare flop D, hold                    --               +27.45 ps
reset copy 0, hold                    +44.71 ps        +37.42 ps
====================================  ===============  ===============

The worst path through the inverted ``use_coord`` ends at the FIFO head, not at the alpha registers: the OR2 adds
load on the AO21's net. The new flop's input needs no hold buffer by this estimate.

Routing stage
-------------

The routing follows DR-29 in three sessions after the connection stage, run by the ECO's layout target:

- The prepare step compares each net's pins with release 1.3's. Every pin that left a net has its old
  wire cut back to the last junction that still serves another pin: a piece goes when the kept pins stay joined
  without it, and a minimum-area patch goes with the pieces under it. From the second round on, held nets with a
  wire at a marker that the scratch route left before (the marker's box and 0.1 um round it, on its layer) are
  freed: the net loses its wire and is routed again whole with the ECO's nets, if all its wiring lies on M1 to M5,
  it has no port, joins only standard cells, and is neither a clock net (traced back from every clock pin through
  buffers, inverters and clock gates' clock inputs) nor a don't-touch net. The cut database is saved. Then, in
  memory, it builds the scratch design: every other net (clock and tapped nets included) becomes special, with its
  shapes as special wires. A new net or a freed net is routed whole. The pins that a kept net gained are routed as a
  branch net together with the kept pin nearest them (the anchor), whose own via is left out of the scratch design
  so that the branch can land on it. The scratch design is written as DEF.
- The route step reads that DEF in a session of its own and routes the branch, new and freed nets on M2 to
  M5, with M1 for pin access only, as the flow routes signals, at a pinned 4 threads (the detailed router's result
  moved with the thread count). A route that leaves a marker or an unrouted net is not spliced.
- The splice step copies the routed pieces into the cut database, after the wire of the net each branch
  belongs to, and in place of a freed net's old wire. An old via whose cut a branch's via covers is removed: a
  branch that draws the anchor's via again on the same spot (r21) would otherwise leave two cuts on one. Every net whose pins changed, and every freed net, must then
  join all its pins through segments and vias (patches carry no current in extraction and join nothing here), touch
  no pin it left, and keep its new pieces on M1 to M5.

Rounds. A branch is routed as a net of its own, so where it meets the held wire of the net it belongs to the scratch
router reports a short that is one net after the splice: such a contact is listed and not counted, and the checks
after the splice judge the joined metal. A scratch route that leaves other markers is run again from the prepare
step with each marker as a zone in which held nets are freed; if no held net is there to free, the group fails. The
scratch router also checks a wire against a special wire less strictly than against a routed one: on r17 it left a
corner-to-corner spacing of M2 between the reset copy's new branch and a held wire of ``_001223_`` that sign-off's
routing and DRC checks found. After each splice the router's own check (``drt::check_drc``) therefore compares the
ECO's window (the routed nets' pins and 5 um round them) with release 1.3's, and each new marker is blocked for the
next round. Against a held net, every shape of that net on the marker's layer within 0.2 um of it is blocked 20 nm
wider all round (the corner spacing of M2 and M3), so the next route keeps clear of all its corners there: blocked
only 18 nm round the marker, as in r19, r21's corner spacing with a held wire moved one track a round to the same
net's next corner. A held net freed in a round is not blocked, and a marker between routed nets only is blocked 18
nm round itself. There are six rounds in all (r21 needed four); if the group still fails, the connection stage runs
again on the next nearest group, up to three groups. On r17 the second round left none. The final report and the GDS
are then made by the flow's own steps in the variant's results folder, and the stage fails on any stream warning
beyond the two that release 1.3's stream gives.

Why nets are freed only at scratch markers, and M1 is left out: on r20, a rebuild of release 1.3, the first version
of the stage (every other net held, routing on M1 to M5) left two shorts after 64 router iterations, one on M1
between two of the ECO's own nets inside the group and one on M2 between a held wire that crossed
``spare_06_09_aoi21`` and the branch to its A1 pin. A held wire over a pin can leave the router no access to it; an
M1 route between the group's pins is one the flow never makes. On r21's rebuild, freeing every held net that crossed
the used cells on M1 to M3 (49 nets), or on M1 and M2 (31 nets), routed clean in the scratch design but left 15 and
10 new corner spacings against held wires after the splice, over a window that the long freed nets stretched across
the die; freeing the held nets at such post-splice markers as well set off more of them (9 new after round 3). Each
freed net is one more wire that can meet a held wire at a corner, so the stage frees only where the scratch router
shows a conflict, and blocks the held net after a splice. Freed nets are rerouted on M1 to M5, which the ``frozen``
check allows (it judges M6 to M9 and V5 to V8); the run record lists every freed net.

The tie nets keep their other pins and are cut, never routed again. The AO21's net and ``net3996`` are cut only,
since their wires reach M6 and M7. On r17 every cut lies on M2 to M4:

==============================  ==================================  ===============
Net                             Pin that left it                    Pieces removed
==============================  ==================================  ===============
``_045403_``                    ``place3997/A``                     10 of 50
``net3996``                     ``_088624_/A``                      4 of 75
``spare_06_09_hi``              the OR2's two inputs                2 of 31
``spare_06_09_lo``              the gates' eight inputs, flop D     13 of 71
==============================  ==================================  ===============

In release 1.3.1's run (r22), on release 1.3 rebuilt in the same run, the cuts removed 12 of 44 pieces of
``_045403_``, 1 of 73 of ``net3996``, 2 of 31 of ``spare_06_09_hi`` and 14 of 68 of ``spare_06_09_lo``. The stage
needed four rounds of the first group: two M2 shorts of a held net in round 1, four nets freed in round 2 (clean
scratch route, two new corner spacings after the splice), blockages in round 3, a fifth net freed in round 4 and no
new marker after its splice. 18 changed and freed nets were joined (15 routed, the 3 tie nets cut only); the masks
that changed are M1 to M5 and V1 to V4, and the ECO configuration's frozen check passes with 0 cells added,
removed, resized or moved. Through the new points the least setup slack at SS is +48.59 ps (the inverted
``use_coord``, +57.71 ps before) and the least hold slack at FF +19.52 ps (the spare flop's scan link, +13.55 ps
before), so no hold buffer was used; the block's worst paths are release 1.3's (+13.69 ps, +7.09 ps). The run
record gives the nets, layers and pictures.

Full-layer respin (release 1.4)
===============================

Release 1.4 builds every layer again with the pass-through rule in the RTL. The block's function is release
1.3.1's, and no change is carried in metal on top of a base release any more.

Merge and removal
-----------------

The pass-through patch is applied to release 1.3's RTL, model, bench and cases, and the vectors are generated again
(`440eeba`). The lock has changed since each earlier release, so a rebuild of an earlier release runs in a
checkout that does not sit beside the current locked files.

The files that only the metal-only ECO used leave the repository (`4908bd0`): the patch and its patched copy, the
ECO's configuration with its fault and record rows, its make targets and the routing stage of held nets, scratch
route, splice and marker rounds. That method is kept in `cdd8213` for the next metal-only ECO. The routed timing
ECO of the base flow (`make eco`, slew and setup swaps to SLVT and hold swaps one threshold slower) stays. The three
probes of the pass-through flag now break a copy of `rtl/` (`make probes`), and CI runs them after the bench.

Repeatable build
----------------

Up to release 1.3.1 two syntheses of the same files gave the same circuit with its buffers named and ordered
differently, and every stage after synthesis followed, so no rebuild reproduced the database before it. We compared
two syntheses pass by pass. They were equal through ABC and `splitnets` and first differed after the
`opt_clean -purge` that follows ABC, with the same wires and connections in another order. Limiting Yosys to one
thread did not cure it: three syntheses from one folder then agreed, but three from checkouts in other folders did
not (`11bdbf0`, withdrawn in `c7a19e7`). The order reaches the netlist through `insbuf`, which adds a buffer for
each of the 35,197 nets that the design joins directly to another net (25,877 of them to a tie cell) and makes them in the order
of the connection list. `write_verilog` numbers private names in sorted order, so the same numbered buffer drove
another net in each run. `flow/synth_steps.tcl` runs the flow's synthesis script with each of these buffers named
after the net it drives (`rename -wire -suffix _buffer`). Written again that way, the netlists of four syntheses
that had differed were byte-identical. The netlist also carried the checkout's folder in its source attributes, so
`SYNTH_REPEATABLE_BUILD = 1` leaves them out. Two syntheses from checkouts in two folders then gave the same
netlist (`c7a19e7`).

`make signoff` writes the sign-off record (`--record`), since release 1.4 is a new base, and ends with the SHA-256
of the synthesized netlist, a DEF of the routed database, a DEF of the final database and the hand-off netlist. A
rebuild of release 1.4 must give the same checksums. In r24 a second rebuild through detailed routing beside the
run gave the same netlist and the same routed DEF.

Fanout and hold
---------------

The flow's delay-oriented ABC script can build the first adder level of a multiplier straight from the operand
bits, so one partial product may take an operand bit twice. Every register that feeds partial products is
therefore held twice, one copy for each half of the other operand: the operand halves of the point generator's
four trees and the bilinear weights, beside the vertical weights that were already copied. Mapping changes were
not taken, since any change to the mapping moves the script's choices across the block (run records r24 and r26).

Where no cell on a hold path has a slower twin, the routed hold ECO takes the capturing flop one threshold slower,
under the same setup guard of 40 ps.

Targets
-------

- Every target of release 1.3.1 must hold, with the hand-off hold margin of at least 6 ps at the fast corner in both
  modes after the routed hold ECO.
- The pass-through gate sits on the `use_coord` paths into the stage-one alpha registers (Pass-through without a
  measured angle). In release 1.3.1 it was a spare OR2 reached by a detour, which took the least setup through the
  inverted `use_coord` from +57.71 ps to +48.59 ps in r22. In release 1.4 synthesis maps the gate with the rest of
  the logic, and placement and sizing close those paths like any other. No spare cell is used.
- The README becomes a hand-off page (status, targets against release 1.3.1's and release 1.4's figures, one
  rebuild line per release, make targets and known weaknesses), and the release history with its tables moves
  to a document of its own.
- CI is to stay near 20 minutes. It now runs one bench, on the committed design, and the probes on copies of
  `rtl/`, where it ran a second bench on the patched copy before.

Tracking
========

.. include:: spec/tracking.rst

Coordinate path
===============

.. include:: spec/warp.rst

Pixel path
==========

.. include:: spec/pixel_path.rst

Host interface
==============

.. include:: spec/host.rst
