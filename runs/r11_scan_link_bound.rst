=============================
r11: scan links bounded
=============================

r11 is `make signoff NUM_CORES=6` from a clean checkout of `6fdeaa2`: r10's design with the scan links bounded at
66 um (`flow/scan_reorder.tcl`, derived in the design plan, Scan chains) and a 20% slew margin on the repair at
global route. Synthesis, floorplan and placement came out identical to r10's. It routed with no pin over the slew
limit before the ECO, and sign-off's slew items all pass. The run still ends ``SIGNOFF FAIL``, because every scan
link repeater and its output net had the same name.

.. image:: images/r11_final.png
   :width: 260
   :alt: routed layout of run r11

Scan links
==========

The regrouping now takes the latest group that starts within 66 um and the nearest group only where none does.
The link from the ``scan_in`` buffer and the link into the fixed last flop of each chain were still longer on
most chains, and got BUFx2 repeaters. The tree stage printed::

   Scan links across clock nets: 13951 before regrouping, 3134 after
   Scan link lengths (um)      up to 10   10-20   20-40   40-66   66-100   over 100   longest
     before                        19425     128      22       4        3          7     143.0
     after                         17579     934     601     448        6         21     239.1
   Scan links over the 66 um bound after regrouping: 27, given 40 repeaters

"Before" is the order stitched by location, and "after" is counted between flops, before the repeaters. Measured
pin to pin on the tree-stage databases of the same placement, the order of r09 and r10 (latest to earliest arrival,
no bound) and the bounded order compare so:

.. list-table::
   :header-rows: 1

   * - Links (um)
     - up to 40
     - 40-66
     - 66-100
     - 100-150
     - over 150
   * - arrival order alone (r10)
     - 18,734
     - 308
     - 222
     - 233
     - 92
   * - bounded (r11), after repeaters
     - 19,113
     - 456
     - 20 (66 to 70 um, pin offsets)
     - 0
     - 0

The bound costs hold delay on scan links, since a group that is out of reach is visited later and then captures
after it launches. Hold cells by class at the tree stage (``scripts/hold_cells.tcl`` on ``4_cts.odb``), on the same
placement:

.. list-table::
   :header-rows: 1

   * - Class
     - r08
     - r10
     - r11
   * - input ports
     - 463
     - 377
     - 395
   * - macro inputs
     - 1,080
     - 555
     - 571
   * - scan links across clock branches
     - 1,514
     - 323
     - 525
   * - functional
     - 744
     - 270
     - 275
   * - total
     - 3,801
     - 1,525
     - 1,766

So 202 of the 1,191 scan-link hold cells that the arrival order saved against r08 come back. At the tree stage the
placement estimate read 33 pins over the slew limit against 844 with arrival order alone.

Slew after routing
==================

The repair at global route found 26 nets over its target (r10: 169 at no margin) and buffered them. After routing,
before any ECO, the ECO stage printed::

   Round 0: 0 pins over 300 ps
   Drivers swapped: 0
   Pins over the Liberty limit of 320 ps: 0

Sign-off read every slew item as passing, worst ``u_pixel.u_out_stage.g_entry[1].value[34]$_DFF_P_/SI`` at 271.5 ps
at the slow corner (r10: six pins over, worst 361.0 ps), and failed electrical only because the pending row had
nothing left under it. The total wire length fell from 602,157 um to 550,342 um.

The router's DRT-1231 from the buffering ECO of r09 is no longer met, because no buffer is added after routing.
Its log was overwritten by the ECO that followed it, so the tool's lines are not kept here. A repeat of that
attempt on r09's database is described in r12's record.

What failed
===========

Each repeater was created with the name ``scan_link_repeater_N`` and drove a new net of the same name. The netlist
that sign-off writes then declares both, and Yosys stops::

   ERROR structure    0 of 1 items passed, 18 s
           error run: yosys exited with 1: .../layout/final.v:305959: ERROR: Cannot add cell `\scan_link_repeater_1'
           because a signal with the same name was already created

The same stop failed rtl, equiv, crossings, gatesim, power and ir, and parasitics found the 40 repeater nets
without parasitics. Our scan shift simulation failed on the same netlist in Icarus. The nets now take the suffix
``_net`` (`01e66b4`). With the nets renamed in a copy of r11's final database, the scan shift simulation passed
(16 chains, 1,428 shift cycles, 3,259 bits checked).

Other results
=============

- Timing at sign-off: setup +0.89 ps at the slow corner (``out_tready`` to ``u_pixel.u_out_stage.out_tdata[0]``),
  hold +2.63 ps at the fast corner. The routed ECO now swaps cells on paths under +3 ps to SLVT. On a copy of r11's
  database it swapped three (``input288``, ``_090590_``, ``place4370``) and the slow corner read +29.62 ps, with hold
  unchanged at +2.63 ps (fast) and +31.97 ps (slow).
- Clock report, routed: insertion 324.3 ps, skew 89.4 ps, the same lone register as r10 at 234.9 ps.
- drc clean, die 48,409 um2, SLVT share 21.06%, floorplan, fanout and four-state checks passed.
