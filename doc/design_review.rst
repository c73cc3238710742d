=============
Design review
=============

The plan was reviewed before design work in three independent passes by reviewers who had no part in it and read
only the requirements and the plan. Each pass looked for one kind of fault across the whole design: ordinary
operation, limits and mode changes, and budgets. Each finding below has its failing case, its severity, the fix that
went into the plan (or the reason for none) and the bench run or flow run that covers it. A later change to the
architecture gets a row here too.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Back-to-back vehicle frames. Matrix interpolation (about 11 cycles) and the first exact coordinate (about 12
       cycles) started at `veh_tuser`, so the first beat came out 37 to 42 cycles later, against 14.
     - high
     - The angle is latched when the last beat of frame N is admitted. The matrix is interpolated and the
       coordinate FIFO primed in vertical blanking. The specification states the minimum blanking and the angle
       used when a pass ends late.
     - bench run `tracking`: back-to-back frames at the minimum blanking with latency measured on the first beat
       of each frame, and a late pass against the model
   * - DR-2
     - Back-to-back k = 0 ROI frames. A pass that walked template groups first read patch row 0 at S, S+64, S+128
       and S+192, while frame N+1 rewrote row 0 at about E+32.
     - medium
     - Row-major pass (store address {row, group}) with a stated start window after the last patch row.
     - bench run `tracking`: back-to-back k = 0 ROI frames with bit-exact angles
   * - DR-3
     - A 1:1 warp with 32 x 32 tiles missed every 16 beats at about 262 cycles each, so the rate fell to about 0.11
       pixels a cycle and each tile was fetched 32 times a frame.
     - medium
     - 128 x 8 tiles of the same 256 quads, with the request sent as soon as the miss shows in the coordinate
       FIFO. The specification states the sustained rate and tile traffic of a reference warp.
     - bench run `tile_miss`: bit-exact output with misses, rate reported
   * - DR-4
     - Software selects copy 1 at line 300 and loads the next table, and writes steered to "the copy not in use"
       land in copy 1 just before it goes live.
     - medium
     - Explicit line addresses 0 to 2047, an ERROR response for a write into the copy in use, and status showing
       the live copy.
     - bench run `silhouette`: a write into the live copy gets ERROR and leaves the table unchanged
   * - DR-5
     - With 16 credits and a return latency of 2, after `out_tready` falls for 4 cycles the FIFO keeps 4 beats for
       the rest of the line, so the latency is 16.
     - medium
     - Credits equal the stages from admission to the FIFO plus the return latency.
     - bench run `backpressure`: latency after a long stall returns to its minimum
   * - DR-6
     - A NONSEQ write in the first cycle after `hresetn` rises was sampled while a synchroniser still held the slave
       in reset, and was lost. Holding `hreadyout` low in reset breaks AHB.
     - high
     - `hresetn` is a synchronous input that resets the `hclk` side directly, `hreadyout` is 1 in reset, and only
       the core-domain copy is synchronised.
     - bench runs `reset_host`, `reset_core`: a write and a read in the first cycle after each reset ends
   * - DR-7
     - A vehicle frame of 1025 lines against 1024 programmed empties the coordinate FIFO, `veh_tready` stays low and
       the resynchronising `tuser` never arrives. An early `tuser` composites the next frame out of place.
     - high
     - Line-end and frame-end marks in each coordinate entry, extra beats passed with alpha 0, and a flush on an
       early `tuser`.
     - bench run `geometry`: frames one line long, one line short, with a late and an early `tlast`, each followed
       by a bit-exact frame
   * - DR-8
     - Best bin 15 with fraction 32/64 indexed H[16], which wrapped to H[0]. A blank ROI gave all scores 0 and a
       fraction of 0 / 0.
     - high
     - A missing neighbour scores 0, the angle saturates to 0 .. 15 with fraction 0 at bin 15, a zero divisor
       gives fraction 0, ties go to the lowest bin and offset, in the model too.
     - bench run `peaks`: directed frames for bin 0, bin 15, an all-zero ROI and tied scores
   * - DR-9
     - `rst_n` pulses after 100 beats of a tile while the DMA goes on. The rest of the old tile fills the next
       slot, and later tiles are offset or `tile_tready` stalls. A half-staged template row is lost silently.
     - high
     - `tlast` is checked against beat 255, a bad fill is discarded and requested again, beats with no fill open
       are dropped through `tlast`, a sticky core-reset bit is kept in the `hclk` domain, and the DMA channel
       resets with `rst_n`.
     - bench run `tile_errors`: `rst_n` in mid-tile and a short and a long tile, each followed by bit-exact frames
   * - DR-10
     - Line 0 of frame N+1 is prefetched during line 1023 of frame N, before the `tuser` that switches copies, so
       line 0 used the old copy.
     - medium
     - The copy select is latched when the line-0 prefetch is issued.
     - bench run `silhouette`: a copy switch written during the last line of a frame
   * - DR-11
     - About 48 mW on 36,900 um2. One source point per bump at 50 um read about 2.2% on average and 3.5% over the
       tile banks, against 2%.
     - high
     - Each bump is modelled as a 16 um pad on the M9 straps with a 50 um pitch per rail, and M8 and M9 are
       widened over the banks.
     - sign-off IR check with these sources: r08 passes VSS (1.93%) with the mesh widened over the whole core, VDD
       open at one row segment (2.65%)
   * - DR-12
     - Clock to Q at fanout 36, AND, a five-level 4:2 reduction and a 13-bit accumulate total about 925 ps with
       derate in LVT.
     - medium
     - Popcount to carry-save in one stage, accumulate in the next.
     - placed timing at the slow corner through the matcher: no failing matcher endpoint in r03
   * - DR-13
     - Each parity select of the reorder reaches 512 select pins, tap selects 120 to 480, each weight bit 66, each
       alpha bit 33. Buffering does not help under a count through buffers, and synthesis merges plain copies.
     - medium
     - Replicated registers kept through synthesis in the RTL, at most 24 leaf pins each, included in the cell
       estimate.
     - post-placement fanout report: none over 24 in r06, 2 in r08 (coefficient port request registers), open
   * - DR-14
     - Trunk of about 165 um (55 ps) plus about 300 ps for a 52,000-cell LVT tree gives about 355 ps against 350.
     - medium
     - SLVT clock buffers (about 700 cells, inside the SLVT cap), clock wire RC estimated on M5 and M6, separate
       trunk and tree budgets.
     - insertion and skew report at the slow corner: r08 routed 426.3 ps insertion (open), 78.3 ps skew
   * - DR-15
     - Read as width to height, 162 x 227 um is 0.71:1, and the silhouette table would fit lying down.
     - medium
     - No change. The floorplanning tools and the flow define aspect ratio as height over width, the table stays
       upright with its pins on their usual layer, and the west edge gets room for its 329 pins. The reading is
       stated in the specification and the outline is locked as width and height.
     - floorplan check, which measures height over width

