======================================
r06: first full pass on the frozen RTL
======================================

r06 ran the frozen RTL (`60ffb9a`) from synthesis to GDS: synthesis and the first placement at seven threads,
then floorplan and placement again at 14 threads once the macros were put on the M4 track grid, the clock tree
and global routing at 14 threads and detailed routing at 12. Against r05 it adds the last fanout replicas, the
output sideband reset, the scan regrouping by clock net after the tree and the macro track alignment.

Placement
=========

The core is 182.25 x 255.15 um at 54.0% (height over width 1.400), the outline that the RTL freeze records. Every
floorplan rule of `check_floorplan` passed, and no flop on the warp and blend path drives more than 24 leaf pins
(largest 24). Before the macro move, the same netlist placed at -17.9 ps; with the macros 42 nm lower it placed at
-28.5 ps and -0.32 ns TNS, both within the placement target.

Clock tree
==========

The tree stage regrouped the chains from 13,632 links across clock nets to 2,602, and hold repair then needed 871
cells (r05 without regrouping: 6,878). Lines from the reports::

   Scan links across clock nets: 13632 before regrouping, 2602 after
   [INFO RSZ-0046] Found 3688 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 871 hold buffers.
   FAIL clock_insertion 471.6 ps at the slow corner, limit 350 ps
   FAIL clock_skew 102.6 ps at the slow corner, limit 80 ps
   PASS slvt_share 15.36% of 88600 standard cells are SLVT, limit 25%

The insertion and skew misses have the causes given in the r05 record: a 132 ps trunk and the builder's delay
buffers that match the register tree to the clock gates' tree.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - Placement
     - Tree, after repair
     - Global route, after repair
     - Routed, sign-off (func)
   * - Setup WNS
     - -28.5 ps (ideal clocks)
     - -0.55 ps
     - -0.45 ps
     - -19.7 ps, 5 endpoints
   * - Hold WNS, fast corner
     -
     - +6.0 ps
     - +9.4 ps
     - -12.4 ps (SS: -21.3 ps), 1 to 3 endpoints
   * - Hold cells inserted
     -
     - 871
     - 254 more
     -
   * - Overflow / router markers
     -
     -
     - 0 (15.9% of resources used)
     - 9 after 64 iterations; sign-off counts 12
   * - Area, cells and macros
     - 25,127 um2
     -
     - 27,821 um2 (60%)
     - 27,821 um2

On the routed database, with the extracted parasitics of the final report, the same scripts give::

   FAIL clock_insertion 447.0 ps at the slow corner, limit 350 ps
   FAIL clock_skew 102.1 ps at the slow corner, limit 80 ps
   PASS slvt_share 15.42% of 88875 standard cells are SLVT, limit 25%

with a trunk of 114.3 ps.

Detailed routing and GDS
========================

Detailed routing took 29.5 minutes at 12 threads (pin access about 7, the first iteration 7) and ended after 64
iterations with 9 markers, all rect-only shapes on the trunk's double-width nets where their vias land on M4 and
M5. The fill, the final report and the GDS then ran on that database. The flow's final report gives -19.7 ps of
setup and -57 ps of TNS with the functional constraints of the flow.

The whole sign-off run on this database (`signoff run ... -j 10 --record`, 28 minutes) ends OPEN. It passes lock,
design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, power, DRC,
LVS, corners, parasitics, SDC, constrained, exceptions and goals; antenna is not applicable (the kit has no antenna
rules). Its figures are in `runs/signoff.csv`. The last lines::

   PASS  drc          3 of 3 items passed, 1286 s
   OPEN  routing      5 of 7 items passed, 1332 s
   OPEN  rtl          5 of 6 items passed, 1696 s
   SIGNOFF OPEN cherimoya_tvc (not signed off): 22 passed; open: rtl, routing, ir, slack, clocks, electrical

These stay open, each listed in `signoff/pending`:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - routing
     - 12 rect-only markers on M4 and M5
     - double-width rule on the trunk nets
   * - slack
     - setup -19.7 ps on 5 endpoints; hold -21.3 ps from `scan_in[13]`
     - register file read mux (`port_bin` to `access_rdata`); an unbuffered scan input meeting a late flop
   * - electrical
     - 7 scan ports without a buffer
     - chains stitched after the port buffers were placed
   * - clocks
     - 3 of 662 port registers 54 to 58 ps from the mean
     - the tracker's input registers arrive late (`input_user` +57.7 ps at SS); not diagnosed yet
   * - ir
     - 2.60% on VDD, 3.67% on VSS
     - the northwest register file is 44 um from the nearest VSS bump, fed through its M5 macro straps
   * - rtl
     - 26 registers differ in the proof
     - fed by register bits that synthesis removed as constants or merged; not proved unreachable

The run before this one had two more misses that were constraint faults, both fixed in the shift mode's SDC for
this run: `rst_n` reached the stream handshakes through the reset bypass and was held to the core period
(-2.44 ns on output setup), and it had no shift-mode input budget.

ECO attempts
============

`flow/eco_route.tcl` (removed after r07, when the flow took over its trunk and scan port fixes) worked on the routed
database before fill. Two forms were tried and neither was kept:

- Trunk nets only, back to the default width with double spacing. Detailed routing stopped with DRT-1231 on three
  untouched pins that had lost their access points, once after fill and once before it, and once more with the
  saved access points kept (`-no_pin_access`).
- The full round: trunk width, a buffer on each of the 32 scan ports, repair at both corners with extracted
  parasitics (792 hold cells, no setup miss in the flow's view), the new and resized cells legalised with the rest
  locked, and 1,650 nets, including those of the three pins, routed again. The first routing iteration reached 1.68
  million markers at 60%, so the run was stopped. The cause was not found in the time left.

Not run: the hand-off views were written after the sign-off run (`make views`); no ECO result is in the database.

.. image:: images/r06_final.png
   :width: 300
