=========
Testbench
=========

The top-level testbench (`cherimoya_tvc_tb`) drives the block at its ports only, so the same runs serve the RTL and
both netlists. Each run is a program generated from a case file in `tests/cases` by `tb/gen_vectors.py`, which
computes every expected output, AHB response and tile request with the reference model. The bench executes the
program against the block, an AHB-Lite master and a tile DMA model, and compares every output beat, every bus
response and the order of the tile requests. The DMA model flags any request for a tile outside the programmed
source. A run ends with `BENCH PASS` only when nothing differed.

`scripts/run_bench.sh` builds the bench with Verilator and runs all of them. The sign-off command runs the same list
on the RTL, on both netlists and for coverage and mutants. It takes at most 12 runs, so a directed case can follow a
related run in the same program as a second part (the `then` entry of a case file). Both resets are asserted between
the parts, the memories and coefficients keep their contents as the model has them, and the second part's source
images are stored after the first part's. A part marked `keep_tables` loads no coefficients or silhouette lines and
works with those of the run before it, which saves the bus time of the 144 coefficient writes and of the
silhouette lines. A part whose frames take only the angle of its flat pass can set `coefficient_bins` to 1 and load
the nine coefficients of bin 0 alone. The generator stops if a frame of such a part latches an angle that reads a
bin above those loaded.

