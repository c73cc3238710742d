Coordinate path
===============

The coordinate path computes, ahead of the vehicle stream, the source coordinate
and the alpha of every output pixel and queues them two pixels at a time in the
coordinate FIFO. ``homography_interp`` interpolates the 3 x 3 matrix once a
frame. ``coord_gen`` computes the exact projective coordinate every 16 output
pixels in ``point_generator``, steps linearly between those points, clamps every
pixel to the source image and fills ``coord_fifo``. ``alpha_gen`` prefetches the
silhouette entry of each line from ``sram_silhouette`` (one
``fakeram7_2048x39``) and computes the alpha ramp. ``coord_path`` joins them and
sequences the frames.

The pixel path pops one entry per admitted vehicle beat. It never waits for the
coordinate path once a frame has started, as long as the output width is at
least 210 pixels and the vertical blanking meets the minimum below. It can still
wait for tile fills, which the pixel path specification covers.

Interface
---------

======================================= ====== ===============================================================
port                                    dir    use
======================================= ====== ===============================================================
``cfg_comp_enable``                     in     compositing on; low returns the path to idle and empties it
``cfg_sil_copy``                        in     silhouette copy requested for coming frames
``cfg_frame_width[12:0]``               in     output width in pixels, latched per frame
``cfg_frame_height[10:0]``              in     output height in lines, latched per frame
``cfg_src_tiles_x[5:0]``                in     source width in tiles of 128 pixels, latched per frame
``cfg_src_tiles_y[9:0]``                in     source height in tiles of 8 lines, latched per frame
``coef_rd_en``                          out    coefficient read, one per cycle
``coef_rd_bin[3:0]``                    out    bin b of the read
``coef_rd_index[3:0]``                  out    coefficient i of the read (row-major h00 .. h22)
``coef_rd_low[31:0]``                   in     H[b][i], two cycles after ``coef_rd_en``
``coef_rd_high[31:0]``                  in     H[min(b+1, 15)][i], two cycles after ``coef_rd_en``
``angle[9:0]``, ``angle_valid``         in     latest finished tracking pass
``pass_done``                           in     one-cycle pulse when a new angle appears
``angle_used[9:0]``                     out    angle latched for the frame being prepared or composited
``ev_angle_stale``                      out    one-cycle pulse, no pass finished since the previous latch
``sil_wr_req``                          in     staged silhouette write, held until ``sil_wr_ack``
``sil_wr_line[10:0]``                   in     table line 0 .. 2047 (bit 10 selects the copy)
``sil_wr_data[38:0]``                   in     silhouette entry
``sil_wr_ack``                          out    one-cycle pulse, the cycle after the write is decided
``sil_wr_error``                        out    with ``sil_wr_ack``, the write was refused
``sil_copy_live``                       out    copy latched for the current frame
``coord_valid``                         out    head entry valid
``coord_head[98:0]``                    out    head entry, a register output
``coord_pop``                           in     one-cycle pulse, only while ``coord_valid``
``coord_push``                          out    an entry is written into the FIFO this cycle
``coord_push_data[98:0]``               out    that entry, a register output
``frame_end_admitted``                  in     pulse, the beat with the frame-end mark was admitted
``frame_restart``                       in     pulse, early ``veh_tuser``
======================================= ====== ===============================================================

Coefficient format
------------------

The 144 ``COEF`` registers hold 16 matrices. Every register is a 32-bit two's
complement number, and the binary point depends on the position in the
matrix. The matrix maps output pixel (x, y) to the source pixel (u, v) with

.. math::

   u = \frac{h_{00} x + h_{01} y + h_{02}}{h_{20} x + h_{21} y + h_{22}}, \quad
   v = \frac{h_{10} x + h_{11} y + h_{12}}{h_{20} x + h_{21} y + h_{22}}

in pixels. The scale is free in a projective map, and we fix it by taking
h22 near 1.

