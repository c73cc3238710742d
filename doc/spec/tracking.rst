Tracking
========

The tracking subsystem measures the trailer angle once per ROI frame. The
``tracker`` turns the ROI stream into luma, finds Sobel edges and OR-pools them
into a 64 x 64 edge patch. When the last patch row is written, the ``matcher``
scores the patch against 16 angle templates over horizontal offsets of
``-OFFSET_RANGE`` to ``+OFFSET_RANGE`` in a 256-cycle pass. The ``peak_finder``
then picks the best bin and interpolates a 6-bit fraction from its neighbours.
The angle is a Q4.6 number (bin in bits [9:6], fraction in bits [5:0]).

The subsystem holds four memories, each behind its own wrapper.

============================ ======================= ============================================
wrapper                      macro                   contents
============================ ======================= ============================================
``regfile_line_buffer`` x 2  ``fakeregfile_128x64``  luma of the row above (near) and two rows above (far)
``regfile_edge_patch``       ``fakeregfile_64x64``   patch row r at address r, bit p = patch column p
``sram_template_store``      ``fakeram7_256x256``    address 4r+g holds row r of templates 4g..4g+3,
                                                     template 4g+i in bits 64i+63..64i, bit 64i+p = column p
============================ ======================= ============================================

Every macro output is registered before it feeds logic.

Interface
---------

======================= === =========================================================================
port                    dir use
======================= === =========================================================================
``roi_tdata[95:0]``     in  four RGB888 pixels, pixel i at [24i+23:24i], R [7:0], G [15:8], B [23:16]
``roi_tvalid``          in  beat valid
``roi_tlast``           in  last beat of a line
``roi_tuser``           in  first beat of a frame
``roi_tready``          out 0 during reset, and 1 from the first ``clk`` edge that samples the core reset
                            released (3 or 4 edges after ``rst_n`` rises)
``cfg_track_enable``    in  tracking on
``cfg_roi_k[2:0]``      in  ROI size 64 << k pixels square, values 5 to 7 act as 4
``cfg_threshold[10:0]`` in  Sobel threshold
``tpl_wr_req``          in  staged template word waiting, held until ``tpl_wr_ack``
``tpl_wr_addr[7:0]``    in  template store address 4r+g
``tpl_wr_data[255:0]``  in  template store word
``tpl_wr_ack``          out one-cycle pulse in the cycle the word is written
``angle[9:0]``          out angle of the latest finished pass, Q4.6
``angle_valid``         out at least one pass has finished since reset
``pass_done``           out one-cycle pulse, the cycle in which a new angle first appears
``ev_roi_frame_error``  out one-cycle pulse per ROI frame discarded for its geometry
======================= === =========================================================================

The parameter ``OFFSET_RANGE`` (2 to 6, default 4) sets the offset window.

Luma
----

Luma uses the BT.709 weights in units of 1/256, rounded so that they sum to 256.

.. math::

   Y = \lfloor (54 R + 183 G + 19 B + 128) / 256 \rfloor

White gives 255 and black 0, so Y needs no saturation. Each weight is applied
as a shift-and-add in canonical signed digit form, following the survey
"Constant multipliers for FPGAs" (section 2.2.2, canonical signed recoding).

====== ======================= ==========
weight canonical signed digits terms
====== ======================= ==========
54     2^6 - 2^3 - 2^1         3
183    2^8 - 2^6 - 2^3 - 2^0   4
19     2^4 + 2^2 - 2^0         3
====== ======================= ==========

The first stage forms 54R + 19B + 128 and 183G for four pixels, and the second
stage adds them and keeps bits [15:8].

Edges
-----

For a pixel (x, y) with luma rows t (y-1), m (y) and b (y+1):

.. math::

   g_x = (t_{x+1} + 2 m_{x+1} + b_{x+1}) - (t_{x-1} + 2 m_{x-1} + b_{x-1})

   g_y = (b_{x-1} + 2 b_x + b_{x+1}) - (t_{x-1} + 2 t_x + t_{x+1})

