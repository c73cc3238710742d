Frame latch
-----------

The silhouette and coefficient rules are counted from the frame latch, cycle L. It is the cycle of
`frame_end_admitted` after the last beat of a frame is admitted, the cycle of `frame_restart` after an early
`veh_tuser`, or the first cycle with `comp_enable` set while the coordinate path is idle. The angle is latched in
cycle L and shows on ANGLE_USED from L + 1.

Silhouette table
----------------

The table is one single-port macro holding two copies of 1024 lines, and bit 10 of the line address selects the
copy. The line prefetch of `alpha_gen` reads it and a committed SILHOUETTE write writes it. The two copies are the
only double buffering. A frame reads the copy in use directly, one line ahead of the coordinates, and the bus never
reads the table (a read gets ERROR).

The copy for a frame is the value of CTRL `sil_copy` in cycle L + 1. It shows as STATUS `sil_copy_live` from cycle
L + 2, and line 0 is read in cycle L + 2. A write is checked against `sil_copy_live` as it stands in the cycle in
which the write is decided.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Requests that meet
     - Outcome
     - Checked by
   * - line read and a waiting write in one cycle
     - The read is taken. The write waits with `sil_wr_req` held and is decided in the next cycle, which never has a
       read, because no two line reads fall in consecutive cycles (4 cycles apart within a frame, 2 across a
       restart). `sil_wr_ack` follows one cycle after the decision.
     - none (the order does not show at the ports)
   * - write into the copy in use, coordinate path not idle
     - Refused. The table is not changed, `sil_wr_ack` comes with `sil_wr_error`, and the bus answers the commit
       with ERROR. The path is idle only while compositing is off and in the cycle in which it is switched on, so
       a frame that is latched and waits in the blanking has its copy in use.
     - `silhouette` (lines 0, 3 and the last line of copy 0, then line 2 of copy 1 after the switch)
   * - write into the other copy
     - Taken in the first cycle without a line read. A later frame that uses this copy reads the written entry.
     - `silhouette` (line 3 of copy 1 before the switch, line 2 of copy 0 after it)
   * - any write while compositing is off
     - Taken. No copy is in use.
     - every run loads its table this way, `silhouette` both copies
   * - write decided in cycle L or L + 1
     - Checked against the copy of the frame before, except in cycle L of the first frame after idle, where every
       write is taken. The write lands before line 0 is read in L + 2, so the new frame reads it whole, also when
       it goes into the copy that the new frame uses. A write into the old copy in cycle L + 1 is refused even when
       the new frame uses the other copy. Software that switches copies and then loads the old one must wait until
       STATUS `sil_copy_live` shows the new copy.
     - none
   * - `sil_copy` written during a frame, including its last line
     - No effect on that frame. The value in cycle L + 1 of the next latch is used.
     - `silhouette` (switch written during the last line)
   * - `sil_copy` written before an early `veh_tuser`
     - The restart is a latch, so the restarted frame uses the new copy.
     - none
   * - line read and a restart
     - The restart discards the pending read and the prefetched entry, and line 0 is read again in L + 2 with the
       copy latched for the restarted frame.
     - early `veh_tuser` frames of `geometry`, restarted frames of parts `source_change` and `tile_cancel`, which
       compare every output beat

Coefficient registers
---------------------

The 144 COEF registers have no shadow copy of their own. At every frame latch `homography_interp` reads
coefficient i of bins b and min(b + 1, 15), with b the bin of the latched angle, and holds the interpolated matrix
in its own registers for the whole frame. That matrix is the active copy, and the COEF registers serve as the
shadow copy for the next latch. A bus read of COEF returns the register. The interpolated matrix cannot be read
over the bus, and ANGLE_USED gives the angle it was made from.

Coefficient i of both bins is requested in cycle L + 2 + i and taken from the registers in cycle L + 3 + i, for i =
0 to 8. A write that the core performs in cycle L + 2 + i or earlier is therefore used for the frame, and a later
one from the next latch on. Each register is written whole in one cycle, and a write to any other bin never
affects the frame.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Requests that meet
     - Outcome
     - Checked by
   * - writes done before the latch
     - Used for the frame. A set of writes whose last bus response has arrived before the last beat of vehicle
       frame N is accepted is used whole from frame N + 1, because the latch follows the admission of that beat.
     - every run loads its coefficients before compositing is switched on. `tile_miss` rewrites bin 0 with
       compositing off.
   * - write during the read window (L + 2 to L + 10)
     - Coefficients read before the write are old and the rest new, so the frame can get a matrix mixed from both.
       Software avoids the window by writing while a frame is composited, as in the row above, or with compositing
       off.
     - none
   * - write after the read window
     - Used from the next latch on.
     - `tile_miss`, `tile_errors` and part `tile_cancel` move bin 0 after a latch and check the frame after
   * - write and an early `veh_tuser`
     - The restart is a latch, so the coefficients are read again for the restarted frame.
     - part `tile_cancel` (bin 0 moved before the early `veh_tuser`, the restarted frame requests the new tile)
