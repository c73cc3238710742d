======================================
r01, r02: first placement of the block
======================================

The first two runs took the integrated RTL through synthesis, floorplan, macro and pin placement, the power grid,
scan replacement and stitching, and global and detailed placement. Both used `OFFSET_RANGE` = 4 and a 32-word
coordinate FIFO. r02 differs from r01 only in the synthesis hook that keeps the replicated registers (Yosys had
merged 79 reset copies into one in r01).

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - Cells at synthesis
     - 119,727
     - 125,198 (102,321 logic, 22,877 buffers and ties, 20,751 flops)
   * - Core (um)
     - 188.1 x 263.3
     - 191.4 x 267.8
   * - Utilization at floorplan
     - 0.541
     - 0.541
   * - Setup WNS / TNS, slow corner
     - -417.5 ps / -48.3 ns
     - -416.0 ps / -12.5 ns
   * - Hold WNS, fast corner, before repair
     - -12.5 ps
     - -12.5 ps
   * - Flops over 24 leaf pins
     - 273
     - not run

Lines from the r02 timing report (`make place-timing`)::

   u_host.u_fabric_reset_sync.stage_first$_DFF_P_/D   860.84 1276.80 -415.96 (VIOLATED)
   u_pixel.u_tile_cache.fill_y[1]$_DFF_P_/D           825.22 1074.22 -249.01 (VIOLATED)
   failing endpoints u_pixel.u_bilinear 135
   failing endpoints u_pixel.u_blend 37
   failing endpoints u_host.u_reg_file 36
   failing endpoints u_tracking.u_tracker 17

Causes and fixes
================

- The worst path ran from the `hresetn` pin into the first stage of its synchroniser on `clk`. The pin's budget of
  1.25 ns against `hclk` already exceeds the crossing's bound of one core period, so no placement could meet it. The
  fabric reset is now registered on `hclk` before it crosses, and its minimum length grew from 5 to 6 `hclk` cycles.
- `tile_tlast` fed about 20 levels of fill control behind a 445 ps port budget. The tile stream and every other
  pixel-path port are to be registered at the boundary.
- The bilinear and blend multiply-add stages miss by up to about 200 ps after placement. They are being rebuilt
  with carry-save products and kept prefix adders.
- The coefficient read from `homography_interp` to the register file crosses the die (about -200 ps in r01).
- The fanout check found 273 flops over 24 leaf pins, led by the coordinate FIFO read pointer (2,819 in r02's
  check, with the scan input pin counted) and the output FIFO read pointer (747).
- The cell count is about twice the plan. About 17,500 instances of it are dead logic kept by the adder structures
  and removed at the floorplan. A trial synthesis with ABC mapping instead of `-noabc`, on later RTL, stayed far
  above the estimate too (it has no run record), so the mapping alone does not explain the size. We keep `-noabc`
  for timing and record the count as a miss against the estimate.

The early sign-off run (`signoff run --early`) on the r02 placement passed lock, taps, exceptions, constrained and
sdc (85,901 timed endpoints, 10 exceptions). The picture below is the r02 placement.

Not checked in these runs: clock tree, routing, hold repair, IR drop. `check_floorplan` passed every rule in r01;
in r02 its chain trace stopped after 687 of 1,375 flops of chain 9, which is still to be explained.

.. image:: images/r02_place.png
   :width: 300