Most of the simulated time of a tracking run is bus time, because every AHB transfer crosses into `clk` and back
(about 20 `clk` cycles by the wait states of the host interface specification). The template store is therefore
loaded in a greedy word order in which each next word shares the most staging slices with the one before, and only
the slices that change are written. In the vectors of `frames` a full store takes 873 writes, where address order
would take 1,211.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - `frames`
     - Tracking then compositing. The angle of ROI frame N warps vehicle frame N + 1, with compositing switched
       off and on once between frames. Then the `exact_points` part.
   * - `backpressure`
     - Random `out_tready` and input gaps, then a long stall after which the latency must return to its minimum.
   * - `tile_miss`
     - Warps that walk many tiles and cross tile rows inside a beat in both directions, with DMA latency and gaps.
       Prints the rate with misses and the tile traffic.
   * - `workload`
     - Sustained full-rate frames whose tiles are filled in the blanking before them. Prints the output rate and
       the latency, and gives the activity for power.
   * - `reset_core`
     - `rst_n` alone in mid-traffic at the minimum length, with bus accesses during and after it, and swept over a
       bridge transfer. Then the `reset_random` part.
   * - `reset_host`
     - `hresetn` alone in mid-transfer while frames run, and swept over a bridge transfer. The access in the first
       cycle after it is served. Then the `reset_transfer` part.
   * - `reset_both`
     - Both resets together from a random point in traffic, released in either order. Then the `reset_bridge`
       part.
   * - `geometry`
     - Frames one line long and one line short, a late and an early `tlast`, each followed by a good frame, a
       height written in mid-frame, geometry fields out of range and lines narrower than 8 pixels. Then the
       `source_edge` part.
   * - `peaks`
     - Directed ROI frames for best bin 0, best bin 15, an all-zero patch and tied scores. Then stripes at k = 1,
       which set every bit of the last patch row, and a frame at k = 0, which must clear that row again. The upper
       neighbour of its peak has row 63 set, so a stale row would move the angle. Last, stripe frames at k = 0
       against drawn templates. The stripes set every patch bit inside the border, so each template scores its
       own bit count, and one template scores one more from offset -1 on than at -2 (2046 then 2047 and 2048 then
       2049 at bin 9, 2046 then 2047 at bin 1). The neighbours are set so that the fraction shows which score was
       kept. Every pass in this run gives an angle that differs from the one before.
   * - `silhouette`
     - Writes into the live copy fail and change nothing. A copy switch in the last line takes effect at the next
       frame. Then the `source_change`, `source_switch`, `late_entry` and `single_entry` parts.
   * - `tracking`
     - Back-to-back ROI frames, back-to-back vehicle frames at the minimum blanking with the latency limit on
       every beat including the first, a late pass, and ROI frames with k of 1, 2 and 5. Then the `pass_through`
       part.
   * - `tile_errors`
     - `rst_n` in mid-tile, a short tile and a long tile, each followed by good frames. Then the `tile_cancel`
       and `request_backlog` parts.
   * - part `source_edge`
     - Warps whose visible pixels map onto and past every edge of a 10-tile and a 32-tile wide source. Taps past an
       edge must be clamped, never requested and never wrapped (DR-17).
   * - part `reset_bridge`
     - `rst_n` in 125 ps steps over a refused SILHOUETTE write and two reads, and `hresetn` over coefficient writes
       that change every bit. Each transfer gets its own response or ERROR, and a write lands whole or not at all
       (DR-19).
   * - part `source_change`
     - A new trailer image in every vehicle frame under a magnifying warp over 2 x 2 tiles, then a frame restarted
       by an early `veh_tuser` after the image changed (DR-18).
   * - part `tile_cancel`
     - An early `veh_tuser` while the DMA holds an accepted request with no beat sent, whose tile then arrives
       during the restarted frame's fill, and an overlong tile whose tail follows the retry request (DR-16). Last,
       an early `veh_tuser` while the DMA holds `treq_ready` low, so the request for the abandoned frame's tile
       still sits in the port register. It is accepted after the flush, and its tile must be dropped.
   * - part `reset_random`
     - Six resets at their minimum lengths (`rst_n` alone, `hresetn` alone and both, twice each) at random beats of
       frames with random input gaps, random `out_tready` and DMA gaps. A coefficient write is cut by each reset and
       reads back as its old or new value. The access in the first `hclk` cycle after each reset is a read the
       first time and a write the second. It gets ERROR after `rst_n`, its normal response after `hresetn`, and
       after both resets HSTATUS reads 1 while every other access gets ERROR. The frame after each reset is checked.
   * - part `reset_transfer`
     - A coefficient read cut by `rst_n` at each of 28 `clk` offsets from its address phase, by `hresetn` at each of
       12 `hclk` offsets and by both resets at their minimum lengths at each of 12 `hclk` offsets. A cut read that
       gets OKAY must carry its own data. The read of another coefficient in the first cycle after the reset must
       return that coefficient (or ERROR while the core is seen in reset), and never the data of the cut read.
   * - part `pass_through`
     - Frames latched without a measured angle are passed through, before the first pass, after a core reset and
       around a pass that ends at a latch (Pass-through rule).
   * - part `request_backlog`
     - 37 frames cut by an early `veh_tuser` after three beats outside the silhouette, 100 cycles apart, against a
       DMA that queues every request and sends one tile in 276 cycles. Each restart flushes the cache and requests
       the first tiles again, so the DMA piles up stale requests. Then a whole composited frame behind them. The DMA
       must never hold more than 127 requests accepted and not yet answered, the bound of the block (pixel
       path specification, Tile cache). It must also have held at least 124, the count at which the request sender
       waits, because a weaker stimulus would not bring the block to its bound. A stall watchdog ends the run when
       output beats are due, the DMA holds no request and no beat comes out for 1,000 cycles. It reports the bound
       check before it stops.
   * - part `source_switch`
     - A DMA that serves every frame from its own image and switches to the next image at the edge that accepts the
       last vehicle beat of a frame, as the interface allows. Three composited frames of 256 x 2 pixels over a
       3 x 1 tile source under u = x + 0.5 and v = y + 0.5, with a DMA latency of 13 cycles and 1,243 cycles of
       blanking. The last entry of every line reads tile (2, 0), which replaces tile (0, 0) in its slot, so the
       last request of a frame serves its last entry. The DMA model flags every request of a frame that it answers
       from the image of a later frame.
   * - part `late_entry`
     - The switching DMA of `source_switch` on three composited frames of 8 x 16 pixels over a 2 x 1 tile source
       under u = x + y + 105.5 and v = y / 4 + 0.5, with 200 cycles of blanking. A line takes two exact points (14
       cycles) for four entries, so once the first entry's tile is filled the beats use up the lead of the
       coordinate path within 12 lines and then wait for their entries. The generator checks this from the FIFO
       depth and the point queue. Only pixel 7 of the last line reads tile (1, 0), and every other entry reads
       tile (0, 0) alone, so no fill is pending when the last entry is pushed and the last beat waits at the port.
       The block must hold that beat until tile (1, 0) is filled.
   * - part `single_entry`
     - The switching DMA of `source_switch` on three composited frames of 2 x 24 pixels over a 2 x 1 tile source
       under u = x + y + 103.5 and v = y / 4 + 0.5, with 200 cycles of blanking. A line holds one entry, the
       narrowest the geometry allows. Only the last entry reads tile (1, 0), and its fill starts when that entry
       reaches the head of the FIFO, after the second last beat has been admitted. The port must take every beat of
       the frame, the second last one while the frame is not yet filled, and hold the last beat until tile (1, 0) is
       filled. The part loads the coefficients of bin 0 alone.
   * - part `exact_points`
     - Two affine warps with a denominator of 1 - 3 * 2^-24, for which the reciprocal is exactly 2^23, so every
       exact point falls on a rounding tie of its quotient. The first point of every line lies left of and above
       the source origin, and a negative tie must round up like a positive one. Then a near-tie warp, u = (x / 4 +
       107.514) / d and v = (4 y + 2.753) / d with d = 16760848 * 2^-24. Its reciprocal is 2^23 + 2^13 - 1, with
       the six low bits set, and every numerator has bit 13 set. Every quotient product lies 1,990 to 95,219 above
       its tie, on a scale where one LSB of u or v is 2^27. The partial products of numerator bit 13 with the six
       low reciprocal bits add 63 * 2^13 = 516,096, so a product that loses any of them rounds down by one LSB.

