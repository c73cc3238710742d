=====================================================================================
r25 to r27: release 1.4 with the request bound, the last-beat hold and scan_en timed
=====================================================================================

Release 1.4 is the full-layer respin with the pass-through rule in the RTL (r24). It now also carries three repairs
of the laid-out design and register copies for fanout:

- ``tile_cache``: the request sender waits while 124 or more requests are outstanding. With one accepted request
  still to be counted and one in the port register, at most 127 are then in flight, so the 7-bit counts of
  outstanding and stale requests cannot wrap. Before it, 37 frames cut by an early ``veh_tuser`` against a DMA that
  sends a tile every 276 cycles left 132 requests outstanding, the 128th wrapped the count to 0, the receiver
  dropped the tile that the head entry waited for, and the next frame hung.
- ``veh_ingest``: the vehicle port takes a beat only while the coordinate FIFO, after this edge's pop, holds an
  entry beyond the one the beat pairs with, or once the tile cache reports every tile of the frame received
  (``frame_filled``: the frame's last entry past the lookahead and every fill group retired). Before it, the
  two-entry input buffer took a frame's last beat while the last entry's tile was not yet requested, so a DMA that
  switches its source image at that acceptance answered the request from the next image.
- ``flow/shift.sdc`` no longer holds ``scan_en``, so the shift mode times it from its port, and
  ``make final-timing`` reports those paths.
- The point generator's operand halves and the bilinear horizontal weights are registered twice, one copy for each
  half of the products they feed.

r27 is the release's layout. It ran ``make signoff NUM_CORES=8`` in a clean checkout of ``1f6eb6f`` beside the
locked files, on r26's synthesized, floorplanned and placed databases copied into an empty build folder, from the
clock tree on, from 19:26 to 21:35, with the sign-off command run a second time from 21:15 (below). ``1f6eb6f`` changes nothing that synthesis, floorplan or placement reads against
r26's ``82dea76``, and a second synthesis of ``82dea76`` in another checkout gave r26's netlist byte for byte.

The layout was routed, ECO'd and streamed in 1 h 10 min. The sign-off command first ran with the pending list of
``1f6eb6f``, which still held r24's rows. It was stopped once its checks before ``faults`` had reported, the
checkout was brought forward to ``3783bf8`` (pending list and documents only), and the command ran again on the same
database with ``--record``: ``SIGNOFF FAIL`` (26 passed; failed: faults, open: slack and clocks). ``make signoff`` ended with 13 steps passed and 2 failed: the first,
stopped sign-off run, and our clock report, whose skew of 102.5 ps is over our target of 80 ps (pending list).

.. image:: images/r27_final.png
   :width: 300
   :alt: routed layout of r27

The runs before it
==================

r25 (``make signoff NUM_CORES=8``, clean checkout of ``f79e886``, 16:03) was stopped after synthesis: the fanout
check on ``1_synth.odb`` read 25 leaf pins on
``u_pixel.u_bilinear.g_pixel[1].g_component[2].g_row[0].weight_5[0]`` before scan. With the weights copied
(``7d4bdfa``) a synthesis-only trial read a largest fanout of 23, and r25 was started again at 16:15. It was
stopped in detailed routing when a bench trial with a 2 x 24 frame hung the RTL: the vehicle port judged the FIFO
as if an entry left at every edge, so with one entry a line the second last beat waited for a third entry that did
not exist, while the last entry's fill waited for that beat (``82dea76``).

r26 (``make signoff NUM_CORES=8``, clean checkout of ``82dea76``, 17:10, brought forward to ``5923c30`` at 17:28
while it placed; the commits between change the bench and documents only) built the layout to GDS in 1 h 25 min.
Its sign-off found three faults, none of them in the RTL:

- ``slack``: with ``scan_en`` free, the shift mode timed it into the scan enables of chain 15 and the ``hclk``
  clock gates, 94 endpoints. These are ``clk`` to ``hclk`` crossings under the 889 ps bound of every crossing, and
  the 3 ns shift budget alone is over it: -4.465 ns at SS. A 10 ns bound for these paths (``f37694d``) broke the
  locked bound on ``set_max_delay`` (0.889 ns, check ``sdc``), and budgets against both clocks with false paths
  for the other clock's launch left the crossings without a bound (``constrained``) and the false paths matching
  nothing (``exceptions``). The shift SDC is back to the crossing bound, and the miss stands in the pending list.
- ``crossings``: in shift the functional path from ``u_host.hresetn_registered`` into the core's fabric reset
  synchroniser is searched too; it is listed for the shift mode (``1938265``).
- ``clocks``: port skew 93.3 ps at SS (41 of 663 port registers over 44.45 ps) and clock slew 91.4 ps at TT on
  ``u_pixel.u_out_stage.out_tdata[44]/CLK``; our clock report read 407.8 ps of insertion and 164.1 ps of skew. The
  tree step had moved 102 port registers up their branches, up to 24 onto one tap net (``clk_tap_3_0_0``, 33
  loads), which took the spread from 3 over 44.5 ps (worst 44.7 ps) to 42 over (worst 96.8 ps). On r26's placed
  database the moves, capped at four a net, still left 77 over, and a 35 ps target 74 over. The step now takes the
  moves back when the spread gets worse (``1f6eb6f``), which is what r27 ran.

r26's other results: setup +11.22 ps at SS and hold +7.04 ps at FF in both modes after the routed hold ECO
(15 cells one threshold slower in one round), our fanout check passes on the final database, scan shift through
16 chains and four-state pass, views and views check pass.

Figures
=======

=====================================  ====================  ==============================  ======================
Target                                 r24                   r27                             Note
=====================================  ====================  ==============================  ======================
Setup at SS, func                      +4.01 ps              +11.74 ps                       coordinate path
Setup at SS, shift                     +621.6 ps             -4.47 ns                        ``scan_en`` into hclk
Hold at SS, TT, FF                     +32.3, +17.1, +4.85   +23.64, +14.61, +7.05 ps        both modes
Hold on macro inputs, FF               +7.7 ps               +7.7 ps                         estimate
Macro clock gate enables, SS           +309.0 ps             +225.4 ps
Clock insertion / skew, SS (ours)      321.2 / 66.3 ps       347.3 / 102.5 ps                ours 345 / 80
Clock slew at TT                       within 60 ps          60.05 ps on one pin             limit 60 ps
Port registers from the mean, SS       27.5 ps               39.3 ps                         limit 44.45 ps
SLVT share                             17.78%                16.52%                          at most 25%
Utilization at the floorplan           54.2%                 54.2%
Power, workload                        58.11 mW              58.61 mW                        at most 81.0 mW
IR drop VDD / VSS                      0.77 / 1.06%          0.63 / 1.02%                    at most 2%
Fanout on the warp and blend path      25 (two flops)        within 24                       limit 24
Latency / output rate                  12 cycles / 2         12 cycles / 2
Bench time                             56 s                  59 s                            command's note 40 s
Cells at synthesis                     122,796               122,890
Routing, DRC, LVS                      clean                 clean                           DRC on 99 of 494 windows
Scan shift, four-state                 pass                  pass                            16 chains, 3,294 bits
Mutants, coverage                      29/30, 19/20          29/30, 19/20                    two survivors, as before
Views check                            passes                passes
=====================================  ====================  ==============================  ======================

Checksums (SHA-256): netlist ``faa6a1aed2dbfdb4c232398cf06ed0f045981141af671cabbda84d83a0b7ed12``, DEF of
``5_route.odb`` ``092acc35ebc69b63ea5c1150d9ba781b846158fb09c54e3cfdcff701b5f515f5``, DEF of ``6_final.odb``
``abb59784d8eae8d9ce42a7ec8505a2c997f2a5581a2900e5ea044265126fa32c``, hand-off netlist
``4a55b79331e148aad542095099f3ac56e7b50358bff4ea9768a02098e3f2de46``.

Worst paths
===========

- Setup at SS, func, +11.74 ps: ``u_coord.u_coord.queue_entry[3].word[5]`` to ``u_coord.u_coord.delta[45]``.
- Hold at FF, +7.05 ps in both modes: ``u_coord.u_coord.clamped_delay[143]`` to
  ``u_coord.u_coord.u_fifo.entry[2].word[3]``, after the routed hold ECO took two flops one threshold slower
  (first round: 2 endpoints under 7 ps, worst +6.07 ps).
- Setup in shift, -4.470 ns at SS: ``scan_en`` to ``u_host.u_cdc_bridge.held_wdata[31]/SE``, one of 94 scan
  enables and test enables in the ``hclk`` domain. The path holds the 3 ns budget and about 2.0 ns of buffering
  (a chain of 13 ``BUFx5`` placement buffers, since the flow gives the test controls no setup), against the 889 ps
  crossing bound. Into the ``clk`` domain ``scan_en`` meets the 10 ns shift period.
- Clock slew at TT, 60.05 ps: ``u_tracking.u_matcher.template_word[164]/CLK`` at the far end of a leaf net of 30
  flops behind the matcher's word gate, driven by a ``BUFx16f`` in SLVT.
- Clock skew in our report, 102.5 ps at SS: regions 2_0 to 2_3 and 3_0 to 3_3 arrive at 313 to 347 ps, regions
  2_4 and 3_4 and the register file's configuration branches at 245 to 272 ps. The sign-off command's own clock
  checks pass on skew and port skew. Not traced further.

Checks of this release's own making
===================================

- ``make final-timing`` reports the paths from ``scan_en`` in the shift mode and stops when none is timed. On r26's
  placed database with the shift SDC of ``a0a6e87`` (``scan_en`` held) it stopped with "final_timing: no timed path
  from scan_en in the shift mode".
- The bench parts ``request_backlog``, ``source_switch``, ``late_entry`` and ``single_entry`` and the near-tie warp
  of ``exact_points`` fail on the RTL before the repairs or on the mutant they were written for (testbench
  document). ``make mutants``: 29 of 30 and 19 of 20 control, the two survivors described there.
- Synthesis repeats: ``82dea76`` in r26 and in a second checkout (``make synth NUM_CORES=2``) gave
  ``faa6a1ae...``; ``7d4bdfa`` in r25 and a synthesis-only trial gave ``6d6c1063...``.

Not run or not judged
=====================

- No ``--release`` run: the sign-off run has an open row, which a release run does not accept.
- No second rebuild through detailed routing was made for r27.
- r27 reused r26's placed database instead of placing again; ``make signoff`` from a clean checkout of ``1f6eb6f``
  would place it again from the same netlist.
- The clock skew of our report and the one slew pin were not mended: a stronger leaf buffer or a rebalanced tree
  needs the clock tree and routing again.
- The bench took 59 s in the sign-off run, over the command's 40 s note.
