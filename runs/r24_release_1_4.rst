================================================================
r24: release 1.4 built from the merged RTL, two misses left open
================================================================

r24 is ``make signoff NUM_CORES=8`` from a clean checkout of ``badc435`` beside the locked limits, RTL and
testbench, with an empty build folder, not interrupted, from 03:10 to 06:45. ``badc435`` carries the pass-through
rule in the RTL (``440eeba``), main without the ECO's files (``4908bd0``) and the repeatable synthesis
(``c7a19e7``). A second checkout of the same commit ran ``make route NUM_CORES=8`` beside it from an empty build
folder, and CI ran beside its last 1 h 40 min.

The sign-off command passed every check but ``faults``, which failed because our own fanout check fails on the clean
database. The verdict is ``SIGNOFF FAIL cherimoya_tvc: 28 passed; failed: faults``, and ``make signoff`` ended with
13 steps passed and 2 failed (sign-off and fanout). Hold at the fast corner is +4.85 ps, under the hand-off margin
of 6 ps. Release 1.4 is therefore not signed off, and release 1.3.1 stays the signed-off release. r24's record rows
were written by ``--record`` in its own checkout and are not committed.

.. image:: images/r24_final.png
   :width: 300
   :alt: routed layout of r24

==========================================  ============  ==================================================
Stage                                       Time          Verdict
==========================================  ============  ==================================================
Flow to the routed database and GDS         1 h 55 min    passes
Final timing and bump table                 12 min        pass (setup +4.01 ps, hold +4.85 ps at FF)
Sign-off run, ``--record``                  50 min        ``SIGNOFF FAIL``: faults 10 of 11, the rest pass
Own checks                                  20 min        floorplan (placed and final), clock, SLVT share,
                                                          macro gates, scan shift and four-state pass;
                                                          fanout fails
Views and views check                       beside the    both pass
                                            rest
Checksums                                   1 min         written
==========================================  ============  ==================================================

Repeatable build
================

Five syntheses of the merged RTL gave the same netlist: two in checkouts in two folders (``c7a19e7``), two in one
clean checkout of ``badc435``, each in an emptied build folder, and r24 with its second rebuild. Every database
from synthesis through the clock tree was byte-identical between r24 and the second rebuild. From global routing
on, the databases differ in about 2,000 bytes of internal order, while the DEF written from each is identical.

================================  ======================================================================  =========
File                              SHA-256                                                                 Same in
                                                                                                          rebuild
================================  ======================================================================  =========
``1_2_yosys.v`` (synthesis)       ``18fef6ed8edfaf3df10f0f495cdc1156beda116bcc7de19a0d535b213557c15e``    yes
DEF of ``5_1_grt.odb``            ``fb9f099c2378ad43eb5849d1c67edc14cffde20ce63da04108aea724a29142d7``    yes
DEF of ``5_2_route.odb``          ``c7b800f716c67ca10f8152b9aab1ec4f6ab3213319fd83595d333833c6a9885b``    yes
DEF of ``5_route.odb`` (routed)   ``e3b40da4eb69f5129f6a63ca7905fd87c5107306b15fcde53f469aa3c8dc503d``    yes
DEF of ``6_final.odb``            ``da26320b764a2224dd915aac740435104c80841a12b162c9be3287f51a564812``    not built
hand-off netlist                  ``13f4bc1a65c667ef3631cba8dda755a06c2d1832cda08c60eb60171f1ccd693b``    not built
================================  ======================================================================  =========

The cause is given in the plan, section Full-layer respin (release 1.4). ``insbuf`` made its 35,197 buffers in a
connection order that changed from run to run, and they are now named after the nets they drive. Source paths are
left out of the netlist. One Yosys thread (``11bdbf0``) had not cured it. A first start of r24 on that commit and
two other syntheses of it in other checkouts gave three different netlists, and that start was stopped after
synthesis.

Figures against release 1.3.1
=============================