The parts `source_change` (in run `silhouette`) and `reset_bridge` (in run `reset_both`) fail on RTL `60ffb9a`,
before the fixes of DR-18 and DR-19, and pass after them. `tile_cancel` passes on both up to its last step, which
waits for a request that `60ffb9a` never makes, because its cache keeps the tile of the frame before instead of
requesting it again. `source_edge` passes on both when its tile requests are predicted with the tag rule of each
RTL. With the current prediction it fails on `60ffb9a` at the request order, as every run with more than one frame
does.

The parts `request_backlog` and `source_switch` fail on the RTL of `a0a6e87`. In `request_backlog` that RTL lets
the DMA hold 132 requests, which fails the bound, and the whole frame hangs once the DMA holds 128. The stall
watchdog ends the run at output beat 6395 of 6455. RTL whose sender waits at 124 outstanding requests keeps the
DMA at 125 or fewer and passes.

The number of cut frames sets the backlog. We ran the part with other counts:

- 30, 33 and 34 cut frames leave the DMA at 108, 118 and 122 requests, and the floor of 124 fails the part on both
  RTL versions.
- With 35 the RTL of `a0a6e87` holds 125 and passes, so the part needs more cut frames to reach its fault.
- With 36 that RTL reaches 128 and hangs. With 38 and 40 its whole frame is composited from stale tiles.
- RTL whose sender waits at 124 passes with 35, 36, 38 and 40, at 124 or 125 requests.

In `source_switch` the request for tile (2, 0) of each frame's last entry is accepted one edge after the frame's
last vehicle beat and answered from the next image, so the last output beat of every frame carries pixel 255 from
the wrong source. With the sender waiting at 124 and the last vehicle beat held for the frame's fills, the two parts
lengthen `silhouette` from 28 to 40 us and `tile_errors` from 32 to 77 us of simulated time, most of it stale tiles
at 276 cycles each.

