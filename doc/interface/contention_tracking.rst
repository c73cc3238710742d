Tracking memories
-----------------

The template store is a single-port macro owned by the matcher. A pass reads words 0 to 255 in the 256 cycles
after `frame_done`, and a committed TEMPLATE word is written in a cycle without a pass read. The store has no
shadow copy. A pass sees the words as they stand at its start, because no write is taken while it runs, but a new
template set loaded over many words while ROI frames arrive can meet a pass between two words. That pass then
scores a mix of old and new words, each word whole. To load a consistent set, software switches tracking off
(CTRL `track_enable` = 0) first. A pass that is already running finishes, and every frame measured after tracking is
switched on again sees only the new set. The bus cannot read the store (a read gets ERROR), and ANGLE gives the
result of each pass.

The edge patch and the two line buffers are register files with separate read and write ports.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Requests that meet
     - Outcome
     - Checked by
   * - template store, pass read and a staged write
     - The pass has priority. The write waits with `tpl_wr_req` held, the j = 7 transfer stays in wait states, and
       the write is taken in the first cycle after the pass, with `tpl_wr_ack` in that cycle.
     - `frames` commits a word just after an ROI frame, timed to meet its pass, and checks the response and the
       angle. The word is unchanged, so the run cannot show which word the pass read, and no bench check confirms
       that the commit met the pass.
   * - template store, staged write in the cycle of `frame_done`
     - Taken. The pass starts in the next cycle and reads the new word.
     - none
   * - template store, staged write with no pass
     - Taken in the cycle it is requested, except in the first cycle after a core reset.
     - `frames`, `peaks`, `tracking`, `workload` (templates loaded between passes)
   * - template store, words of one set written before and after a pass starts
     - The pass scores the words as they stand, so it can mix two sets.
     - none
   * - template staging register and a waiting commit
     - Cannot meet. The commit transfer holds the bus until the store takes the word, so no slice can be written
       while the commit waits.
     - every template load
   * - edge patch, tracker write and pass read of the same row
     - Cannot occur. The pass starts one cycle after row 63 is written and reads row r 4r cycles later, while the
       next frame writes row r no earlier than 30 + 12r cycles after that read (back-to-back k = 0 frames).
     - `tracking` (back-to-back k = 0 ROI frames with bit-exact angles), `peaks` (row 63 at k = 0 after k = 1)
   * - edge patch, tracker write and pass read of different rows
     - Free. The register file has separate read and write ports.
     - every run with ROI frames
   * - line buffers, read and write of one word
     - Cannot occur. A word is written two cycles after its last read and read again one line (at least 16 beats)
       later.
     - every run with ROI frames, through the bit-exact angles