=====================================  ====================  ====================  ===========================
Target                                 r22 (release 1.3.1)   r24                   Note
=====================================  ====================  ====================  ===========================
Setup at SS, func                      +13.7 ps              +4.01 ps              ``out_tready`` port path
Setup at SS, shift                     +617.4 ps             +621.6 ps
Hold at SS, TT, FF                     +31.3, +16.8, +7.09   +32.3, +17.1, +4.85   FF under the 6 ps margin
Hold on macro inputs, FF               +7.5 ps               +7.7 ps               estimate
Macro clock gate enables, SS           +299.9 ps             +309.0 ps
Clock insertion / skew, SS             317.5 / 54.6 ps       321.2 / 66.3 ps       ours 345 / 75
Port registers from the mean, SS       15.4 ps               27.5 ps               limit 44.45 ps
SLVT share                             16.64%                17.78%                at most 25%
Utilization at the floorplan           54.1%                 54.2%                 spares 286.5 um2 beside it
Die area                               48,409 um2            48,409 um2
Power, workload                        57.73 mW              58.11 mW              at most 81.0 mW
IR drop VDD / VSS                      0.75 / 0.94%          0.77 / 1.06%          at most 2%
Worst slew                             261.5 ps              255.2 ps              limit 320 ps
Fanout on the warp and blend path      24                    25 (two flops)        limit 24, fails
Latency / output rate                  12 cycles / 2         12 cycles / 2
Cells at synthesis                     122,487               122,796
Wire length                            570,701 um            560,034 um
Routing, DRC, LVS                      clean                 clean                 DRC on 99 of 494 windows
Scan shift, four-state                 pass                  pass                  16 chains, 3,275 bits
Mutants, coverage                      29/30, 19/20; 99.7%   29/30, 19/20; 99.7%   lines; branches 99.2%
Views check                            passes                passes
=====================================  ====================  ====================  ===========================

Worst paths
===========

- Setup at SS, +4.01 ps: ``out_tready`` to ``u_pixel.u_out_stage.out_tdata[51]``, a port path whose input budget
  follows the tree. It was +17.0 ps in r17 and +13.7 ps in r22. The port registers now sit up to 27.5 ps from
  the mean arrival against 15.4 ps in r22. Whether that spread is what took the 9.7 ps was not traced.
- Hold at FF, +4.85 ps: the scan link from ``spare_04_16_flop`` (already RVT after the first hold ECO round) into
  the SI pin of ``u_tracking.u_matcher.g_accumulate_lane[3].g_accumulate_offset[1].tail_carry[6]``. The routed
  hold ECO lists the cells of a path and swaps them one threshold slower, and this path had no cell left to swap.
  Eleven other paths under 7 ps were lifted in the first round by swapping their launching flops.

Misses and their fixes
======================

Fanout. ``u_coord.u_coord.u_points.a_part[1].b_part[0].operand_b_q[3]`` and ``[4]`` each drive 24 gates and the
next flop's SI pin, 25 leaf pins against the limit of 24. In r23 the first of them drove 13 gates and a scan
link. The point generator's trees give each operand bit 12 partial products. Besides ten NOR2 partial products,
the two bits now feed OR4, OAI22 and OA22 gates of the first adder level, which the flow's delay-oriented ABC
script built straight from the operand bits, and the merged RTL moved its choices. The synthesized netlist
already shows 25. A first attempt mapped the point generator's four multiplier trees first, on their own, with
ABC's standard script for a Liberty library. It gave a largest fanout of 23 before scan and 24 after placement, but
the trees' outputs went from +118 ps of setup slack after placement in r24 to -52 ps, so it was not taken. A
second attempt mapped only the partial-product gates (the gates that read the operand registers) on their own with
the flow's script, so that the rest could not be built from the operand bits. The operand registers then stayed
under the limit, but the same script moved its choices elsewhere, and ``u_coord.u_coord.u_points.accumulator[47]``
drove 28 leaf pins at synthesis. A third trial, synthesis only, ran the flow's script without its SOP balancing
step (``&if -g``) on the whole design, and the same accumulator register drove 38. None is in the flow, and the
fanout stays open (pending list).

Hold margin. The routed hold ECO now takes the capturing flop one threshold slower when no cell on a path has a
slower twin, under the same setup guard. On a copy of r24's final database the link above went from +4.85 ps to
+7.63 ps in both modes, with setup unchanged.

Not run or not judged
=====================

- The ``--release`` run was not started, since the sign-off run failed.
- The routed DEF of the final database and the hand-off netlist were not rebuilt a second time.
- The hold ECO's new rule was run on a copy of r24's database, not in a ``make signoff``.
- DRC ran on 99 of the die's 494 windows, as the command draws them.