The magnitude is :math:`M = |g_x| + |g_y|`, from 0 to 2040 in 11 bits. The pixel is an
edge when M > ``cfg_threshold``, so a threshold of 0 marks every non-zero
gradient and 2047 marks nothing. Pixels in the first and last row and the first
and last column of the ROI are never edges. No padding is used.

The ROI is N = 64 << k pixels square. Patch bit (x >> k) of row (y >> k) is the
OR of the edges in its 2^k x 2^k bin. With k = 0 the border rule leaves patch
rows 0 and 63 and columns 0 and 63 empty.

Tracker pipeline
----------------

The tracker never stalls, so ``roi_tready`` only closes the port during reset.
A beat is taken into an input register, checked against the frame geometry and
then moves through six stages. Stage n holds the beat n cycles after the input
register.

===== ================================================================================
stage contents
===== ================================================================================
0     input register, geometry check, line buffer read of word b/2 (every beat)
1     luma as a carry-save pair
2     luma, registered line buffer words, line buffer write on odd beats
3     Sobel window of three rows, columns 4b-2 to 4b+3
4     column sums t + 2m + b and differences b - t
5     gradients for centres 4b-1 to 4b+2, bin positions and row write condition
6     edge bits, OR-pooling, patch row write request
===== ================================================================================

A beat b of line y computes the centres of row y-1, at columns 4b-1 to 4b+2. So
column N-1 and row N-1 are never computed, which matches the border rule and
removes any flush at the end of a line or frame.

