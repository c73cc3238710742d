==========================================
r10: locked outline and M7 trunk, no bound
==========================================

r10 is `make signoff NUM_CORES=8` from a clean checkout of `ee4108d`, the RTL of r09 (`2e39b83`) with the outline
locked at 182.25 x 255.15 um and the clock trunk widened on M7 only. It judges the two fixes that r09 left unrun.
The whole sign-off run ends ``SIGNOFF FAIL``: 23 checks pass, drc and goals fail only because their pending rows
were no longer needed, electrical stays open on scan-input slew, and rtl stays open under its 'tool:' row.

.. image:: images/r10_final.png
   :width: 260
   :alt: routed layout of run r10

What the run closed
===================

- DRC: the deck ran 258 rules and found nothing. r09's two M6.W.3 markers came from double width on a vertical
  M6 trunk wire, and the trunk rule now widens M7 only.
- Die area: 48,409 um2 against the goal of 48,417. With the locked outline the floorplan check reads a starting
  utilization of 54.2% ((12,588 um2 cells + 12,594 um2 macros) / 46,501 um2 core) at a height over width of 1.400.

The sign-off command printed::

   FAIL  drc          3 of 4 items passed, 1480 s
           fail pending/*: nothing fails under the pending row cherimoya_tvc:drc: remove the row
   FAIL  goals        3 of 4 items passed, 0 s
           fail pending/*: nothing fails under the pending row cherimoya_tvc:goals: remove the row
   SIGNOFF FAIL cherimoya_tvc (not signed off): 23 passed; failed: drc, goals; open: rtl, electrical

Both rows are removed for r12.

What stayed open
================

- Slew: six scan inputs over 320 ps at the slow corner, worst ``u_host.u_reg_file.coef_reg[21].value[3]$_DFF_P_/SI``
  at 361.0 ps. The chains were still ordered by clock arrival alone, so this was expected, and r11 carries the
  bound on link length. The routed ECO swapped 45 drivers to SLVT and left 11 pins over its 300 ps target.
- Clock skew: our clock report read 92.1 ps against 80 on the routed database, with insertion at 329.2 ps. The
  earliest sink, ``u_tracking.u_tracker.patch_wr_en$_SDFF_PN0_``, arrived at 237.1 ps, 19 ps ahead of the next
  (256.3 ps). It was the only ungated register of its region, so its group buffer drove it alone with no level of
  the tree builder beneath. r11 has the same tree, and r12 carries the fix.
- rtl: the same 2,558 registers, 21 macro inputs and ``roi_tready`` as on r09.
- The hand-off views' timing check fails at every output, as in r09.

Clock report on the routed database (slow corner, extracted)::

   clk                   sinks      min     mean      max
   trunk                          212.1
   tree                  19510     25.0     81.8    117.1
   insertion             19510    237.1    293.9    329.2
     registers, ungated   6199    237.1    288.8    318.2
     registers, gated    13299    256.3    296.3    329.2
     macros                 12    256.4    281.6    299.0
   skew                            92.1
   PASS clock_insertion 329.2 ps at the slow corner, limit 350 ps
   FAIL clock_skew 92.1 ps at the slow corner, limit 80 ps

The trunk took 212.1 ps, 10.5 ps more than in r09 on the slightly different placement of the locked outline.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Setup WNS, slow corner, func
     - +12.3 ps
     - +9.66 ps
   * - Hold WNS, fast corner
     - +1.7 ps
     - +2.39 ps
   * - Die area
     - 48,523 um2
     - 48,409 um2
   * - DRC markers
     - 2
     - 0
   * - Scan inputs over the slew limit
     - 5 (377 ps)
     - 6 (361 ps)
   * - Clock insertion / skew, routed
     - 317.4 / 56.4 ps
     - 329.2 / 92.1 ps
   * - Static IR drop, VDD / VSS
     - 1.38% / 1.95%
     - 1.37% / 1.95%
   * - Power, workload (estimate)
     - 91.1 mW
     - 90.6 mW
   * - SLVT share
     - 21.14%
     - 21.08%

Scan shift (16 chains, 3,259 bits), four-state, fanout (largest 24) and the floorplan check passed. The hold figure
ends on a register of ``u_host.u_reg_file`` launched from ``u_coord.u_alpha``.