==================================== ================ ============================ =======================
coefficients                         value            range                        resolution
==================================== ================ ============================ =======================
h00, h01, h10, h11, h22              word / 2^24      -128 to +128                 6.0e-8
h02, h12                             word / 2^16      -32768 to +32768 pixels      1.5e-5 pixel
h20, h21                             word / 2^36      -1/32 to +1/32 per pixel     1.5e-11
==================================== ================ ============================ =======================

The linear terms give 2.4e-4 pixel of error across 4096 output pixels, and a
perspective term of 1e-4 per pixel still has 22 significant bits.

Example: a horizontal scale of 0.75, a vertical scale of 1.25, an offset of
(100, 37) pixels and perspective terms h20 = 1/20000 and h21 = -1/9000 are
written as h00 = ``0x00C00000``, h01 = ``0x00000000``, h02 = ``0x00640000``,
h10 = ``0x00000000``, h11 = ``0x01400000``, h12 = ``0x00250000``,
h20 = ``0x00346DC6``, h21 = ``0xFF8B7DD7``, h22 = ``0x01000000``. Output pixel
(512, 17) then maps to (121034, 14567) in Q12.8 in the reference model, against
121034.15 for the exact value.

Matrix interpolation
--------------------

When a frame is latched, ``homography_interp`` reads the nine coefficient pairs
in the order h00 .. h22, one read per cycle, and computes for each

.. math::

   h_i = L_i + \lfloor ((H_i - L_i) f + 32) / 64 \rfloor

with L = H[b], H = H[b+1], b = ``angle_used[9:6]`` and f = ``angle_used[5:0]``.
At bin 15 the fraction is taken as 0. The difference is 33 bits, and the
product by f is shared by the nine coefficients. The difference is split at
bit 17 into an unsigned low part and a signed high part, each multiplied by its
own copy of f in a 6-row tree, and the four rows are added modulo 2^39 in the
rounding stage. The result always lies between L and H, so it fits 32 bits. The pipeline is read, data
registered, difference, product rows, rounding and sum. The nine coefficients
are held in clock-gated registers and are complete 15 cycles after the latch.

Exact points
------------

For each output line y, ``point_generator`` computes exact points at
x = 0, 16, 32, ..., 16n with n = ceil(W/16). The last point lies on or past the
line end and closes the last segment. The three sums are formed in 48-bit
accumulators by exact additions, 16 h00 per point and h01 per line, so no
multiplier is needed for them:

.. math::

   N_u = h_{00} x + h_{01} y + 2^8 h_{02}, \quad
   N_v = h_{10} x + h_{11} y + 2^8 h_{12}, \quad
   D = h_{20} x + h_{21} y + 2^{12} h_{22}

N_u and N_v are in units of 2^-24 pixel and D in units of 2^-36, so
u = 2^20 N_u / D in Q12.8. The sums stay below 2^45 in magnitude for every
register value.

The two operands of each accumulator adder (accumulator or line base, point
step or line step) are registered every cycle, and the sum is loaded on a gated
clock. Advances are at least 7 cycles apart and the operands settle 2 cycles
after an advance, so the operand select is off the adder path.

Each point then goes through these steps.

1. Degenerate denominator. If D < 2^23 (this includes zero and negative values)
   the point is (0, 0). The clamp below then places it at the source origin.
2. Normalise. With p the bit length of D and s = p - 24 (0 to 23), the divisor is
   d = D >> s, so 2^23 <= d < 2^24. The numerators are shifted arithmetically by
   the same s and saturated to -(2^24 - 1) .. 2^24 - 1 (n_u, n_v).
3. Seed. A 128-entry table indexed by d[22:16] gives
   seed[i] = floor((floor(2^18 / (257 + 2i)) + 1) / 2), 9 bits, and
   r0 = seed << 15. This is the reciprocal of the interval centre rounded to 9 bits.
   Every seed lies between 257 (i = 127) and 510 (i = 0), so bit 8 is always set.
   Only bits 7 to 0 are registered, and the leading one and the 15 zero bits of
   r0 are put in at the multiplier operand.
