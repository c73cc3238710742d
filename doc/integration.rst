=================
Integration notes
=================

Cherimoya-TVC is delivered as one flat hard macro, `cherimoya_tvc`, for a single instance on the SoC that feeds the
rear-view display. The die is 186.57 x 259.47 um, a core of 182.25 x 255.15 um with a margin of 2.16 um, and the
flow configuration locks it. Signals use M1 to M7 inside the block, and M8 and M9 carry only the power mesh. The SoC
routes nothing across the block.

Each measured figure below names the run that made it. Release 1.3.1 (r22) is the signed-off release. Release 1.4
(r28) has the same pins and outline and is not signed off (release history, Release 1.4). r17 (release 1.3) ran
from a clean checkout beside the locked limits, on the locked outline (die 48,409 um2), and its whole sign-off run
ends ``SIGNOFF PASS``.
Against r15 (release 1.2) it adds 177 groups of spare cells to the base layout and changes nothing at the block's
pins, so the tables of r15 below stand for release 1.3 where r17 is not named. Against r14, r15 gates each macro
clock pin on its own enable and adds delay ahead of the earliest register branches.
Figures of r12 and r14 stand where r15 did not change them: the floorplan, the pins and the clock structure above
the macros are the same scripts, and r12's tables below are of that structure. r08 and r09 ran before the outline
was locked, and their dies were slightly larger (48,417 um2 and 48,523 um2).

Pins
====

Pins sit on the west, east and south edges, and the north edge has none. Pins on the west and east edges use M4 and
M6, and pins on the south edge use M5 and M7. Both clock pins are on M5. The regions below are the ranges that the
pin placement allows on the locked outline, in um along the edge from the southwest corner. The placer puts the pins
of an interface inside its region, and the LEF of each run gives their exact positions.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 16 26

   * - Edge
     - Interface
     - Pins
     - Region (um)
     - Neighbour on the SoC
   * - West
     - ROI stream
     - 100
     - 155.7 to 254.3
     - ISP
   * - West
     - tile request and tile stream
     - 165
     - 77.8 to 150.5
     - tile DMA
   * - West
     - vehicle view and `rst_n`
     - 65
     - 13.0 to 72.7
     - ISP, reset controller
   * - East
     - composited view
     - 64
     - 25.9 to 181.6
     - display pipe
   * - South
     - `clk`
     - 1
     - 3.0
     - clock spine
   * - South
     - scan ports, `scan_en`, `test_mode`
     - 34
     - 14.9 to 65.3
     - test controller
   * - South
     - `hclk`
     - 1
     - 70.9
     - fabric clock
   * - South
     - AHB-Lite with `hresetn`
     - 91
     - 74.6 to 179.1
     - fabric

The pin regions are set as fractions of the edge length, so they stay where they are as long as the outline does.

Macros
======

The nine memories sit inside the outline and do not show in the abstract. They are listed because their
orientation moves the clock and IR figures. The macro placement script sets their positions from the outline, and
the orientations of r09 are those of the current script, and r12 has the same.

.. list-table::
   :header-rows: 1

   * - Instance
     - Memory
     - Orientation, r08
     - Orientation, r09 and r12
   * - `u_pixel.g_bank[0]`
     - tile bank, 256 x 128
     - MY
     - MY
   * - `u_pixel.g_bank[1]`
     - tile bank, 256 x 128
     - MY
     - R180
   * - `u_pixel.g_bank[2]`
     - tile bank, 256 x 128
     - R0
     - R0
   * - `u_pixel.g_bank[3]`
     - tile bank, 256 x 128
     - R0
     - MX
   * - `u_coord.u_alpha.u_table`
     - silhouette table, 2048 x 39
     - R0
     - MX
   * - `u_tracking.u_template_store`
     - template store, 256 x 256
     - R0
     - MX
   * - `u_tracking.u_line_far`
     - line buffer, 128 x 64
     - MY
     - MY
   * - `u_tracking.u_line_near`
     - line buffer, 128 x 64
     - R0
     - R0
   * - `u_tracking.u_edge_patch`
     - edge patch, 64 x 64
     - MY
     - MY

Clocks
======

`clk` (1.125 GHz, 889 ps) and `hclk` (400 MHz) are asynchronous to each other. The block synchronises every crossing
itself, so the SoC needs no relation between them, but the minimum reset lengths count cycles of both (Resets
below). In scan shift both clocks are driven from their own pins at 10 ns.

