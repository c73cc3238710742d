Silhouette table
----------------

The table has one single port. The per-line read of ``alpha_gen`` and the
staged AHB write meet on it.

=============================================== ==================================================================
requests that meet                              outcome
=============================================== ==================================================================
line read and staged write in one cycle         The read is taken. The write waits with ``sil_wr_req`` held and is
                                                decided in the next cycle without a read (reads are at least 4
                                                cycles apart), with ``sil_wr_ack`` one cycle later.
write into the copy in use for the current      Refused. The table is not changed and ``sil_wr_ack`` comes with
frame                                           ``sil_wr_error``. The bus answers the commit with ERROR.
write into the other copy                       Taken in the first cycle without a line read.
any write while compositing is off (idle)       Taken. No copy is in use.
write decided in the cycle the next frame is    Checked against the copy of the previous frame. It lands before
latched for line 0                              the read of line 0, which is issued one cycle later with the new
                                                copy, so the new frame sees the written entry.
``sil_copy`` written during the last line of a  The copy is latched when line 0 of the next frame is prefetched,
frame                                           after ``frame_end_admitted``, so the next frame uses the new copy.
                                                A write after the latch into the new copy is refused.
``sil_copy`` written during a frame             No effect on that frame. The value at the next latch is used.
line read and restart (``frame_restart``)       The pending read and the prefetched entry are discarded, and line 0
                                                is read again with the copy latched at the restart.
=============================================== ==================================================================

Coefficient registers
---------------------

=============================================== ==================================================================
requests that meet                              outcome
=============================================== ==================================================================
AHB write of a ``COEF`` register while the      Order is free at register level. The matrix of a frame is read in
matrix is interpolated                          9 cycles, coefficient i in the cycle i + 2 after the latch. A
                                                coefficient written before its read is used, one written after it
                                                is used from the next frame on. Software writes the bins that the
                                                coming angle cannot reach, or writes between frames.
=============================================== ==================================================================
