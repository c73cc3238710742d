=================
Integration notes
=================

Cherimoya-TVC is delivered as one flat hard macro, `cherimoya_tvc`, for a single instance on the SoC that feeds the
rear-view display. These notes list what the SoC team needs to place, connect and time it.

Clocks
======

- `clk` (1.125 GHz) enters at the southwest corner of the block from the SoC clock spine. The block's own insertion
  delay from the `clk` pin to its registers and macros is specified at most 350 ps with at most 80 ps of skew at
  the slow corner. The r06 database misses both (447 ps and 102 ps, mean arrival about 383 ps), so the SoC must
  budget its own latency against those figures until the tree is rebuilt.
- `hclk` (400 MHz) enters on the south edge beside the AHB pins. It is asynchronous to `clk`, and the block has its
  own synchronisers, so the SoC needs no relation between the two.
- In scan shift both clocks are driven from their own pins at 10 ns.

Resets
======

- `rst_n` is asynchronous at the pin and is synchronised inside the block. The DMA channel that serves the tile
  request port and the tile stream must be reset with `rst_n`, so that no tile of an old request arrives after the
  block leaves reset.
- `hresetn` is synchronous to `hclk`, as AHB-Lite expects.
- Each reset alone, their minimum lengths and the first access after each are given in the interface document.

Tile DMA
========

- The DMA answers tile requests in order, from the trailer source image in memory. The block fetches every tile
  again in each vehicle frame, so the source buffer may change between frames. It must not change while a frame is
  being fetched. Switching once the last vehicle beat of a frame has been accepted is safe.
- Every requested tile lies inside the programmed source size, so the DMA needs no padding or range check.

Placement and pins
==================

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Neighbour on the SoC
   * - West
     - ROI stream (north part), tile request and tile stream (middle), vehicle view (south part)
     - ISP and DMA
   * - East
     - composited view
     - display pipe
   * - South
     - AHB-Lite, `hclk`, `hresetn`, scan
     - fabric, test controller
   * - Southwest corner
     - `clk`, `rst_n`
     - clock spine, reset controller

Signals use M1 to M7 inside the block. M8 and M9 carry only the power mesh, and the block's supply pins are its M9
straps. The SoC grid must land its VDD and VSS bumps (or its own straps) on those M9 straps. The IR figures assume
bumps at a 50 um pitch per rail, each a 16 um pad, with the two rails offset by half a pitch.

Port timing
===========

The external delays that the block is built against are the specification's port budgets, counted from the mean
clock arrival at the block's port registers: 356 ps for the ROI stream, 400 ps for the vehicle view and the output,
445 ps for the tile request and the tile stream, and 1.25 ns for AHB-Lite. Each input is assumed to be driven by a
BUFx2 and each output to see 5 fF.

Hand-off views
==============

`make views` writes the hand-off views of the routed database to `build/views`: the GDS, the abstract LEF, Liberty
timing models for the slow and fast corners (each written in a session of its own, so that the fast view carries
the fast clock-to-output), the final netlist, the SPEF and the SDC of each mode with the shared part they source.
The timing models are written from the functional constraints without driving cells, so no driver delay is
counted into their arcs. The views of run r08 were written this way, after its ECO. Note the following:

- The mode SDCs count port budgets from the mean clock arrival with the sign-off command's procedure
  (`at_mean_arrival`), which the integrator's timing setup must provide or replace by the block's figures.
- r08 is not signed off: the open items are listed in the README and the r08 run record.