Second review of the plan
-------------------------

A second reading of the plan against the requirements raised four more cases. Each was turned into a directed
bench part and run on the design as it stood (RTL `60ffb9a`) before any change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Result
     - Fix
     - Covered by
   * - DR-16
     - An early `veh_tuser` flushes the cache while the DMA has accepted a request but sent no beat. The restarted
       frame requests another tile and opens its fill, and the old tile's 256 beats, which arrive first, would be
       written as the new tile. The tail of an overlong tile, arriving after the retry request, is the same case.
     - already handled
     - None. Every request accepted before a flush or a failed tile is counted as stale, and stale tiles are
       dropped through `tile_tlast` before a fill takes a beat (DR-9).
     - bench part `tile_cancel` of run `tile_errors`
   * - DR-17
     - A bilinear tap at the source's right or bottom edge (u = 1279.5 on a 1280-pixel source) lies in a tile
       column that does not exist, so the request hangs the stream or reads unrelated memory, and on a 4096-pixel
       source it wraps to column 0.
     - already handled
     - None. `cfg_src_tiles_x` and `cfg_src_tiles_y` give the source size, every coordinate is clamped to one
       pixel inside the last column and line before tiles are formed, and a tile at or beyond the size is never
       requested. The interface now states that the DMA needs no padding.
     - bench part `source_edge` of run `geometry`, with the DMA model rejecting any request outside the source
   * - DR-18
     - Tile tags held only the tile column and row and survived the frame boundary, so a new trailer image was
       never fetched for tiles that stayed resident, and the trailer view froze. A flush reloaded the same tags.
     - fixed
     - The cache drops its tags when the last entry of a frame is admitted and at every flush, so each frame
       fetches its tiles afresh. The resident tags are gone. The DMA may switch source buffers once the last
       vehicle beat of a frame has been accepted.
     - bench part `source_change` of run `silhouette`, which fails on `60ffb9a` and passes after the fix
   * - DR-19
     - A reset of one domain clears bridge data that the other domain is still sampling. The held address and data
       have no reset, so `hresetn` was safe, but `rst_n` cleared the error flag of a finished access while its
       acknowledge was still crossing, so a refused silhouette write could be answered OKAY.
     - fixed
     - Only the request, the acknowledge and control state are reset. The error flag holds through a core reset,
       like the read data, which never had a reset.
     - bench part `reset_bridge` of run `reset_both`, a sweep of the reset against the transfer, which fails on
       `60ffb9a` and passes after the fix