4. Newton step, twice. e = floor((2^48 - 1 - d r) / 2^24), the 24 upper bits of the
   one's complement of the 48-bit product, and r' = min(floor(r e / 2^23), 2^24 - 1).
   Both products are 24 x 24 bits. The reciprocal r is Q1.23 and approximates
   2^47 / d within 4 LSB for every d.
5. Quotient. u = floor((n_u r + 2^26) / 2^27) and likewise v, rounded half up,
   as 23-bit two's complement values (magnitude at most 2^21).

Steps 4 and 5 take six products. They share one 24 x 24 multiplier with three
stages: operand select, partial products reduced to three rows, and final sum.
A negative numerator enters the multiplier as its magnitude, and the final sum
inverts the three rows and adds 3, which gives exactly the negated product.
The sign of a saturated numerator is bit 47 of its shifted accumulator, and it
is registered only in the numerator sign copies. The staging register keeps
the 24 low bits, and the magnitude, the sign stage and the windows take the
sign from copy 0, so that no flop holds a second copy of it outside the table
of copies below.

Schedule
~~~~~~~~

A new point enters the multiplier every 7 cycles. Each point passes three
windows of 7 cycles (W0, W1, W2), and the slot within the window fixes the
operation, so up to three points are in flight without conflicts.

====== ============================ ====================================
slot   operation issued             product used (3 cycles later)
====== ============================ ====================================
0      d x r0 (W0)                  slot 3: e from W0
1      d x r1 (W1)                  slot 4: e from W1
2      n_u x r2 (W2)                slot 5: u
3      n_v x r2 (W2)                slot 6: v, point pushed
4      e x r0 (W0)                  slot 0: r1 into W1
5      e x r1 (W1)                  slot 1: r2 into W2
6      none
====== ============================ ====================================

The accumulators advance in slot 0 after a point is issued, and the
normalisation, shift, magnitude and seed registers settle by slot 3. A point
leaves the multiplier 21 cycles after it enters W0 and goes into an 8-entry
point queue. A point is issued only while the queue plus the points in flight
hold fewer than 8.

Linear steps and clamp
----------------------

Between exact points P_k at x = 16k and P_(k+1), the pixel x = 16k + j
(j = 0 .. 15) gets

.. math::

   u = u_k + \lfloor ((u_{k+1} - u_k) j + 8) / 16 \rfloor

and likewise v. The hardware holds 16 u_k + 8 + j (u_(k+1) - u_k) in a 28-bit
register, adds twice the difference for each entry, and shifts the sum and
the sum plus one difference by 4 for the two pixels of the entry. This equals
the formula exactly.

Each coordinate is then clamped to u in [0, (Wsrc - 1) 256 - 1] and v in
[0, (Hsrc - 1) 256 - 1] with Wsrc = 128 ``tiles_x`` and Hsrc = 8 ``tiles_y``.
The limits are formed without an adder as {tiles_x - 1, 32511} and
{tiles_y - 1, 1791}.

Rate
~~~~

A line of W pixels needs n + 1 exact points, which take 7(n + 1) cycles, and
W/2 entries. The sustained rate is one entry a cycle when 7(n + 1) <= W/2.
This holds for every even W of 210 or more and for multiples of 16 from 112.
Narrower frames run at about W / (14 (n + 1)) entries a cycle. A new line also
needs its silhouette entry, which arrives 4 cycles after the previous line
started, so lines of fewer than 8 pixels are limited by that too.

Silhouette table and alpha
--------------------------

Entry format: bits [15:0] left edge, bits [31:16] right edge (both Q12.4 in
output pixels), bits [38:32] feather width F in pixels. Output line y of a frame
that uses copy c reads table line 1024c + y.

Pixel x sits at X = 16x in Q12.4. The distance to the nearer edge is
dist = min(X - left, right - X), taken as X - left when 32x <= left + right.
Alpha is 255 at least F pixels inside both edges, falls linearly to 0 at each
edge, and is 0 outside.

