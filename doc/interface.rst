==========================
Cherimoya-TVC interface
==========================

The block has five streaming interfaces on the core clock `clk`, an AHB-Lite slave on the fabric clock `hclk`, and
the scan ports. Every stream follows the AXI4-Stream handshake: a beat transfers on a rising `clk` edge where
`tvalid` and `tready` are both high, `tuser` marks the first beat of a frame and `tlast` the last beat of a line.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (func)
     - Description
   * - `clk`
     - in
     - 1
     - 
     - 
     - core clock, 889 ps
   * - `rst_n`
     - in
     - 1
     - async
     - 
     - core reset, active low, asynchronous at the pin
   * - `hclk`
     - in
     - 1
     - 
     - 
     - fabric clock, 2.5 ns, asynchronous to `clk`
   * - `hresetn`
     - in
     - 1
     - `hclk`
     - 1.25 ns
     - fabric reset, active low, synchronous to `hclk`
   * - `roi_tdata`
     - in
     - 96
     - `clk`
     - 356 ps
     - four RGB888 pixels, pixel i at bits 24i+23 .. 24i, R in the low byte
   * - `roi_tvalid`, `roi_tlast`, `roi_tuser`
     - in
     - 1
     - `clk`
     - 356 ps
     - ROI stream control
   * - `roi_tready`
     - out
     - 1
     - `clk`
     - 356 ps
     - ROI stream ready
   * - `veh_tdata`
     - in
     - 60
     - `clk`
     - 400 ps
     - two YCbCr 4:4:4 10-bit pixels, pixel 0 (even x) in bits 29 .. 0, Y in the low ten bits
   * - `veh_tvalid`, `veh_tlast`, `veh_tuser`
     - in
     - 1
     - `clk`
     - 400 ps
     - vehicle stream control
   * - `veh_tready`
     - out
     - 1
     - `clk`
     - 400 ps
     - vehicle stream ready
   * - `treq_data`
     - out
     - 32
     - `clk`
     - 445 ps
     - tile request: tile column in bits 15 .. 0, tile row in bits 31 .. 16
   * - `treq_valid`
     - out
     - 1
     - `clk`
     - 445 ps
     - tile request valid
   * - `treq_ready`
     - in
     - 1
     - `clk`
     - 445 ps
     - tile request ready
   * - `tile_tdata`
     - in
     - 128
     - `clk`
     - 445 ps
     - one 2 x 2 quad of 32-bit source pixels
   * - `tile_tvalid`, `tile_tlast`
     - in
     - 1
     - `clk`
     - 445 ps
     - tile stream control, `tlast` on beat 255
   * - `tile_tready`
     - out
     - 1
     - `clk`
     - 445 ps
     - tile stream ready
   * - `out_tdata`
     - out
     - 60
     - `clk`
     - 400 ps
     - two composited YCbCr pixels, same layout as `veh_tdata`
   * - `out_tvalid`, `out_tlast`, `out_tuser`
     - out
     - 1
     - `clk`
     - 400 ps
     - output stream control
   * - `out_tready`
     - in
     - 1
     - `clk`
     - 400 ps
     - output stream ready
   * - `hsel`, `haddr[15:0]`, `htrans[1:0]`, `hwrite`, `hsize[2:0]`, `hwdata[31:0]`, `hready`
     - in
     - 
     - `hclk`
     - 1.25 ns
     - AHB-Lite address and data phase
   * - `hrdata[31:0]`, `hreadyout`, `hresp`
     - out
     - 
     - `hclk`
     - 1.25 ns
     - AHB-Lite response
   * - `scan_in[15:0]`, `scan_out[15:0]`
     - in, out
     - 16
     - 
     - 
     - scan chain ends, used in `shift` mode only
   * - `scan_en`, `test_mode`
     - in
     - 1
     - 
     - held at 0
     - scan shift enable (also the clock gates' test enable) and test mode (bypasses the core reset synchroniser)

In `shift` mode the clock gates pass every edge, the macros' among them, so each macro is clocked and its enables
follow the shifting registers: a macro may be read or written at any address during a shift, and its contents are
not kept across a shift. After a shift, the host loads the silhouette table and the templates again.

Input and output budgets are the external delays counted from the mean clock arrival at the port registers. Every
input is driven through a BUFx2 and every output drives 5 fF. In `shift` mode both clocks run at 10 ns,
`test_mode` and `rst_n` are held at 1, and every other port, `scan_en` included, has a 3 ns budget.

Pixel and tile formats
======================

- A source pixel is 30 bits of YCbCr in a 32-bit lane (Y in bits 9 .. 0, Cb in 19 .. 10, Cr in 29 .. 20, bits 31
  and 30 ignored).
- A tile beat is a 2 x 2 quad: lane 0 (even x, even y) in bits 31 .. 0, lane 1 (odd x, even y), lane 2 (even x,
  odd y), lane 3 (odd x, odd y) in bits 127 .. 96.
- A tile is 128 pixels wide and 8 lines tall, 64 x 4 quads, sent as 256 beats in raster order of quads (quad
  column fastest) with `tile_tlast` on beat 255. Tile (tx, ty) covers x from 128 tx to 128 tx + 127 and y from 8 ty
  to 8 ty + 7 of the source image.
- The DMA answers requests in the order they were made. The DMA channel must be reset with `rst_n`.
- Requested tiles must lie inside the source image. The block clamps every coordinate, so every request lies inside
  the source size in force when the request was made (tile column below `cfg_src_tiles_x`, tile row below
  `cfg_src_tiles_y`) and the DMA needs no padding. A request still waiting at the port when compositing is switched
  off is presented until the DMA takes it, also after SRC_SIZE changes, so the DMA serves it from the old source.
  Its tile is dropped.
- The block drops its tile tags at every frame end and flush, so each frame reads the source image afresh. The DMA
  must answer all requests of one vehicle frame from one source image, and may switch source buffers once the last
  vehicle beat of a frame has been accepted.

.. include:: interface/registers.rst

.. include:: interface/resets.rst

Shared resources
================

Several registers and memories are reached from two sides, the bus through the clock-domain bridge and a unit of
the core, or two units of the core. For each of them the tables below give what happens when requests meet, or
state that the order is free. Cycles are `clk` cycles. A bus write takes effect in the `clk` cycle in which
`reg_file` performs it, which is before the bus response, so software can place its writes relative to frames but
not to single cycles.

The last column names the bench run, or the part of a run as the Testbench document lists it, that exercises each
rule. Where it says none, no bench case checks the rule, and the outcome is read from the RTL only.

.. include:: interface/contention_host.rst

.. include:: interface/contention_warp.rst

.. include:: interface/contention_tracking.rst

.. include:: interface/contention_pixel.rst

Frames without a measured angle
===============================

A vehicle frame is passed through when it is latched while no tracking pass has finished since the last core reset
(`angle_valid` low). A frame is latched at the end of the frame before it, at an early `veh_tuser`, or in the first
cycle in which compositing is on after it was off or after a core reset. Releases up to 1.3 composite such a frame
with angle 0, which warps the trailer view as if the trailer stood straight behind the vehicle. Release 1.3.1 added
the rule in metal, and release 1.4 has it in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - What is seen
     - Passed through (from release 1.3.1)
     - Release 1.3 and earlier
   * - output pixels of the frame
     - each equal to its vehicle pixel
     - blended at angle 0
   * - ANGLE_USED for the frame
     - 0
     - 0
   * - STATUS `angle_stale`
     - set by the latch
     - set by the latch
   * - tile requests, tile stream and latency
     - those of the frame at angle 0
     - the same
   * - ANGLE, STATUS `angle_valid`
     - unchanged
     - unchanged

Software sees the pass-through only in the picture. ANGLE_USED reads 0 both for a passed frame and for a frame
composited at a measured angle of 0. STATUS `angle_valid` tells them apart, because a frame is passed through only
when it is latched while that bit is 0.

The frame already latched when the first pass ends is still passed through. The first frame latched after the pass
is composited with its angle. A pass whose `pass_done` falls in the latch cycle itself counts for that latch, as the
angle and `angle_valid` change in the same cycle, so its frame is composited with the new angle. That latch still
sets `angle_stale`, and the next latch does not. A core reset clears the measured state with `angle_valid`, so after
it frames are passed through again until a pass ends. The warp specification gives the rule cycle by cycle in its
section Pass-through without a measured angle, and the bench part `pass_through` checks it.