In `source_switch` the coordinates run far ahead of the beats, so the last entry has passed the lookahead long
before the last beat arrives. `late_entry` reaches the case in which the last beat waits while its entry is pushed.
It lengthens `silhouette` from 40 to 49 us of simulated time, most of it the setup and flat pass of the part. We
ran it with other frame sizes under warps of the same kind, whose last entry alone reads tile (1, 0):

- 32 x 4 passes, also with `end_seen` of the tile cache inverted, because the coordinate path stays ahead to the
  end of the frame. After the first fill the beats are taken one a cycle. The generator stops on this size.
- 4 x 24 and 8 x 16 pass, and with `end_seen` inverted they fail at the last output beat of every frame.
- 2 x 24 is in the bench as the part `single_entry`, with offset_u 103.5, because under 105.5 an earlier entry
  also reads tile (1, 0) and the generator stops.

The RTL of `f79e886` passes the parts before `single_entry` and hangs in it. Its port takes the second last beat
of a frame only while the FIFO holds three entries or once the frame is filled, and with one entry a line neither
happens before the last entry's fill, which waits for that beat. The watchdog ends the run with beats 22 and 23 of
the first frame never taken. The current RTL judges the FIFO after the edge's pop and passes. `single_entry`
lengthens `silhouette` from 49 to 56 us of simulated time. Loading bin 0 alone shortens its flat pass by one padding
period of 2,500 cycles.

Run times
=========

The sign-off command adds up the wall times of the 12 runs and asks for less than 40 s. Wall time follows the load
of the machine, so we compare the simulated time of each run, which does not change from one machine to another.
The table gives it for the bench of the r08 and r09 sign-off runs. Three changes between them shorten the runs
without leaving out a case or a check:

- the greedy template order, in `frames`, `workload`, `peaks` and `tracking`;
- `tile_miss` frames of 6 lines instead of 8 under the same warps, which cut its tile requests from 222 to 171, with
  the coverage check passing in both runs;
- `keep_tables` in the two new reset parts, `reset_random` and `reset_transfer`, which add 11 us between them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Simulated, r08 (us)
     - Simulated, r09 (us)
   * - `frames`
     - 45
     - 39
   * - `backpressure`
     - 14
     - 14
   * - `tile_miss`
     - 69
     - 53
   * - `workload`
     - 39
     - 33
   * - `reset_core`
     - 12
     - 18
   * - `reset_host`
     - 9
     - 14
   * - `reset_both`
     - 52
     - 52
   * - `geometry`
     - 33
     - 33
   * - `peaks`
     - 55
     - 41
   * - `silhouette`
     - 22
     - 22
   * - `tracking`
     - 65
     - 59
   * - `tile_errors`
     - 27
     - 27
   * - Total
     - 442
     - 405

The sign-off command timed the 12 runs at 36.2 s in r08 and 37.4 s in r09. The shorter runs of r09 took longer
because wall time follows the load of the machine, so the margin to 40 s is small. What remains is mostly bus
time, in the setup of the four tracking runs and the 483 resets of the `reset_bridge` sweep, and the 43,520 tile
beats of `tile_miss` (r09).

Mutants
=======

The sign-off mutants check (`make mutants`) catches 29 of 30 mutants over all modules and 19 of 20 in control
logic. It leaves two survivors, and neither can change an output at any port:

- `coord_pop` stuck at 1 in the tile-bank read enable of `veh_ingest` adds reads in cycles where the head of the
  coordinate FIFO has a nonzero alpha but is not admitted. The bank address is registered in every cycle and the
  fetch pipeline never stalls, so the data of an extra read only reaches stages that carry no valid beat. Every
  admitted beat with a nonzero alpha makes its own read, and a beat with both alphas 0 needs none, because the
  blend then returns the vehicle pixel. A fill write in the same cycle still takes the bank's address and write
  enable.