- F = 0 (hard edge): alpha = 255 if dist >= 0, else 0.
- F > 0: c = min(max(dist, 0), 16F), K = floor((2 x 65280 + F) / (2F)) (that is,
  255 x 256 / F rounded half up, from a 127-entry table), and
  alpha = min(255, floor((c K + 2048) / 4096)).

Example: left = 10.0, right = 50.0, F = 4 gives alpha 0, 64, 128, 191, 255 at
x = 10, 11, 12, 13, 14, and 255, 191, 128, 64, 0 at x = 46 .. 50.

The ramp uses per pixel two 17-bit subtractions, one compare, the clamp and an
11 x 16 product, in five pipeline stages that run beside the coordinate
stages. There is no per-pixel divider.

Registers hold only the bits that the arithmetic reaches:

- The low five bits of 32x are zero, so 32x <= left + right holds exactly when
  x <= (left + right) >> 5. The line registers keep those 12 bits of the sum.
- c <= 16 x 127 = 2032 and K <= 65280, so c K < 2^27.
- The 11-row carry-save tree of c K leaves its carry row zero in bits 0 to 5
  and 27, and its sum row zero in bits 26 and 27, for every c and K. Bits 0 to
  5 of the sum row therefore never carry into the rounding. The two ramp
  registers hold sum row bits 6 to 25 and carry row bits 6 to 26.

Prefetch and copy select
~~~~~~~~~~~~~~~~~~~~~~~~

The read of line 0 is issued in the cycle after a frame is latched. At that
moment ``cfg_sil_copy`` is latched into ``sil_copy_live`` and holds for the
whole frame. Each time a line starts, the entry of the next line is read, so
the table is always one line ahead. The read data is registered, then the slope
K and left + right are registered, and the entry is ready 4 cycles after the
read request.

Writes
~~~~~~

A write request waits while a line read is pending, because the read has
priority. In the first free cycle the write is decided. It is refused if a frame
is in use (any state but idle) and bit 10 of ``sil_wr_line`` equals
``sil_copy_live``, and then the table is not changed. ``sil_wr_ack`` pulses
in the next cycle, with ``sil_wr_error`` set for a refusal. A new request is
taken only after ``sil_wr_req`` has been seen low for at least one cycle. While
the path is idle, every write is accepted.

Coordinate FIFO
---------------

============ =========== ====================================================
bits         field       meaning
============ =========== ====================================================
[19:0]       u0          Q12.8 source x of the even output pixel
[39:20]      v0          Q12.8 source y of the even output pixel
[59:40]      u1          Q12.8 source x of the odd output pixel
[79:60]      v1          Q12.8 source y of the odd output pixel
[87:80]      alpha0      alpha of the even output pixel
[95:88]      alpha1      alpha of the odd output pixel
[96]         frame_end   last entry of the frame
[97]         line_end    last entry of a line
[98]         frame_start first entry of the frame
============ =========== ====================================================

The FIFO has 16 clock-gated storage words (one clock gate each) and a head
register, so ``coord_head`` comes straight from flops. An entry is written 5
cycles after it is issued. It is issued only while the FIFO holds fewer than 11
entries, as if all 5 stages were full, so at most 15 entries are ever held and
the FIFO never overflows. One entry a cycle is sustained with ``coord_pop``
every cycle. A full FIFO gives the tile cache up to 15 beats of lookahead
through ``coord_push``.

The read side is split into 9 slices of 11 bits. Every slice has its own
one-hot read pointer, its own copy of the head state and its own copy of the
push strobe, and it loads its part of the head register. The write pointer is
one-hot as well. The entry count that the issue logic compares is registered
from the next-state values, so the comparison starts at a flop.

The 8-entry point queue between ``point_generator`` and the linear steps is
clock-gated in the same way. A line starts by taking two points from it and
every later segment takes one. Its one-hot read pointer is kept in 6 copies,
each of which selects 8 bits of the head point and of the point after it.

Frame sequencing
----------------

