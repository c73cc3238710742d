Each tile bank is a single-port macro. The pixel path reaches it from two sides, the fetch of `tile_fetch` and the
fill of `tile_cache`, and the order in which requests meet is fixed as below.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - fetch read and fill write on one bank
     - Never on the same edge. A fill is only allowed while admission is stopped for the entry that needs it, and
       its first write comes two edges after the last read. Admission resumes at the edge after the last tile beat
       is taken, so the first new read follows the last write by one edge and sees the new data.
   * - fill write and a later read of the same address
     - The read returns the new quad, because the write is always on an earlier edge.
   * - fill and a request made before `frame_restart`, a flush or a failed tile
     - The tile of every such request is stale. It is accepted and dropped through its `tile_tlast` and never
       written, so a fill never takes another request's tile.
   * - tile beat with no request outstanding
     - Accepted and dropped through `tile_tlast`.
   * - tile beat while a request is outstanding but its fill is not yet allowed
     - Held in the tile input register until the entry that needs it reaches the head. A second beat waits in the
       skid entry, and `tile_tready` is low while the skid entry is full.
   * - coordinate push during the restart of a frame
     - Ignored until the first entry with `frame_start` is pushed.
   * - `coord_pop` and a fill for the entry at the head
     - The entry is popped only after every tile it needs has been filled.
