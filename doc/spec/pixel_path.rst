The pixel path takes one vehicle beat (two YCbCr pixels) a cycle, reads the source window for both pixels from
the tile banks, filters it bilinearly and blends the result into the vehicle pixels with the alpha of the
coordinate entry. It consists of `veh_ingest` (input register and admission), `tile_cache` (tile requests, fills
and residency), `tile_fetch` (bank addresses, bank reads and the reorder to eight taps), `bilinear`, `blend` and
`out_stage` (output FIFO, credits and port register), with four `sram_tile_bank` instances. The pipeline after
admission has no enables and never stalls. Back-pressure from the output port is handled by credits at admission.

Pipeline
--------

Edges are counted from the `clk` edge that accepts a vehicle beat at the port (edge 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Work
   * - 0
     - `veh_ingest`
     - beat written into the two-entry input buffer
   * - 1
     - `veh_ingest`, `tile_fetch`
     - admission, coordinate entry and alpha popped, window origin, bank addresses and read enables registered
   * - 2
     - `sram_tile_bank`
     - bank read
   * - 3
     - `tile_fetch`
     - bank data registered (512 bits), tap selects decoded
   * - 4
     - `tile_fetch`
     - row then column selection to eight taps
   * - 5, 6
     - `bilinear`
     - horizontal difference, then horizontal lerp
   * - 7, 8
     - `bilinear`
     - vertical difference, then vertical lerp with rounding
   * - 9, 10
     - `blend`
     - difference and alpha scale, then multiply and round
   * - 11
     - `out_stage`
     - output FIFO written
   * - 12
     - `out_stage`
     - output port register loaded, `out_tvalid` asserted

The latency is therefore 12 edges with tiles resident, the coordinate entry already processed by the cache and no
stall, against the specification's limit of 14. The `workload` run measures 12 cycles (r09 sign-off figures). A beat
that waits at admission adds its waiting cycles.

Admission and credits
---------------------

The input buffer holds two beats and `veh_tready` is a register that is high when the buffer will have a free
entry. With compositing on, `veh_tready` is also held low while the coordinate FIFO holds no entry beyond the one
that the next beat pairs with, unless every tile of the frame has been received. So the last vehicle beat of a
frame is accepted only after all requests of the frame have been answered, and after it `veh_tready` stays low
until the next frame's first entries are in the FIFO (57 cycles after the last beat is admitted). The sustained
rate of one beat a cycle and the 12-edge latency, counted from the beat's acceptance, are kept. The beat at the head
of the buffer is admitted in a cycle when all of these hold:

- a credit is available;
- for a beat that uses coordinates, `coord_valid` is high, the head entry has been seen on the push tap and
  processed by the cache, and no fill is pending for it;
- for a beat with `veh_tuser`, the head entry is a frame start entry.

A beat that passes unchanged (see below) needs only a credit. There are 12 credits and the output FIFO holds 12
beats. Ten stages lie between admission (edge 1) and the FIFO write (edge 11), and a credit returned by a FIFO read
at one edge can be used for an admission at the second edge after it, which gives 10 + 2 = 12. With `out_tready`
high one beat is admitted and one leaves every cycle. After a stall of any length the FIFO is empty again by the
time the first beat admitted after the stall arrives, so the latency returns to 12 edges. `out_tready` only drives
the FIFO read select, the port register and the credit counter.

Port timing
-----------

The vehicle, output and tile streams leave only part of the period to the unit (400, 400 and 445 ps of 889 ps), so
every input port goes into a flop, or passes at most two gate levels before one, and every output port comes from a
flop. The port handshakes are ANDed with `rst_n` as described under Reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Registered in
     - Note
   * - `veh_tdata`, `veh_tlast`, `veh_tuser`
     - input buffer entries
     - `veh_tvalid` only gates the entry clock enables and selects the next `veh_tready`
   * - `veh_tready`
     - `veh_ingest`
     - high when the buffer will have a free entry and, with compositing on, the coordinate FIFO holds an entry
       beyond the next beat's or every tile of the frame has been received
   * - `tile_tdata`, `tile_tlast`
     - tile input register or its skid entry
     - one multiplexer in front of the input register
   * - `tile_tready`
     - `tile_cache`
     - high while the skid entry will be empty
   * - `treq_data`, `treq_valid`
     - request port register, backed by one skid entry
     - `treq_ready` only steers the port and skid registers
   * - `out_tdata`, `out_tlast`, `out_tuser`, `out_tvalid`
     - output port register
     - `out_tready` only selects between values prepared from registers

The tile input register and the skid entry let `tile_tready` come from a flop without losing a beat. A beat taken
at the port waits in the input register until the receiver is ready for it, and a second beat waits in the skid
entry. `tile_tready` is low only while the skid entry is full, so the stream still runs at one beat a cycle. The
request side works the same way. A request accepted on `treq_ready` is counted as outstanding one edge later, and
one accepted on the edge of a flush or a failed tile is counted as stale.

Frame geometry
--------------

Every coordinate entry carries `frame_start`, `line_end` and `frame_end`. The pixel path keeps a frame-open flag,
set when a frame start entry is admitted and cleared when the frame end entry is admitted. `out_tlast` and
`out_tuser` always carry the vehicle beat's own `tlast` and `tuser`.

.. list-table::
   :header-rows: 1

   * - Case
     - Condition
     - Output and events
   * - normal beat
     - frame open, no `tuser`
     - composited with the head entry, entry popped
   * - frame start
     - `tuser`, frame not open, head entry has `frame_start`
     - composited with the head entry, frame opened
   * - early frame start
     - `tuser` while the frame is open, or the head entry is valid without `frame_start`
     - `frame_restart` and `ev_early_frame_start` pulse once, the cache is flushed, and the beat waits until the
       restarted frame's first entry is at the head; then as frame start
   * - extra line (long frame)
     - no `tuser`, frame not open
     - passed unchanged, no entry popped, `ev_long_frame` pulses if a frame start has been admitted since reset or
       since compositing was enabled
   * - line mismatch
     - `tlast` differs from the entry's `line_end`
     - composited as usual, `ev_line_mismatch` pulses, entries keep their order
   * - frame end
     - the admitted entry has `frame_end`
     - `frame_end_admitted` pulses, frame closed
   * - compositing disabled
     - `cfg_comp_enable` = 0
     - every beat passed unchanged, no entry popped, no event, the cache is held flushed

A beat that passes unchanged goes through the whole pipeline with alpha 0, so it keeps the 12-edge latency and its
order. `frame_restart`, `frame_end_admitted` and the event pulses are registered and appear one cycle after the
admission or restart decision. After a restart, pushes are ignored until an entry with `frame_start` is pushed, so
entries of the flushed frame that are still pushed after the restart cannot be mistaken for the new frame.
`cfg_comp_enable` should change only between vehicle frames. A change in mid-frame is safe but the frame is
composited from the next `veh_tuser` onwards.

Tile cache
----------

A source tile is 128 x 8 pixels (64 x 4 quads), 256 beats in raster order of quads. The cache has four slots that
hold a 2 x 2 window of tiles, direct-mapped by tile parity: slot = {tile row parity, tile column parity}. Each bank
holds the quads of one parity, bank = {quad row parity, quad column parity}, at address {slot[1:0], quad row in tile
/ 2 (1 bit), quad column in tile / 2 (5 bits)}.

Requests are made from the push tap. Every pushed entry whose alpha is not zero for both pixels is passed through a
three-stage lookahead pipeline, which finds the tiles that hold its taps (one or two tile columns, one or two tile
rows) and compares them with the future tags, the tags the slots will hold once every earlier request has been
filled. The missing tiles of one entry form a group: base tile, a 4-bit mask and the entry's index. The group queue
holds 16 groups, and the coordinate FIFO must not hold more entries than that. A tile column or row at or beyond
the `cfg_src_tiles_x` or `cfg_src_tiles_y` in force when the request is made is never requested. The sender issues
the tiles of each group in order (mask bit order {row, column}) on `treq_data` = {tile row, tile column}. The
request port register is backed by one skid entry, so up to two requests can wait for `treq_ready`. The request
sender waits while 124 or more requests are outstanding, so the DMA never holds more than 127 (accepted at the
request port and not yet ended by their `tile_tlast`).

The entry index of the head of the coordinate FIFO is counted at admission. When the oldest group's index equals it,
admission stops and the fill of that group is allowed. Because admission has already stopped, no bank read can be
left in flight when the first fill beat is written two edges later. The receiver takes one beat a cycle from the
tile input register during a fill, and each beat is registered again and written into its bank at the next edge.
A tile whose beat 255 arrives with `tile_tlast` is complete. When every tile of the group is filled the group is
retired and admission resumes at the next edge.

The future tags are dropped when the last entry of a frame is admitted (`frame_end_admitted`), so every frame
fetches its tiles afresh and reads the source image that the DMA serves for that frame. No entry of the next frame
can be in the lookahead at that edge, because the coordinate path only starts the next frame at the same latch.
A frame that reads a still image therefore costs one fill per tile and frame. The DMA must answer every request of
a frame from one source image. It may switch source buffers once the last vehicle beat of a frame has been
accepted, because every tile of that frame has been filled by then and the first request of the next frame follows
`frame_end_admitted`. Stale requests answered from the new buffer are dropped anyway.

Error and flush handling:

- A tile whose `tile_tlast` comes before beat 255, or whose beat 255 has no `tile_tlast`, fails. `ev_tile_tlast_error`
  pulses, the slot stays invalid, the remaining beats of a long tile are dropped through `tile_tlast`, every other
  outstanding request becomes stale, and the sender starts again from the failed tile. Only a tile that is being
  filled is checked. A stale tile, or one with no request outstanding, is dropped through its `tile_tlast` whatever
  its length and sets no error.
- `frame_restart` and `cfg_comp_enable` = 0 flush the cache: the group queue is emptied, the future tags are
  dropped, and every outstanding request, including the requests still waiting in the port register and its skid
  entry, becomes stale. A fill in progress is abandoned. The restarted frame requests every tile again, so it never
  reads a tile of the abandoned frame.
- Stale tiles are accepted and dropped, one per `tile_tlast`. A fill only takes the tile of the oldest non-stale
  request, so a fill never takes another request's tile.
- Beats that arrive with no request outstanding are dropped through `tile_tlast`.
- `treq_valid` is never withdrawn once asserted.

Window and supported warp range
-------------------------------

The integer parts of the entry are x_k = u_k >> 8 and y_k = v_k >> 8 (k = 0, 1). The window origin is (min(x_0,
x_1), min(y_0, y_1)), its quad (qx, qy) is the origin halved, and one read of each bank gives the quads (qx, qy) to
(qx + 1, qy + 1), a 4 x 4 pixel window. The taps of pixel k are the pixels (cx, cy), (cx + 1, cy), (cx, cy + 1) and
(cx + 1, cy + 1) with cx = 2 qx + min(x_k - 2 qx, 2) and cy = 2 qy + min(y_k - 2 qy, 2). The supported warp range is
:math:`|x_1 - x_0| \le 1` and :math:`|y_1 - y_0| \le 1`, which holds whenever the two pixels of a beat differ by
less than one source pixel in u and in v. In that range the taps are the exact 2 x 2 neighbours. Outside it the far
pixel's taps are clamped to the window as the formula says, and the model gives the same result. A window that
reaches past the right or bottom tile of the source image reads unspecified data for the taps there, which only
happens outside the supported range.

Arithmetic
----------

All values are unsigned unless stated. The weights are wx = u[7:2] and wy = v[7:2] (0 to 63). For each component
(10 bits) of each pixel, with taps a (top left), b (top right), c (bottom left) and d (bottom right):

.. code-block:: text

   top    = 64 a + (b - a) wx                                  16 bits
   bottom = 64 c + (d - c) wx                                  16 bits
   sample = (64 top + (bottom - top) wy + 2048) >> 12          sum 22 bits

`top` and `bottom` are exact, so the only rounding is the final one, half up. The result is at most 1023 without
saturation. In the RTL the first stage of each lerp registers the difference (b - a, or bottom - top) as a two's
complement number, and the second stage adds 64 a and the six partial products of the difference and the weight in
one carry-save tree with a prefix adder. Because every lerp result is non-negative and fits its tree, the trees
work modulo 2^16 (horizontal) and 2^22 (vertical, rounding constant included) and need no sign bit. With trailer
sample t, vehicle component w and alpha (8 bits):

.. code-block:: text

   scale  = alpha + alpha[7]                                  0 to 256, 9 bits
   result = (256 w + (t - w) scale + 128) >> 8                sum 18 bits, shift is floor

Stage 9 registers t - w and `scale`, and stage 10 adds the nine partial products to 256 w + 128 in one carry-save
tree modulo 2^18. The constant 128 sits in the empty low byte of 256 w, so it costs no extra row. Alpha 0
returns the vehicle component exactly and alpha 255 returns the trailer sample exactly. The result always lies
between t and w, so it is within 0 to 1023 and the saturation to 10 bits required of the formats never engages.

Fanout
------

No register in the path from the coordinate head to the output may drive more than 24 leaf pins after placement,
counted through buffers and inverters. The scan input of the next flop in the chain is one of them, so the
functional load of a flop must stay at 23 pins or fewer. Where it would not, the register is replicated in the RTL.
The `keep` attribute sits on the `always_ff` block of each copy, because on the register declaration alone it does
not stop synthesis from merging copies that share their input.

.. list-table::
   :header-rows: 1

   * - Register
     - Copies
     - Data pins per copy
   * - input buffer read pointer, data half
     - 6
     - 10 bits
   * - cache flush
     - 12
     - one group of cache registers each
   * - tile input skid select
     - 12
     - 11 bits
   * - request skid select
     - 2
     - 16 bits
   * - group queue fill select, one-hot, current and next group
     - 4 x 16 flops
     - 12 bits
   * - group queue send select, one-hot
     - 16 flops
     - 18 bits
   * - lookahead tile parity
     - 4 per axis
     - one candidate
   * - request sender loaded flag
     - 2
     - control, sender register loads
   * - row select, one-hot, per pixel and tap row (4 lines)
     - 6 per line
     - 20 pins
   * - column select, one-hot, per tap (4 lines)
     - 2 per line
     - 15 pins
   * - horizontal weight (stages 4 and 5)
     - 6 per pixel at stage 4, one per lerp at stage 5
     - one 16-bit product row per bit
   * - vertical weight (stages 6 and 7)
     - one per component and pixel at stage 6, two at stage 7
     - 11 bits of a 22-bit product row per bit
   * - alpha scale (stage 9)
     - two per component and pixel
     - 9 bits of an 18-bit product row per bit
   * - FIFO write valid (stage 10)
     - 3
     - 12 enables, 12 pointer flops, count
   * - output FIFO read select, one-hot
     - 3 x 12 flops
     - 21 bits
   * - local reset
     - 9 (four in the cache, five for the rest)
     - at most 24

The fanout check after placement reads a largest fanout of 24 on the warp and blend path in r06 and r09. In r08
the coefficient request registers of the coordinate path reached 69, and r09 replicates them.

Reset
-----

`rst_n` is synchronous. While it is low `veh_tready` and `tile_tready` are low, `treq_valid` and `out_tvalid` are
low, every beat in flight is dropped, the credits return to 12, the future tags are invalid and the lookahead waits
for a frame start push. The DMA channel must be reset with `rst_n`, because the cache forgets its outstanding
requests. The unit registers `rst_n` into local copies, so its reset takes effect one edge after `rst_n` is sampled
low and ends one edge after it is sampled high. A reset of two cycles is enough.

Rate and tile traffic
---------------------

With tiles resident the path sustains one beat (two pixels) a cycle. A miss costs the fill of the tile, 256 cycles
at one beat a cycle, plus about five cycles to stop admission, pass the tile input register and resume, because the
request is sent ahead but the tile is only written once its entry reaches the head.

For the reference warp we take a 1:1 horizontal walk over a 1024-pixel line (512 beats) of a source of 1024 x 16
pixels (SRC_SIZE 8 x 2), with the source line starting at v = 2.5, so that one line in eight also needs the tile
row below. Each line reads 8 tile columns, and with four slots every tile is fetched again on every output line of
its tile row.

.. list-table::
   :header-rows: 1

   * - Reference warp, 1024 x 8 output pixels
     - Value
   * - tile requests
     - 72 (9 a line on average)
   * - tile beats per output beat
     - 4.5 (72 bytes of source per output beat)
   * - sustained rate, tile stream at one beat a cycle, `out_tready` high (estimate)
     - about 0.36 pixels a cycle (8192 pixels in 4096 + 72 x 261 = 22,888 cycles)
   * - rate with tiles resident
     - 2 pixels a cycle

The rate is an estimate from the miss cost above, with no overlap of fills and admitted beats. A 1920 x 1080
stream at 60 frames a second needs about 0.11 pixels a cycle at 1.125 GHz, so the reference warp keeps a margin of
about three. Warps that walk tiles faster (strong rotation, minification towards the supported limit) fall below
this figure. The warps of the `tile_miss` run, with DMA latency and gaps, ran at 0.057 pixels a cycle in the r09
sign-off bench.

Pass-through without a measured angle
-------------------------------------

The pixel path passes a frame through when the coordinate path latched it without a measured angle, as the warp
specification gives in its section of the same name. Up to release 1.3 the pixel path had no such input and blended
every admitted beat with the alpha of its entry.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Port of `pixel_path`
     - Dir
     - Use
   * - `angle_measured`
     - in
     - low while the frame being admitted was latched with `angle_valid` low
   * - `reset_copy_n`
     - out
     - copy 0 of the tile cache's core reset copies, which also clears `angle_measured` in the coordinate path

`veh_ingest` loads its stage-one alpha registers with 0 while `angle_measured` is low, in the same way as for a beat
that uses no entry. Both alpha registers share one clear, so the change is one gate. The clear comes after the FIFO
on purpose. The tile cache takes its need bit from the alpha of each pushed entry, and the bank read enable from the
alpha at the head, and both still see the entry's own alpha. A passed frame therefore makes the same tile requests,
fills and bank reads, and waits for the same fills, as a composited one.

With alpha 0 the blend gives 256 w + 128 before the shift by 8, so every output pixel equals its vehicle pixel
exactly. The flag changes one edge after the latch, when no entry of the old frame is left to pop and the new
frame's first entry is still 55 cycles away, so each beat takes the flag of its own frame.