The luma weights are split into ten shifted terms and one constant, which stage
1 reduces to a carry-save pair and stage 2 adds. A negative gradient leaves
stage 5 as its ones' complement and a sign bit. The edge test :math:`|G_x| +
|G_y|` > threshold is then the carry out of :math:`|G_x| + |G_y| +
\overline{threshold}` on a parallel-prefix tree, with the two missing 1s as
carry inputs, so stage 6 has no negation and no separate compare. The bin
position of each centre and the row write condition depend only on the beat
position, so they are registered in stage 5 and the pooling register sees no
shifter.

A line buffer word holds eight luma pixels (pixel p at bits [8p+7:8p], word a
covers columns 8a to 8a+7). Both buffers are read at word b/2 on every beat.
The registered word is kept for the odd beat of the pair. On the odd beat the
gathered pair of the new row is written to the near buffer, and the near word
just read moves to the far buffer at the same address. The write of word a
comes two cycles after its read, and the next read of word a is one line (at
least 16 beats) later, so a read and a write of one address never meet.

The pooling register collects the bits of one bin row. Patch row R (0 to 62)
is written when the beat that ends line (R+1) << k leaves stage 6. Row 63 is
written one cycle after the frame's last beat leaves stage 6, and the tracker
raises ``frame_done`` to the matcher with that write. Every frame with correct
geometry therefore writes all 64 rows once, in ascending order.

Frame geometry
--------------

A frame has N lines of N/4 beats. ``roi_tuser`` must be set on beat 0 of line 0
only, and ``roi_tlast`` on the last beat of every line only. ``cfg_roi_k`` and
``cfg_threshold`` are sampled on the first beat and hold for that frame. The
threshold follows the first beat down the pipeline, so beats of the previous
frame still in flight keep their own.

A beat that breaks the geometry ends the frame at once. The frame is discarded
without a pass and ``ev_roi_frame_error`` pulses once. The cases are:

* ``roi_tlast`` on a beat that is not the last of its line, or missing on the
  last beat. The rest of the frame is dropped until the next ``roi_tuser``.
* ``roi_tuser`` inside a frame. The frame in progress is discarded, and the
  beat starts a new frame.
* ``roi_tuser`` and ``roi_tlast`` on the same beat. The beat and the rest of
  that frame are dropped.
* A beat without ``roi_tuser`` after a complete frame (a frame with extra
  lines). The complete frame keeps its pass, the first extra beat is flagged,
  and the rest are dropped silently.

Beats that arrive after reset, after an error or while tracking is off are
dropped without a flag until the next ``roi_tuser``. Rows already written by a
discarded frame stay in the patch, but no pass reads them, because the next
good frame rewrites every row before its own pass.

With ``cfg_track_enable`` at 0 every beat is accepted and dropped. If it falls
inside a frame, that frame is abandoned without a flag. It is sampled with
every beat, so a frame is measured only when it is 1 on all of its beats. A
pass that is already running finishes and updates the angle.

Matcher
-------

For template t (0 to 15) and offset o (-R to R, R = ``OFFSET_RANGE``):

.. math::

   S[t][o] = \sum_{r=0}^{63} \mathrm{popcount}(P[r] \wedge \mathrm{shift}(T_t[r], o))

where shift(T, o)[p] = T[p-o] for 0 <= p-o < 64 and 0 otherwise. A score fits
in 13 bits (at most 4096).

A pass reads the template store at addresses 0 to 255 in order, one a cycle, so
cycle 4r+g reads row r of templates 4g to 4g+3. Patch row r is read once, in
cycle 4r, and held for the four words of that row. The pass has four stages.

===== ===================================================================================
stage work
===== ===================================================================================
read  template store and patch read (macro access)
word  256-bit template word and 64-bit patch row registered (four copies of the row)
count 4 x (2R+1) ANDs of 64 bits, each reduced to a carry-save pair and a spare bit
add   score accumulate, head + sum + carry + spare bit kept as a carry-save pair
===== ===================================================================================

The count stage uses nine seven-to-three counters and a carry-save tree, which
leave two 7-bit vectors. The count of bit 63 is not compressed. It takes the
free carry position of the accumulate step, which saves one level in the count
stage.
The accumulate stage has only one carry-save step. Each lane and offset keeps
its four template groups in a four-entry rotation that advances once per
count. The group being counted is always at the head, and the new score enters
at the tail as a carry-save pair. A 13-bit adder resolves the tail on its way
to entry 2, so the adder is outside the accumulate loop and has a whole cycle.
The first row (cycles 0 to 3) adds 0 instead of the head. After 256 counts
entry g of each rotation holds the score of template 4g+j, and the score of
group 3 is the output of the tail adder.

The pass starts in the cycle after ``frame_done``. The first template read
comes one cycle after the last patch write, and the scores are final three
cycles after the last read.

Start window
~~~~~~~~~~~~

The next ROI frame must not rewrite a patch row before the pass has read it.
The tightest case is back-to-back k = 0 frames. Count cycles from the cycle in
which the last beat of frame n is on the port (cycle 0).

* Row 63 of frame n is written in cycle 9, with ``frame_done``.
* The pass reads patch row r in cycle S + 4r, with S = 10 in this design.
* Frame n+1 begins in cycle 1, and its row r is written in cycle 40 + 16r.

The pass therefore meets the rule when it starts between 1 and 30 cycles after
``frame_done`` (S from 10 to 39). With S = 10 the margin is 30 + 12r cycles. Gaps
in the ROI stream and larger k only add margin. A frame has at least 1,024
beats and a pass with its peak search ends 287 + 2R cycles after it starts, so
passes never overlap.

Template store port
~~~~~~~~~~~~~~~~~~~

The matcher owns the single port. A staged write from the host interface is
acknowledged in any cycle in which no pass read uses the port. The write and
``tpl_wr_ack`` share a cycle. A write waiting during a pass is taken in the
first cycle after the pass, so the words never change during a pass. A write in the cycle of
``frame_done`` is taken, and the pass that starts in the next cycle reads the
new word.

Peak
----

The peak finder starts when the last score is accumulated.

1. For each template, H[t] = max over o of S[t][o]. A tie keeps the lowest
   offset. The angle depends only on H.
2. The best bin b is the t with the largest H[t], and a tie keeps the lowest
   bin. So H[b-1] < H[b] whenever b > 0.
3. The neighbours are L = H[b-1] and U = H[b+1]. A missing neighbour (b = 0 or
   b = 15) counts as 0.
4. The peak offset follows an equal-slope line fit,
   d = (U - L) / (2 (H[b] - min(L, U))), in -1/2 to +1/2. We round its
   magnitude down to 1/64.

============================ ======================================= =====================
case                         quotient q                              angle (bin, fraction)
============================ ======================================= =====================
U >= L, divisor H[b] - L > 0 floor(32 (U - L) / (H[b] - L)), 0 to 32 (b, q)
L > U, q > 0                 floor(32 (L - U) / (H[b] - U)), 1 to 31 (b - 1, 64 - q)
L > U, q = 0                 as above                                (b, 0)
divisor 0                    0                                       (b, 0)
============================ ======================================= =====================

The compares of the peak search are carry trees for a + ~b + 1, which carries
when a >= b, and the divider subtracts on a parallel-prefix adder. The compare
of L and U is registered with the neighbours. In the setup cycle the four
differences L - U, U - L, H[b] - U and H[b] - L are formed at once, and the
registered compare only selects.

Each quotient comes from a restoring divider that produces one bit a cycle for
six cycles. The divisor is 0 only when every score is 0, and the angle is then 0.
At b = 15 the upper neighbour is 0, so U >= L only with L = 0 and a fraction of
0. The angle therefore stays between 0 and 15 + 0/64 at bin 15 and never reads
a matrix past bin 15. The largest fraction is 32/64, when a neighbour equals
the peak and the tie rule put the peak on the lower bin.

The sequence is one cycle to load, 2R+1 cycles of offset search with one more
for the registered candidates, 16 cycles of bin search (the per-template maxima
rotate past one compare), one cycle to fetch the neighbours, one cycle to set
up the division, six divide cycles and one cycle to write the angle.

Outputs and latency
-------------------

The angle and ``angle_valid`` change only in the cycle of ``pass_done`` and
hold until the next pass ends. Both are 0 after reset.

====================================================== ===================================
interval                                               cycles
====================================================== ===================================
last ROI beat on the port to ``frame_done``            9
``frame_done`` to the first template read              1
template reads in a pass                               256
last ROI beat on the port to ``pass_done``             297 + 2R (305 at R = 4)
====================================================== ===================================

Reset
-----

``rst_n`` is synchronous and clears the control state in one cycle. A frame in
progress is dropped, and a running pass or peak search is abandoned. The angle
returns to 0 and ``angle_valid`` to 0. ``roi_tready`` and ``tpl_wr_ack`` stay 0
during reset and until the first ``clk`` edge that samples the core reset
released. The first frame accepted after reset must begin with ``roi_tuser``.
The memories keep their contents, so the templates need not be loaded again.
The accumulators are not reset, because the first row of every pass replaces
them.

Clock gating
------------

Every register group of eight bits or more with a natural enable has its own
``clock_gate``, with the test enable on ``scan_en``.

=============================================== =======================================
group                                           enable
=============================================== =======================================
input data (96 bits)                            beat accepted
frame threshold, compare threshold (11 bits)    first beat in stage 0, stage 5
luma carry-save pair, luma                      beat in stage 0, stage 1
line buffer words (128 bits)                    even beat in stage 1
line gather register (32 bits)                  even beat in stage 2
Sobel window, column sums, gradients            beat in stages 2, 3, 4
bin positions and row write condition           beat in stage 5
pooling register, patch write data              beat in stage 6 or final row
template word, patch row copies                 pass read data valid
carry-save pairs                                template word valid
score accumulators and carry-save tail          count valid
candidate scores, per-template maxima           offset and bin search
best bin, neighbours, divider registers         bin search, neighbour fetch, divide
=============================================== =======================================

Size and timing
---------------

The unit is timed only as part of the block, at R = 2. At placement the tracker
had 17 failing endpoints in r02 and the subsystem none in r03 and r04, and the
block has met setup at the slow corner since r08 (+12.3 ps in r09). The macros
have only a typical-corner view, so every path into or out of them is an
estimate. Each step of R adds 8 AND-popcounts and 32 score accumulators, and
the pass stays at 256 cycles for every ``OFFSET_RANGE``.

Reference model
---------------

``model/tracking.py`` holds the bit-exact model. It gives ``luma``,
``edge_patch``, ``match``, ``peak``, ``measure_angle`` and
``template_store_words``, and ``roi_beats`` packs a frame into beats.
``python3 -m model.tracking`` runs its self-test.