========== ======================================================================
state      action
========== ======================================================================
IDLE       nothing generated, FIFO empty, every silhouette write accepted
SETUP      matrix interpolated, line 0 of the silhouette prefetched
RUN        entries generated until the frame-end entry is issued
WAIT_END   frame complete in the FIFO, waiting for ``frame_end_admitted``
========== ======================================================================

A frame is latched when ``cfg_comp_enable`` is high and one of these holds:

- the path is idle (after reset, or when compositing is switched on),
- ``frame_end_admitted`` arrives in WAIT_END,
- ``frame_restart`` arrives in any state but idle.

The latch empties the FIFO, the point queue, the multiplier windows, the
entry pipeline and the silhouette prefetch, and takes the geometry. Width bit 0
is ignored, a width of 0 acts as 2 and more than 4096 as 4096. A height of 0
acts as 1 and more than 1024 as 1024. ``tiles_x`` of 0 acts as 1 and more
than 32 as 32, ``tiles_y`` of 0 acts as 1 and more than 512 as 512. The model
applies the same rules. ``frame_end_admitted`` outside WAIT_END is ignored.
``cfg_comp_enable`` low returns the path to IDLE in the next cycle and empties
it.

Angle choice
~~~~~~~~~~~~

The latch takes ``angle`` if ``angle_valid`` is high and 0 otherwise, and shows
it on ``angle_used``. A flag is set by every ``pass_done`` and cleared by every
latch. If it is clear at a latch, ``ev_angle_stale`` pulses in the next cycle,
and the frame uses the latest finished pass, that is the angle of ROI frame
N - 1 or older. A pass that ends after the latch (a late pass) is not used for
the frame already latched, even if that frame has not started. Its angle is
used at the next latch. A ``pass_done`` in the latch cycle counts toward the
next latch. The first latch after reset reports a stale angle unless a pass has ended before it.

Latency and blanking
~~~~~~~~~~~~~~~~~~~~

From the cycle of ``frame_end_admitted`` (or ``frame_restart``, or the first
enabled cycle after idle), the first entry of the new frame is at the FIFO head
55 cycles later. The time is fixed, because the latch realigns the slot
counter.

======================================== =======
step                                     cycles
======================================== =======
latch to matrix complete                 16
start to first point in W0               4
first point through W0, W1, W2           21
second point (a line starts with two)    7
entry pipeline and FIFO head             7
total                                    55
======================================== =======

The minimum vertical blanking for the coordinate path is therefore 64 cycles
from the admission of the last beat of frame N to the first beat of frame N+1
offered on the vehicle port, which leaves 9 cycles of margin. With that
blanking the coordinates add no latency to the first beat, and the rest of the
frame follows at one entry a cycle.

The tile cache drops its tags at every frame end, so the tiles of the first
entry must also be filled during the blanking. The first request is accepted
60 cycles after the last beat of frame N is admitted, and a DMA that answers
each tile after L cycles delivers n tiles by 60 + n (256 + L). With two cycles
to retire the group and the two spare cycles of the 14-cycle limit, the first
beat meets the limit when the blanking is at least

   B = 59 + n (256 + L) cycles,

where n (1 to 4) is the number of tiles that the first entry reads. With n = 4
and L = 20 this is 1163 cycles. The ``tracking`` run sends four vehicle frames
at this blanking with a DMA latency of 20 cycles and checks the latency limit on
every beat, the first included. Later beats of the frame that read a tile not
yet filled in this frame wait for its fill, as any miss does.

Reset
~~~~~

``rst_n`` clears the state to IDLE, the FIFO, the point queue, every valid bit
and the silhouette prefetch. ``angle_used`` goes to 0 and ``sil_copy_live`` to
copy 0. The coefficient and silhouette tables keep their contents. If
``cfg_comp_enable`` is high when reset ends, the first frame is latched in the
first cycle after reset, with the stale pulse described above. A reset in
mid-frame therefore restarts the frame from line 0, and the pixel path, which
shares ``rst_n``, starts from the same point.

Pass-through without a measured angle
-------------------------------------

