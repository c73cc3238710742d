Tracking memories
-----------------

=============================================== ==================================================================
requests that meet                              outcome
=============================================== ==================================================================
template store, pass read and staged AHB write  The pass has priority. The write waits with ``tpl_wr_req`` held and
                                                is taken in the first cycle after the pass, with ``tpl_wr_ack`` in
                                                that cycle. A pass never sees a word change under it.
template store, staged write in the cycle of    The write is taken, and the pass that starts in the next cycle
``frame_done``                                  reads the new word.
template store, staged write with no pass       Taken in the cycle it is requested.
edge patch, tracker write and pass read of the  Cannot occur. The pass starts one cycle after the last row is
same row                                        written and reads row r 4r cycles later, while the next frame
                                                writes row r no earlier than 30 + 12r cycles after that read
                                                (back-to-back k = 0 frames).
edge patch, tracker write and pass read of      Free. The register file has separate read and write ports.
different rows
line buffers, read and write of one word        Cannot occur. A word is written two cycles after it is read and
                                                read again one line later.
=============================================== ==================================================================