- Bit 7 of `partial_carry` stuck at 1 in the matcher's accumulator for lane 3 at offset +2. A template row shifted
  by two keeps at most 62 bits, so neither carry-save term of the row count has bit 6 set and the true carry into
  bit 7 is always 0. The stuck bit adds exactly 128 at each of the 64 accumulate steps of a group, 2^13 in all,
  which the 13-bit score drops. The peak finder reads the scores only in the cycles after `scores_valid`, and the
  next pass starts at the next `frame_done`, at least 1024 cycles later.

The drawn-template and patch-row frames of `peaks`, the held request in `tile_cancel` and the ties of
`exact_points` catch mutants that the other runs miss: compare-tree carries in the peak finder, a lost final patch
write at k = 0, a stale-request flag that is never set, and an inverted bit 14 or 15 in the first row of the
exact-point multiplier, which a negative tie shows at once. A tie cannot show a partial product of the low
reciprocal bits, because the reciprocal 2^23 has none. The near-tie warp of `exact_points` catches bit 13 of operand
A stuck at 0 in the copy that feeds the products with bits 0 to 5 of operand B (`a_part[1].b_part[0]`), and 40 of
its 64 output beats differ.

The parts `late_entry` and `single_entry` catch `end_seen` inverted in the tile cache. The inverted flag makes
`frame_filled` pulse every other cycle while no fill is pending, so the last beat of a frame is taken before the
request for the tile of its last entry, and the DMA answers that request from the next frame's image.

Pass-through rule
=================

A frame latched without a measured angle is passed through (warp specification, section Pass-through without a
measured angle). Release 1.3.1 added the rule in metal, with the bench, model and cases changed in a patched copy
of release 1.3's. From release 1.4 those changes are the committed bench, model, cases and vectors.

Most runs composite frames without ever running a tracking pass, and under the rule they would only pass frames
through. Before the first latch with compositing on, the generator therefore sends a flat ROI frame with tracking
on and waits for its pass. A flat frame has no edge, so every score is 0 whatever the template store holds (random
in gate-level runs), and the angle is 0, the same matrix that those frames took in release 1.3. This happens at
every enable without a measured angle, after core resets too, unless a case sets `flat_pass` false. The flat frame
draws nothing from the run's random generator, so the vehicle beats, expected outputs, tile sources, tile requests
and bus words of all 12 runs are the same as in the vectors of release 1.3. We compared every file when the rule was
written.

The flat pass is padded to a whole number of the common period of both clocks (2,222.5 ns, which is 2,500 `clk`
and 889 `hclk` cycles) with two program steps, a phase mark and an align, so each later step meets the clocks at the
phase it met in release 1.3. Without the padding the `reset_transfer` part failed once. The read in the first cycle
after `rst_n` at sweep delay 0 got OKAY where the vectors expect ERROR. The interface document allows either
response at the third `hclk` edge after the core reset ends, and whether the read lands there depends on the phase
of the two clocks when the sweep starts. This expectation of the bench therefore holds only at the phases it was
tuned to, and it stays a weakness of the bench.

The `pass_through` part follows `tracking` in the same run and keeps its coefficients, silhouette lines and
calibrated templates. It sends one ROI frame, stored once, for every pass. Its frames are checked beat by beat
against the model, as in every run, and the generator also stops unless every beat of a passed frame equals its
vehicle beat and more than half of the beats of a composited frame differ.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - What it checks
   * - before the first pass
     - The frames latched at the enable and at the next frame end are passed through, ANGLE_USED reads 0 and
       `angle_stale` is set.
   * - first pass
     - The frame latched before the pass ended is passed through, although it is sent after the pass. The next two
       frames are composited with the measured angle.
   * - compositing off and on
     - A frame with compositing off passes unchanged, and the frame latched at the enable after the pass is
       composited.
   * - core reset in mid-frame
     - After a reset at beat 200 of a composited frame, frames are passed through again. One of them meets the
       14-cycle latency limit, first beat included, after a blanking of 1,161 cycles, with its tile requests
       checked in order. After the next pass the second frame is composited.
   * - pass at a frame-end latch
     - After a core reset each time, a pass ends one cycle before, in and one cycle after the latch at the end of
       the first frame. The table of the warp specification gives the frame, ANGLE_USED and `angle_stale` at that
       latch and at the next. The three cases differ in what they show, so a drift of the alignment fails the run.
       The delay of 296 cycles from the end of the ROI frame to the frame's last beat aligns `pass_done` with the
       latch in this bench, found with a debug print of both in a scratch copy.