A frame latched while ``angle_valid`` is low is passed through. Alpha is 0
for every pixel of the frame, so every output pixel equals its vehicle pixel.
Until the first tracking pass after reset ends, the angle is unknown, and the
vehicle view alone is the safe picture. Up to release 1.3 such a frame took an
angle of 0, which warps the trailer view as if the trailer stood straight
behind the vehicle. Release 1.3.1 added the rule in metal on spare cells, and
from release 1.4 it is part of the RTL.

Everything else about the frame stays as it was:

- ``angle_used`` and ANGLE_USED read 0 and ``ev_angle_stale`` pulses, as the
  angle choice above gives;
- the FIFO entries, alpha included, and so the tile requests, the fills and the
  bank reads are those of a composited frame;
- admission waits for fills as before, so the latency and the rate do not
  change.

The first frame latched after the first pass ends is composited. The frame that
was already latched when the pass ended is still passed through, even if its
first beat arrives after the pass. A core reset clears the flag below, so after
a reset in mid-traffic the frames are passed through again until the next pass
ends. Switching compositing off and on after a pass latches a frame with the
measured angle, which is composited.

Flag and forcing point
~~~~~~~~~~~~~~~~~~~~~~

======================= ============== ===============================================================
signal                  where          behaviour
======================= ============== ===============================================================
``angle_measured``      ``coord_path`` register, loaded with ``angle_valid`` at every latch, cleared by
                                       copy 0 of the tile cache's core reset copies
``alpha_enable``        ``veh_ingest`` ``use_coord`` and ``angle_measured``, the clear of both stage-one
                                       alpha registers
======================= ============== ===============================================================

The logic is one flop and three gates (the load and the clear of the flag,
and the AND into the alpha clear). In the synthesized netlists of releases 1.2
and 1.3 the stage-one alpha registers are NOR gates on one inverted
``use_coord`` net, so the rule adds one gate in front of that net, on the
``use_coord`` paths into the alpha registers, which placement and sizing must
close as any other.

A forcing point in ``alpha_gen``, where one alpha value would feed both alpha
output registers, does not work, for two reasons:

- The tile cache requests tiles only for entries with a nonzero alpha (its need
  bit is taken from bits 95 to 80 of the pushed entry), and admission waits
  only for those fills. An alpha forced to 0 ahead of the FIFO would drop every
  tile request and fill of a passed frame, and its first beat would no longer
  wait for a fill, so the tile traffic and the latency would change.
- ``alpha_gen`` has no point where one alpha value feeds both registers. Each
  pixel computes its own 8-bit alpha. The only register that steers both is
  ``hard_edge_e4``, which with the two ``in_silhouette_e4`` bits would take three
  gates.

The clear is therefore placed behind the FIFO, at the input of ``veh_ingest``'s
stage-one alpha registers, where ``use_coord`` already clears both of them.

The flag's clear comes from a registered reset copy, because those are the
copies that the fanout rule counts. We chose copy 0 of the tile cache from the
routed database of release 1.2 (r15), since release 1.3's database was not at
hand. Leaf pins are counted as the fanout check counts them, scan input
included. The fanout check of every full run judges the choice again.

=================================== ========= =================================================
copy                                leaf pins distance from ``angle_used`` (r15)
=================================== ========= =================================================
``u_pixel.u_tile_cache`` copy 0     6         42 um, chosen
``u_pixel.u_tile_cache`` copy 1     10        51 um
``u_pixel.u_reset`` copy 0          19        62 um
``u_pixel.u_tile_cache`` copy 2     8         84 um
``u_pixel.u_reset`` copy 2          10        122 um
``u_pixel.u_reset`` copies 3 to 5   13 to 15  about 135 um
``u_pixel.u_tile_cache`` copy 3     23        85 um, no room
``u_pixel.u_reset`` copy 1          24        133 um, no room
=================================== ========= =================================================

Distances are straight lines between the cell origins. Copy 0 of the tile cache
has the most room and is the nearest to the latch, whose ``angle_used``
registers sit about 25 um from the stage-one alpha registers of ``veh_ingest``.