The insertion delay runs from the clock pin to the clock pins of the registers and macros. The figures are late
arrivals of the rising edge at the slow corner, with the parasitics extracted from the routed database, as the
project's clock report gives them for r28, the layout of release 1.4. The trunk runs from the pin through a spine of
two repeaters to a hub near the centre, which drives 7 branch buffers, and those drive 55 taps (the plan's clock
section).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - r28
   * - `clk` sinks
     -
     - 19,955 (12 of them macro pins, each behind its own gate; 177 spare flops)
   * - `clk` trunk, pin to the taps' inputs
     - 210 ps (the plan's budget)
     - 221.6 ps
   * - `clk` insertion, min / mean / max
     - max 350 ps
     - 271.7 / 304.4 / 338.3 ps
   * - `clk` skew
     - 80 ps
     - 66.6 ps
   * - `clk` port registers, worst distance from their mean arrival
     - 44 ps
     - 18.6 ps of 663 registers (sign-off)
   * - `hclk` sinks
     -
     - 91
   * - `hclk` trunk
     -
     - 20.8 ps
   * - `hclk` insertion, min / mean / max
     -
     - 142.9 / 148.7 / 155.5 ps
   * - `hclk` skew
     -
     - 12.6 ps

The `clk` insertion meets its limit with 11.7 ps to spare and the skew with 13.4 ps, and the SoC spine is balanced
against the measured figure. The earliest sinks are the tile bank clock pins (271.7 to 275.1 ps), each behind its
own clock gate, which eases the banks' input hold; the latest are the matcher's accumulator registers behind the
largest clock gate (338.3 ps). The trunk is 11.6 ps over the plan's budget, which the clock report prints beside
the limits: the hub drives its seven branch buffers directly, up to about 150 um of wire. In `hclk` the 12 ungated
registers arrive at 148.5 to 149.1 ps and the gated ones at 142.9 to 155.5 ps. The port budgets count from the mean
arrival at the port registers, as the sign-off command computes it.

Resets
======

The block has one active-low reset per clock domain and no flop with an asynchronous reset, so both clocks must run
while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - At the pin
     - Minimum length
   * - `rst_n`
     - asynchronous, synchronised inside the block
     - 16 `clk` cycles (14.2 ns) at the rated clocks
   * - `hresetn`
     - synchronous to `hclk`, as AHB-Lite expects
     - 6 `hclk` cycles (15 ns) at the rated clocks

We expect this sequence at power-up:

#. Start both clocks and assert both resets for at least their minimum lengths.
#. Release the resets in either order. An access in the first `hclk` cycle after `hresetn` rises is taken.
   Accesses other than HSTATUS get ERROR until the core is seen out of reset, which takes 3 `clk` and 4 `hclk`
   cycles (12.7 ns) after `rst_n` rises.
#. Write FRAME_SIZE, SRC_SIZE and ROI_CFG, all 144 COEF registers, the template store and the silhouette copy to
   be used. The coefficients, templates and silhouette lines hold unknown values after power-up and keep their
   contents through both resets.
#. Write CTRL to switch compositing and tracking on.

The DMA channel that serves the tile request port and the tile stream must be reset with `rst_n`, so that no tile
of an old request arrives after the block leaves reset. The Resets section of the interface document gives each
reset alone, both together and in mid-transfer, and the minimum lengths that hold at every clock ratio.

Tile DMA
========

- The DMA answers tile requests in order, from the trailer source image in memory. The block fetches every tile
  again in each vehicle frame, so the source buffer may change between frames. It must not change while a frame is
  being fetched. Switching once the last vehicle beat of a frame has been accepted is safe.
- Every requested tile lies inside the source size in force when the request was made, so the DMA needs no
  padding or range check. SRC_SIZE must be written only while compositing is off. A request still waiting at the
  port when compositing is switched off is presented until the DMA takes it, also after SRC_SIZE changes, so the
  DMA serves it from the old source. The block drops its tile.

Port budgets
============

The budgets are the external delays that the block is built and signed off against, counted from the mean clock
arrival at the block's own port registers. The SoC side of a path may use up to the budget, and the minimum external
delay is 0 on every port. Each input is assumed to be driven by a BUFx2 (the clocks by a BUFx4) and each output to
see 5 fF. Timing uses 27 ps of setup and 8 ps of hold uncertainty and a 5% derate on cells and nets (10% on the
memories).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget, input and output
   * - ROI stream
     - `roi_*`
     - `clk`
     - 356 ps
   * - vehicle view and composited view
     - `veh_*`, `out_*`
     - `clk`
     - 400 ps
   * - tile request and tile stream
     - `treq_*`, `tile_*`
     - `clk`
     - 445 ps
   * - AHB-Lite
     - `h*` except `hclk`, `hresetn` included
     - `hclk`
     - 1.25 ns
   * - scan chains 0 to 14
     - `scan_in[14:0]`, `scan_out[14:0]`
     - `clk`
     - 445 ps
   * - scan chain 15
     - `scan_in[15]`, `scan_out[15]`
     - `hclk`
     - 1.25 ns
   * - core reset
     - `rst_n`
     - none
     - at most 889 ps to the synchroniser, no hold check
   * - scan enable and test mode in functional mode
     - `scan_en`, `test_mode`
     - none
     - held at 0
   * - every other port in scan shift, scan enable included
     - all but `test_mode` and `rst_n`
     - both, 10 ns
     - 3 ns
   * - test mode and core reset in scan shift
     - `test_mode`, `rst_n`
     - none
     - held at 1

Sign-off holds `scan_en` at 0 by case analysis in functional mode and times it in the shift mode, its setup and
hold at the 10 ns period against the 3 ns budget. Its 94 paths into the `hclk` domain (chain 15 and the `hclk`
clock gates) are crossings under the 889 ps bound, which the 3 ns budget alone exceeds, so they miss by 4.46 ns
at SS (r28, pending list). The SoC must therefore settle `scan_en` before a shift as for any static test control. Every path between the two clock domains is bounded by 889 ps.

Scan
====

The block has 16 scan chains from `scan_in[i]` to `scan_out[i]`. Chains 0 to 14 hold the `clk` flops (1,299 each,
1,300 in chain 14), and chain 15 holds the 97 `hclk` flops. All 19,583 flops are on a chain, and every chain shifts
its data uninverted (scan shift simulation of r08).

In shift mode `scan_en` and `test_mode` are 1, `rst_n` is held high, and both clocks run at 10 ns from their pins.
`scan_en` selects the scan input of every flop and also drives the test enable of every clock gate, so the gates are
open. `test_mode` bypasses the core reset synchroniser, so `rst_n` drives the core reset directly. Only shift is
constrained and checked. No capture pattern has been run.

Supply and IR drop
==================

The block's supply pins are its M9 straps, 1.98 um wide over the whole core height (y from 2.15 to 257.32 um), each
rail every 6 um with the two rails interleaved 3 um apart. The westmost strap is VSS at x = 3.17 um and the eastmost
is VSS at x = 183.17 um, which gives 30 VDD and 31 VSS straps. The SoC grid must land its VDD and VSS bumps, or its
own straps, on them.

The IR figures assume bumps at a 50 um pitch per rail, each a 16 um pad on the M9 straps under it, with the VSS array
offset by half a pitch in both directions. On the locked outline this gives 20 VDD bumps centred on a 50 um grid
from (25, 25) um and 15 VSS bumps from (50, 50) um, which the sign-off power configuration lists as source points.
Bumps placed differently make the figures below invalid.

The block's limit is a static drop of 2% of the 0.7 V supply per rail, measured from those bump points to the cells.
In the SoC this drop adds to the drops of the package, the bumps and the SoC grid, so the SoC budget must keep at
least this share for the block, and the measured share until the block meets its limit. Power is taken at the
sustained workload, with the activity of the bench run `workload` and the memories' power as the specification
fixes it. The memories have abstract power views only, so the power and the drops below are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - r08
     - r09
     - r12
     - r14
     - r15
   * - static drop, VDD
     - 2% (14 mV)
     - 2.65% (18.5 mV), one row segment beside the northwest register files
     - 1.38% (9.7 mV)
     - 1.43% (10.0 mV), at the clock branch buffer `clk_branch_0_3`
     - 1.37% (9.6 mV), at the edge patch register file
     - 0.71% (5.0 mV), at the tap `clk_tap_0_7_0` beside the register files
   * - static drop, VSS
     - 2% (14 mV)
     - 1.93%
     - 1.95% (13.6 mV)
     - 1.94% (13.6 mV), at the far line buffer
     - 1.95% (13.6 mV), at the far line buffer
     - 1.07% (7.5 mV), at the tap `clk_tap_0_7_0`
   * - power at the sustained workload
     -
     - 82.8 mW
     - 91.1 mW, of which the clock network 17.1 mW
     - 90.4 mW: memories 60.1 mW, clock network 16.5 mW, registers 10.4 mW, logic 3.4 mW; leakage 1.7 mW of the total
     - 90.1 mW: memories 60.1 mW, clock network 16.3 mW, registers 10.5 mW, logic 3.2 mW; leakage 1.6 mW of the total
     - 57.5 mW: memories 27.7 mW (macro clocks gated on their enables), clock network 16.1 mW, registers 10.5 mW,
       logic 3.2 mW; leakage 1.6 mW of the total

Hand-off views
==============

`make views` builds the hand-off views of the final database into `build/views`. They are built, not committed,
and each run rebuilds them from its own database. `make views-check` checks them, and the document Hand-off views
gives how each view is made and checked.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of the final database, after the routed ECO
   * - LEF
     - abstract with the outline, the signal pins, the M9 supply straps, obstructions on M1 to M8 over the whole
       outline and on M9 everywhere except the supply pins
   * - Liberty, late and early, for slow, typical and fast
     - timing models of each corner, each corner written in a session of its own
   * - netlist
     - final Verilog netlist, without supply ports
   * - SPEF
     - extracted parasitics, one file per corner (the kit has one RC model, so the three are equal)
   * - SDC, `func` and `shift`, per corner
     - self-contained constraints, with the port budgets counted from a named register at each corner

The timing models already hold what the block's sign-off applies inside the block: the clock latency from the
clock pins, the 5% early and late derates on cells and nets, and the earliest and latest clock-to-output. They
hold no clock uncertainty and no driver delay. A top-level timer adds exactly the following, and nothing else, to
count each effect once:

- It reads the late model with `read_liberty -max` and the early model with `read_liberty -min` for each corner.
- It sets a derate of 1.0, early and late, for `-cell_delay` and `-cell_check` on the model's cell
  (`cherimoya_tvc`). Its own derates then apply to its own cells and nets only, including the nets to the block's
  pins.
- It applies its clock uncertainty once, on its own clocks. The block was signed off with 27 ps of setup and 8 ps of
  hold uncertainty on `clk` and `hclk`, and `make views-check` uses the same figures.
- It propagates its clocks to the block's clock pins and uses OCV analysis. The arcs count from the clock edge at
  the pin, so the block's own insertion delay is already in them.
- It computes its drivers' delays against the input pin capacitances of the model. The arcs assume an ideal edge at
  the block's pins, and the clock-to-output tables are indexed by the load outside the block.

Note the following:

- `rst_n` has a setup arc timed under the block's bound of 889 ps without clock latency, and no hold arc.
- In shift mode the SoC timer needs the sequential Liberty without the clock gate's `when` condition, as sign-off
  reads it, or the registers behind clock gates lose their clock. The timing models are of functional mode only.
- The views are of a database that is not signed off. The open items are listed below.

Frames without a measured angle
===============================

A vehicle frame that is latched before the first tracking pass after a core reset has ended is passed through to
the display unchanged. Releases up to 1.3 composite it with the trailer view warped as if the trailer stood
straight behind the vehicle. The driver sees the vehicle view alone until the angle is measured. The interface
document gives what is seen in its section Frames without a measured angle.

Release 1.3.1 made this change as a metal-only ECO on release 1.3's routed database, on the spare cells, and
release 1.4 carries it in the RTL as a full-layer respin. For the SoC the difference is small:

- the pin regions and the outline are those of release 1.3; release 1.3.1 keeps its base layers and the masks
  from V5 up, and release 1.4 builds every layer again;
- the tile DMA sees the same requests and tiles, and the display the same timing;
- no register is added, and software cannot read which release it runs on, except from the picture before the
  first pass;
- with tracking switched on together with compositing, the first pass ends 301 `clk` cycles after the last beat
  of the first complete ROI frame, so with both cameras at the same frame rate only the first one or two vehicle
  frames are passed through.

The bench checks the rule in its part `pass_through` (Testbench document, section Pass-through rule). The runs and
verdicts of both releases are in the release history.

Open items
==========

r09 closed three open items of r08: the VDD drop (2.65% to 1.38%), the `clk` insertion (426.3 ps to 317.4 ps) and
the fanout of the coefficient request registers (69 leaf pins to a largest fanout of 24). r10 closed DRC (no marker)
and the die area (48,409 um2 against 48,417 um2). r11 bounded the scan links, and r12 routed with no pin over the
slew limit. r14 closed the rtl comparison (synthesis keeps every register's name and encoding) and brought hold at
the fast corner to +7.24 ps with a routed ECO. r15 (release 1.2) gated the macro clocks, which took the power at the
workload from 90.1 to 57.5 mW, and brought the `clk` skew from 79.5 to 56.1 ps. r17 (release 1.3) added the spare
cells at 57.9 mW and 55.2 ps. r27 (release 1.4) closed the fanout and the hold margin that r24 left open, r28 the
clock skew and the clock pin slew that r27 left open, and the shift-mode setup of `scan_en` into the `hclk` domain
stays open (release history, Release 1.4). These figures have the least margin.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run)
     - Effect on integration
   * - hold at the fast corner
     - +7.13 ps inside the point generator (r28), over the hand-off margin of 6 ps
     - the timing models carry the block's own figure; no timing of the block inside a top has been run
   * - hold on macro inputs at the fast corner
     - +7.3 ps at tile bank 0's `addr_in[0]` (r28), an estimate on the memory's typical-only view
     - inside the block; none at the block's pins
   * - setup at the slow corner
     - +11.0 ps inside the point generator (r28)
     - inside the block; none at the block's pins
   * - contents of the memories across a scan shift
     - the macros are clocked during shift and may be written at any address (releases 1.2 and 1.3, as in release 1.1)
     - after a shift the host loads the silhouette table and the templates again, as the interface document says
