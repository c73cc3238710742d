=====================================
r04: placement after the fanout round
=====================================

r04 ran the committed RTL of `568f5bc` through synthesis, floorplan and placement with seven threads. Against r03
it adds the tracking margin work (carry-save threshold test in the tracker, carry-save score rotation in the
matcher, kept compares in the peak finder) and a round of replicas in the pixel and coordinate paths, each sized
to 23 functional loads so that the scan input of the next flop is the 24th sink.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - Cells at synthesis
     - 120,924
     - 122,787
   * - Core (um)
     - 182.0 x 254.6
     - 182.2 x 254.9
   * - Setup WNS / TNS, slow corner, ideal clocks
     - -22.0 ps / -0.12 ns
     - -7.6 ps / -0.12 ns
   * - Failing endpoints
     - 13 (register file 12)
     - 22 (all in `u_coord.u_coord`)
   * - Hold WNS, fast corner, before repair
     - -12.6 ps
     - -12.3 ps
   * - Flops over 24 leaf pins
     - 163, worst 40
     - 11, worst 57

Lines from the reports::

   worst slack max -7.61
   failing endpoints u_coord.u_coord 22 worst -7.608414
   u_coord.u_coord.read_group[3].read_select[4]$_SDFFE_PN0P_/D  831.99  839.60  -7.61 (VIOLATED)
   FAIL fanout: 11 flops drive more than 24 leaf pins
       57  u_pixel.u_tile_cache.fill_last$_SDFF_PN0_
       29  u_coord.u_coord.u_points.invert_register[27].copy$_DFF_P_
       28  u_coord.u_coord.u_points.seed_index_register[0].copy[0]$_DFF_P_

`check_floorplan` passed every rule (16 chains over 19,394 scan flops, 1,286 or 1,287 flops each and 97 on the
`hclk` chain).

Diagnosis and next fixes
========================

- The register file's coefficient path, the worst in r03, now meets. The remaining failures are the point-queue
  read selects of the coordinate path, 7.6 ps short, which the repair after the clock tree is expected to absorb.
- `u_pixel.u_tile_cache.fill_last` drives 57 leaf pins. It was not among the registers over the limit in r03 and
  came out of the same round of edits, so it needs copies of its own. The other ten flops are between 25 and 29,
  the multiplier sign inversions, the seed index, the shift and fraction copies and one valid copy in the pixel path.
  Each needs one more copy.

Not run: clock tree, hold repair, routing, IR drop.

.. image:: images/r04_place.png
   :width: 300
