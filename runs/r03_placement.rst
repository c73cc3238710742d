=======================================
r03: placement within the timing target
=======================================

r03 ran the committed RTL of `a903671` (copied out with `git archive`, so edits in progress were not picked up)
through synthesis, floorplan and placement with eight threads. Against r02 it has the fixes that r02's record
listed: the fabric reset registered before it crosses, every pixel-path port registered, carry-save lerps and blend
with kept prefix adders, one-hot FIFO and queue reads with kept copies, registered accumulator operands in the
coordinate path, the coefficient read request registered in the register file, `OFFSET_RANGE` = 2 and a 16-word
coordinate FIFO.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Cells at synthesis
     - 125,198
     - 120,924
   * - Core (um)
     - 191.4 x 267.8
     - 182.0 x 254.6
   * - Utilization at floorplan, after placement
     - 0.541, 0.58
     - 0.541, 0.57
   * - Setup WNS / TNS, slow corner, ideal clocks
     - -416.0 ps / -12.5 ns
     - -22.0 ps / -0.12 ns
   * - Failing endpoints
     - 293
     - 13
   * - Hold WNS, fast corner, before repair
     - -12.5 ps
     - -12.6 ps
   * - Flops over 24 leaf pins (warp and blend path)
     - 273 (r01)
     - 163, worst 40

Lines from `make place-timing`::

   worst slack max -22.00
   tns max -117.11
   failing endpoints u_host.u_reg_file 12 worst -21.998293
   failing endpoints u_coord.u_coord 1 worst -5.160650

`check_floorplan` passed every rule, including the chain trace that stopped early in r02 (16 chains over 19,048
scan flops, 1,263 or 1,264 flops each and 97 on the `hclk` chain). The early sign-off run on this placement passed
lock, taps, exceptions, constrained and sdc (79,219 timed endpoints, 10 exceptions).

Remaining paths and next fixes
==============================

- The worst path runs from the registered coefficient request through the 144-way coefficient selects to the AHB
  read data register (`u_host.u_reg_file.access_rdata`), about ten levels with fanouts up to 15. It is within the
  target for this stage and is expected to close in the repair after the clock tree.
- 163 flops still drive more than 24 leaf pins. Most reach 25 because the scan input of the next flop in the chain
  counts too, so the replicas are being resized to 23 functional loads. The worst is
  `u_pixel.u_tile_cache.send_loaded` with 40.
- The cell count is still well above the estimate. 39,206 of the cells at synthesis are buffers and ties, which
  the size rule leaves out, so the logic count is 81,718.

Not run: clock tree, hold repair, routing, IR drop.

.. image:: images/r03_place.png
   :width: 300
