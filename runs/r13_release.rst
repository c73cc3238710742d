=============================
r13: release candidate
=============================

r13 is `make signoff NUM_CORES=10` from a clean checkout of `adf13aa`: r12's design and flow, with the rtl row back
in `signoff/pending` (its reason the stage-by-stage runs of r12) and the cells row at r12's count. It took 2 hours
(flow 70 minutes, sign-off run 20 minutes, hand-off views 36 minutes beside it). The whole sign-off run ends::

   FAIL  rtl          3 of 6 items passed
           fail registers: 2558 of 20039 registers' next states differ from the RTL: ...
   SIGNOFF OPEN cherimoya_tvc (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

and every own check and the views check pass::

   PASS clock_insertion 321.4 ps at the slow corner, limit 350 ps
   PASS clock_skew 66.1 ps at the slow corner, limit 80 ps
   PASS slvt_share 21.06% of 87062 standard cells are SLVT, limit 25%
   SCAN SHIFT PASS 16 chains, 1428 shift cycles, 3259 bits checked
   FOUR-STATE PASS 200 clk cycles after reset without X or Z
   === views: PASS
   === views_check: PASS
   12 passed, 0 failed

The figures were recorded with ``--record`` into `runs/signoff.csv`.

.. image:: images/r13_final.png
   :width: 260
   :alt: routed layout of run r13

Against r12
===========

The tree stage gave the same scan regrouping as r12 (30 links over the bound, 43 repeaters) and the same hold cells
by class (``scripts/hold_cells.tcl`` on ``4_cts.odb``: 1,778, of them 519 on scan links across clock branches), and
the routed clock report the same figures. The routed results differ slightly, with 10 threads in both runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - Setup, func, SS
     - +18.6 ps
     - +19.4 ps
   * - Hold, func, FF / SS
     - +3.5 / +30.5 ps
     - +3.5 / +30.5 ps
   * - Worst slew
     - 275.5 ps
     - 276.0 ps
   * - Wire length, vias
     - 551,501 um, 913,333
     - 551,507 um, 913,487
   * - Power at the workload
     - 90.41 mW
     - 90.41 mW
   * - Bench simulation
     - 29.1 s
     - 26.3 s
   * - Views check, largest difference (slow, typical, fast)
     - -0.09, 0.08, 0.03 ps
     - -0.09, 0.08, 0.03 ps

The worst hold path at the fast corner is r12's (`patch_wr_en` to the edge patch's `wen_in`, +3.52 ps), and r12's
record gives what holds it.

Release run
===========

``signoff run signoff/cherimoya_tvc.toml --release -j 12 --out build/signoff/release`` ran on r13's database from a
clean checkout of `f067f6e` (r13's record and `runs/signoff.csv`; design and flow as `adf13aa`). It took 23
minutes and ends::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL cherimoya_tvc (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

Every check but rtl passes, and the record check finds the run's figures within 2% of `runs/signoff.csv`. rtl
fails with the same three items as in the whole run, each printed with the open row's reason; a release run
accepts no open row.
