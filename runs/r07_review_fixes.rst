==========================================
r07: review fixes, scan port buffers, mesh
==========================================

r07 ran RTL `fc3de44` from synthesis to GDS at ten threads, with the flow of `7f60534`. Against r06 the RTL
fetches every tile again in each frame (DR-18) and keeps the bridge's error flag through a core reset (DR-19), and
the coefficient port registers its bin and index already decoded. The flow buffers every scan port when the chains
are stitched, gives the trunk double width on M6 and M7 only, and doubles the conductance of the M8 and M9 mesh.

Results
=======

Synthesis gave 122,924 cells and the floorplan 182.41 x 255.15 um at 54.1%. After the tree the flow read -0.24 ps of
setup and +5.0 ps of hold, and after global routing -0.83 ps with no overflow. Detailed routing ended with no marker
after 28.9 minutes::

   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 28:51.64[h:]min:sec. CPU time: user 14871.33 sys 470.50 (885%). Peak memory: 18176440KB.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - r06
     - r07
   * - routing (router and sign-off markers)
     - 12 rect-only markers on the trunk
     - pass, 0 markers
   * - electrical
     - 7 scan ports without a buffer
     - pass
   * - setup at SS (func)
     - -19.7 ps, 5 endpoints (`port_bin` to `access_rdata`)
     - -12.7 ps, 3 endpoints (`port_read` to `access_rdata`)
   * - hold, worst corner
     - -21.3 ps at SS from `scan_in[13]`
     - -11.8 ps at FF from `scan_in[10]`
   * - IR drop, VDD / VSS
     - 2.60% / 3.67%
     - below 2% / 2.18%, at the northwest register file
   * - port registers over 44 ps from the mean (SS)
     - 3 of 662, worst +57.7 ps
     - 25 of 661, worst +89.2 ps
   * - clock insertion / skew, routed
     - 447.0 / 102.1 ps
     - 474.0 / 132.2 ps (trunk 107.7 ps)
   * - SLVT share, routed
     - 15.4%
     - 17.2% of 90,039 cells
   * - power, workload
     - 82.4 mW
     - 82.6 mW

The whole sign-off run ended `SIGNOFF FAIL` with 23 checks passing. routing and electrical failed only because
their pending rows no longer had anything to excuse. slack, clocks and ir stayed open. DRC, LVS, gatesim, equiv,
crossings, power and the rest passed.

Causes found
============

- The remaining setup miss is the AHB coefficient read. `port_read` qualifies the AHB selects and then fans out to
  144 select nets of 32 loads each before the word selection, which left about 300 ps of buffering and gating
  ahead of the 144-way OR. The next RTL registers the selects already decoded.
- The scan inputs' hold misses come from routing. The flow repaired them to +10 ps at global route, but the first
  flop of a chain sits on a late branch, and its clock moved after the repair. The next flow repairs these inputs
  against 40 ps of extra hold.
- The 25 late port registers all sit behind a chain of wire repeaters that `repair_clock_nets` puts on long branch
  nets after the tree has been balanced. `input_user` of the tracker, for example, is reached through four
  repeaters (`wire7236`, `wire7218`, `wire7244`, `wire7217`) at about 27 ps each. The placement estimate at the tree
  stage shows the same 25. The next flow moves such registers up their branch.
- The VSS drop is at the corner farthest from a VSS bump. The next floorplan widens M8 and M9 to 1.98 um and halves
  the M7 pitch.

Not valid in this run
=====================

- The sign-off run's `ir` check failed to start because the bump table had been written from the r06 floorplan
  and its points no longer lay on the new straps. The figure above comes from a separate `--only ir` run with a
  table written from the r07 floorplan. `make power-sources` now writes that table from the run, and `make signoff`
  calls it first.
- The coefficient select change was made in the working tree while the sign-off run was going, so its `rtl` check
  compared the r07 netlist with newer RTL (185 unmatched registers, 122 that differ). The rtl figure of r07 is
  therefore not known. The bench, coverage, mutant and gatesim checks of the same run may also have read the
  changed file. They all pass on the committed RTL in later runs.

.. image:: images/r07_final.png
   :width: 300
