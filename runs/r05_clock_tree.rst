=========================================
r05: first clock trees on the r04 netlist
=========================================

r05 took the r04 netlist (RTL `f2e6c5e`, seven threads, same placement figures as r04 to the picosecond) through
the clock tree stage several times while the tree hooks were written, then through global routing and on to
detailed routing as the path-finder for the frozen RTL. Every tree below was judged on its database saved before
repair (`4_1_cts_tree.odb`), at the slow corner with placement parasitics.

Tree builder and macros
=======================

The tree builder (TritonCTS, SLVT buffers, clusters of at most 30 sinks within 50 um) splits `clk` into a tree
for the 276 clock gates and one for the 5,966 ungated registers, and balances the two at the gates' clock pins
with five or more delay buffers on the register side. Its root is placed 100 um from the southwest port, so the
first runs had a single trunk net from the port driver.

- Hanging each macro's clock pins on the nearest register leaf net put the register-file pins at 505 ps, 38 um of
  wire behind a leaf that already drove 20 flops (two 25 fF clock pins per register file).
- A buffer of its own beside each macro, driven from the leaf's parent net, still gave 442 to 492 ps, because the
  parent nets are long and the buffer's input wire crossed most of the north edge.
- The kept version drives each macro's buffer from the tree buffer that feeds the nearest leaf, skipping wire
  repeaters, and cuts every clock wire over 60 um with repeaters (`repair_clock_nets -max_wire_length 60`). The
  same command gave the trunk four repeaters from the port to the root near the centre (86.5, 127.7 um).

Gate branches
=============

A pass that moved each clock gate up the tree by one buffer per 25 ps of lateness was tried and dropped. It moved
257 buffer steps, the new long wires to the higher nets were repeated again, and the gated registers ended between
-26 and +161 ps of the ungated mean, against about +20 before. The gates now stay where the builder put them.

Hold on the scan inputs
=======================

With the chains stitched by location before the tree, 13,687 chain links joined flops on different clock nets.
Hold repair found 12,006 failing endpoints, nearly all scan inputs, and had inserted 11,311 buffers (+3.0% area)
with 30.6 ns of hold TNS left when it was stopped. Two fixes went in:

- The platform's delay cells (`HB1xp67` to `HB4xp67`, RVT) are freed for hold repair after the tree. The same
  repair then finished with 6,878 cells, setup at -1.9 ps and hold at -23.5 ps on a few scan inputs.
- Each chain is regrouped by clock net after the tree (`flow/scan_reorder.tcl`), groups in the order they first
  appear and the last flop kept last. Links across clock nets fell to 2,660, and the regrouped database passed the
  scan shift simulation through all 16 chains. This was first used in r06.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - After the tree, before repair
     - After repair in the tree stage
     - After global routing and its repair
   * - Setup WNS
     - -69.7 ps
     - -1.9 ps
     - +0.03 ps
   * - Hold WNS, fast corner
     - -105.2 ps
     - -23.5 ps
     - +7.1 ps
   * - Hold cells inserted
     -
     - 6,878
     - 615 more
   * - Clock insertion, min / mean / max
     - 367.7 / 410.7 / 465.9 ps
     -
     -
   * - Clock skew over registers and macro pins
     - 98.2 ps
     -
     -
   * - Trunk, port to root buffers
     - 130.7 ps
     -
     -
   * - Global route overflow
     -
     -
     - 0 (15.5% of resources used)

Lines from the reports::

   [INFO RSZ-0046] Found 12006 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6878 hold buffers.
   Scan links across clock nets: 13687 before regrouping, 2660 after
   FAIL clock_insertion 465.9 ps at the slow corner, limit 350 ps
   FAIL clock_skew 98.2 ps at the slow corner, limit 80 ps
   Total          5677085        877053           15.45%             0 /  0 /  0

Diagnosis
=========

- Insertion misses 350 ps by 116 ps. The trunk takes 131 ps against a budget of 70 (the port's own driver into
  100 um of wire, then four repeaters that `repair_clock_nets` sized as small as BUFx4f), and the builder's delay
  buffers that match the register tree to the gate tree add about 100 ps to every branch.
- Skew misses 80 ps by 18 ps. Registers alone spread by 90 ps; the macros arrive last (up to 466 ps at the
  silhouette table, 75 um from its nearest leaf).
- A designed trunk of BUFx16f repeaters placed on a straight route, and gates split so that no gated branch needs
  more than one level below its gate, are the next fixes. Neither is in the frozen flow.

Detailed routing
================

Detailed routing stopped in its first iteration, 9.6 minutes in, on the pins of the two mirrored tile banks on
the west edge::

   [ERROR DRT-0255] Maze Route cannot find path of net u_pixel.g_bank\[0\].u_bank.read_data\[61\] in worker of routeBox ( 15960 39900 ) ( 19950 43890 ).
   Failed to find a path between pin u_pixel.g_bank\[1\].u_bank.u_macro/wd_in[98] and source aps:

Every SRAM pin is an M4 square one wire wide (24 nm), and the M4 tracks run at 12 + 48k nm. The floorplan placed
the macros exactly at y = 22,410 nm, which put every pin centre 42 nm off its track, so no wire could land on a
pin. The west banks failed first only because their tiles are routed first. The macro placement now moves each
macro down to the nearest position with its pins on track (r06: 0 of 2,299 pins off track). Nothing after
detailed routing ran in r05.