The copy is released one cycle after ``rst_n``. A latch in that cycle would
load 0 anyway, because the same reset clears ``angle_valid``.

Pass ending at a latch
~~~~~~~~~~~~~~~~~~~~~~

``pass_done``, ``angle_valid`` and the new angle all change on the same edge.
A latch in the ``pass_done`` cycle therefore takes the new angle and composites
its frame, but the stale flag has not yet seen the pass, so ``ev_angle_stale``
still pulses, and the pass counts toward the next latch. The rule is the same
for every pass, the first after reset included.

====================================== ============ ================ ============== ===================
``pass_done`` of the first pass        frame        ANGLE_USED       stale at latch stale at next latch
====================================== ============ ================ ============== ===================
one cycle before the latch             composited   new angle        no             yes
in the latch cycle                     composited   new angle        yes            no
one cycle after the latch              passed       0                yes            no
====================================== ============ ================ ============== ===================

In the last row the next frame is composited.

Entries around a latch
~~~~~~~~~~~~~~~~~~~~~~

The state table above suggests that every entry of the previous frame is
already in the coordinate FIFO when the latch comes (WAIT_END), so that the
flag changes only between the entries of two frames. Reading the RTL for each
kind of latch gives the following.

- Frame end. WAIT_END alone does not give it. The state moves to WAIT_END two
  cycles after the frame-end entry is issued, and an entry is written 5 cycles
  after it is issued, so for up to 3 cycles of WAIT_END the last entries are
  still in the entry pipeline. The latch, however, needs
  ``frame_end_admitted``, which means that the frame-end entry has been pushed,
  has reached the head and has been popped. Every entry of the frame is then
  in the FIFO or already admitted, and in fact all of them are admitted.
- Restart. The reading does not hold. ``frame_restart`` can come in SETUP, RUN
  or WAIT_END, with entries of the old frame not yet issued, in the entry
  pipeline or in the FIFO. The latch flushes all of them, so none of them is
  pushed or popped after the latch.
- First enabled cycle after idle. The reading holds trivially. IDLE is reached
  only through reset or the flush of compositing off, and nothing is generated
  in IDLE, so no entry of an earlier frame is anywhere.

What the flag needs holds for all three. The flag changes on the edge after
the latch cycle. The last entry of the old frame leaves the FIFO at the latest
in the cycle before the latch (the pop that raises ``frame_end_admitted``, or
the last admission before the restart, which blocks admission), and the first
entry of the new frame reaches the head 55 cycles after the latch. Every
popped entry therefore meets the flag of its own frame at stage one.

Verification
~~~~~~~~~~~~

The reference model keeps the entries and their alpha and returns the vehicle
beat for every beat of a frame latched without an angle, and its self-test
covers the table above. The bench part ``pass_through`` of the ``tracking``
run (Testbench document, section Pass-through rule) checks every rule of this
section at the ports and registers.

Size and timing
---------------

The unit is timed only as part of the block. At placement in r04 its point
queue read selects were the only failing paths of the block (-7.6 ps with ideal
clocks), and the block has met setup at the slow corner since r08 (+12.3 ps in
r09). The 16-word storage is 1,584 flops, and the 48-bit sums, the shifters and
the multiplier tree of the exact points take most of the rest of the unit.

Wide adders are parallel-prefix adders, and the internal wires of the adders
and multiplier trees are kept through synthesis. Without that the logic
optimiser rebuilds them as ripple-carry chains, which miss the clock period.

Wide registers with a load strobe (point queue, windows, reciprocals, error
term, accumulators, line bases, step, delta and held endpoint registers,
silhouette entry and line registers, angle bin and fraction) are on gated
clocks, so the strobe drives one clock-gate pin instead of a multiplexer per
bit.

Fanout
~~~~~~

No flop may drive more than 24 leaf pins after placement, counted through
buffers and inverters. The scan input of the next flop is one of them, so the
functional load of a flop must stay at 23 pins or fewer. Selects that would
exceed this are kept as register copies. Synthesis
merges identical flops that are written in the same process, so every copy is
written in its own process with the ``keep`` attribute.