Results of this bench on the RTL, run on release 1.3.1's patched copy in its own configuration with `-j 4` where
it applies:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Result
     - Release 1.2 (r15)
   * - bench
     - 12 of 12 runs pass, rate 2.000, latency 12
     - 12 of 12
   * - coverage
     - 99.74% lines (1518 of 1522), 99.18% branches (604 of 609)
     - 99.7%, 99.2%
   * - mutants
     - 29 of 30, 19 of 20 control
     - 29 of 30, 19 of 20

In release 1.3.1's run r22 the ECO configuration's sign-off ran the same checks with the same results, and its
gatesim ran this bench on the patched synthesized netlist and on the ECO's final netlist: 24 of 24. The bench took
55.8 s of simulation there (release 1.3's bench 38.0 s in the same run), over the 40 s at which the command notes
that gate-level simulation and mutants grow slow. Release 1.4's figures stand in the README's targets table.

The two survivors are the ones described under Mutants, `coord_pop` stuck at 1 in the bank read enable and bit 7 of
`partial_carry`. No mutant of the draw lies on `angle_measured` or its clear, so three probes show that the bench
sees the flag. Each probe is a deliberate bug in `tests/probes`, written as a patch on the RTL, and has one run that
must catch it.

- `flag_held_high` holds `angle_measured` high. `tracking` fails at output beat 4096, the first frame of
  `pass_through`, which is composited where it must be passed through.
- `flag_loaded_late` loads `angle_measured` in the cycle after the latch. `tracking` fails at beat 12800, the frame
  of the pass that ends one cycle after its latch.
- `flag_held_low` holds `angle_measured` low. `backpressure` fails at beat 0, since every frame is passed through.

`make probes` applies each probe to its own copy of `rtl/`, `tb/`, `model/` and `sim/` under `build/probes`, runs
the bench group of the block's configuration on the probe's run alone, and prints a line for each probe and the
count. A probe passes only when its run ends in the bench's mismatch report, so a run that passes, a build error or
a missing tool fails the target. While the probes still broke release 1.3.1's patched copy, an empty patch in place
of `flag_held_low` failed the target with 2 of 3 probes, and the three took about two minutes together. CI runs
them after the bench.

The generator's own checks were shown to fail as well. With the model of release 1.3 the generator stops at the
first frame of `pass_through` ("latched at the enable is not passed through").

The flat passes, their padding and the new part lengthen the runs, which the table gives in simulated time, from
one run of release 1.3's bench and one of the bench with the rule on the same machine.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Release 1.3 bench (us)
     - With the rule (us)
   * - `frames`
     - 39
     - 42
   * - `backpressure`
     - 14
     - 15
   * - `tile_miss`
     - 53
     - 55
   * - `workload`
     - 33
     - 35
   * - `reset_core`
     - 18
     - 34
   * - `reset_host`
     - 14
     - 19
   * - `reset_both`
     - 52
     - 61
   * - `geometry`
     - 33
     - 38
   * - `peaks`
     - 41
     - 45
   * - `silhouette`
     - 22
     - 28
   * - `tracking`
     - 59
     - 92
   * - `tile_errors`
     - 27
     - 32
   * - Total
     - 405
     - 496

The sign-off command timed the runs with the rule at 33.4 s against 25.0 s for release 1.3's on the same machine.
That is inside 40 s, but a loaded machine, such as the one of r09, takes the bench past it, as r22's ECO sign-off
did.
