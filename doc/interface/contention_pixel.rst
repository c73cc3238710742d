Tile cache and tile banks
-------------------------

Each tile bank is a single-port macro. The fetch of `tile_fetch` reads it and the fill of `tile_cache` writes it,
and the bank address multiplexer gives a fill write priority. The cache has four slots, one for each parity of tile
column and row. A lookahead compares every pushed coordinate entry with the future tags, the tags that the slots
will hold once every earlier request has been filled, and queues the missing tiles of the entry as one group. A
group is filled only when its entry is at the head of the coordinate FIFO, and admission stops until the group is
complete.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Requests that meet
     - Outcome
     - Checked by
   * - fetch read and fill write on one bank
     - Never on the same edge. The last read before a fill happens at the edge after the last admission, and the
       first fill write at least one edge after that read. Admission resumes at the edge after the last beat of the
       group is taken, so the first new read comes one edge after the last write.
     - every run with misses compares every output beat (`tile_miss`, `workload`, part `tile_cancel`)
   * - fill write and a later read of the same address
     - The read returns the new quad, because the write is always on an earlier edge.
     - `tile_miss`
   * - entry that needs a tile already requested for an earlier entry, whether the request waits, is in flight or
       is being filled
     - No second request. The tile is in the future tags, and the later entry is admitted after the earlier one,
       whose group is filled first.
     - every run compares the order of tile requests with the model (`tile_miss`, `workload`, `tracking`)
   * - fill of a slot whose tile is still needed
     - A slot is overwritten only by the group of the entry at the head, after every earlier entry has read its
       window. A later entry that needs the old tile has missed on the future tags and has its own group, so the
       tile is requested again.
     - `tile_miss` (warps that walk many tiles), request order against the model
   * - last entry of a frame admitted
     - The future tags are dropped, so the next frame requests every tile it reads again. No group of the frame is
       left at that point.
     - part `source_change`
   * - fill and a request made before `frame_restart`, a flush or a failed tile
     - The tile of every such request is stale. It is accepted and dropped through its `tile_tlast` and never
       written, so a fill never takes another request's tile.
     - part `tile_cancel`, `tile_errors`
   * - request still waiting in the port register or its skid entry at a flush
     - Counted as stale when it is accepted, and its tile is dropped.
     - part `tile_cancel` (last step)
   * - failed tile (short or long)
     - The sender starts again from the failed tile, so the DMA sees that tile and every tile requested after it a
       second time. The first answers are stale and dropped.
     - `tile_errors`, part `tile_cancel` (overlong tile)
   * - tile beat with no request outstanding, also after `rst_n`
     - Accepted and dropped through `tile_tlast`.
     - `tile_errors` (`rst_n` in mid-tile while the DMA goes on)
   * - tile beat while a request is outstanding but its fill is not yet allowed
     - Held in the tile input register until the entry that needs it reaches the head. A second beat waits in the
       skid entry, and `tile_tready` is low while the skid entry is full.
     - `tile_miss` and `workload` (requests answered ahead of their entries)
   * - coordinate push during the restart of a frame
     - Ignored until the first entry with `frame_start` is pushed.
     - early `veh_tuser` frames of `geometry`, part `tile_cancel`
   * - `coord_pop` and a fill for the entry at the head
     - The entry is popped only after every tile it needs has been filled.
     - every run with misses
   * - SRC_SIZE written while compositing is on
     - See the Register file table.
     - none