=============================== ====== ==================================================
register                        copies use of each copy
=============================== ====== ==================================================
FIFO read pointer (one-hot)     9      one 11-bit slice of the head register
FIFO head state (valid, stored) 9      one slice
FIFO push strobe                14     control, 4 groups of 4 storage words, 9 slices
point queue read pointer        6      8 bits of the head point and of the next point
line start                      32     control, count, 24 endpoint selects, 6 read groups
segment start                   15     control, 8 start selects of 7 bits, 6 read groups
coordinate start                26     walk, line and segment starts, slot counters,
                                       last point copies, 18 accumulator loads of 8 bits
advance                         1 + 3  walk, accumulator gates, last point copies
last point of a line            37     frame walk, 36 operand selects of 4 bits
slot counter                    5      control, 2 for operand a, 2 for operand b
boundary                        5      3 window clock gates, window valid, point push
shift amount                    18     8 bits of one of the three shifters
numerator sign                  4      12 bits of one magnitude (copy 0 of each
                                       numerator also its sign and increment)
seed table index                6      2 bits (7:6, 5:4) or 1 bit of the seed, and
                                       copy 5 also d[22:16] of W0
product sign                    3 + 42 one per row, then bits 0 to 4 singly and 5-bit groups
degenerate flag (window 2)      2      u and v
multiplier operand half         2 + 2  one 12 x 12 tree each, for a and for b
angle fraction                  4      low product tree, high product columns
                                       0-7, 8-14 and 15-21
coefficient read request        2      port selects and port read, AHB selects
coefficient read bin            4      bin selects of 4 bins each
silhouette feather              16     one bit of the slope
ramp slope                      2      one pixel
line read request               2      control and table address
frame begin                     2      ``homography_interp`` and ``alpha_gen``
=============================== ====== ==================================================

The start of coordinate generation (SETUP with the matrix complete) is
registered from the next state of the frame sequence and of the matrix done
flag, so it leaves flops in the cycle it used to be decoded.

The FIFO and point queue are emptied without touching their read pointers. A
flush moves the write pointer onto the read pointer, which keeps the flush off
the pointer copies. The line start, segment start and last point copies are not
cleared by a flush either, because the next start sets them before they are
used.

The exact point product is built from four 12 x 12 trees whose twelve output
rows are merged to three before the product register. This adds two carry-save
levels to that stage. The fanout check of r09 after placement reads a largest
fanout of 24 over the block.

Verification
------------

The reference model provides ``interpolate_matrix``, ``reciprocal``,
``frame_coordinates``, ``alpha_line``, ``silhouette_entry`` and
``frame_entries``, the last giving the 99-bit FIFO entries of a frame. Its
self-test compares the reciprocal with 2^47 / d for 20,000 divisors, the
exact points with rational arithmetic, and fixed values of the interpolation,
the clamp, the ramp and the marks.

The coordinate path has no testbench of its own. The top-level testbench
(Testbench document) compares every output beat and every tile request of the
block with the model, so every composited frame checks the FIFO entries through
their pixels. These runs aim at the coordinate path:

- ``exact_points``, part of ``frames``: every exact point on a rounding tie of
  its quotient, with negative numerators;
- ``source_edge``, part of ``geometry``: the clamp at every edge of the source;
- ``geometry``: a line too many and a line too few (the next ``veh_tuser``
  then restarts a frame), early and late ``tlast``, a height written in
  mid-frame, geometry out of range, and lines narrower than 8 pixels;
- ``tracking``: the minimum blanking above, and a late pass whose angle is used
  one frame later, with ``ev_angle_stale``;
- ``silhouette``: a refused write into the live copy, and a copy switch written
  in the last line of a frame;
- ``peaks``: angles in bins 0 and 15, which interpolate at both ends of the
  coefficient table.

``workload`` measures the sustained rate at 128 pixels a line, 2 pixels a cycle
in the r09 sign-off figures. No run drives a frame wider than 256 pixels, so the
rate at larger widths rests on the analysis above.
