Register file
-------------

`reg_file` performs one bus access at a time, and the units of the core read its configuration flops directly. A
value written over the bus is taken by its unit as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Register
     - When the unit takes it
     - Checked by
   * - CTRL `comp_enable`
     - Read in every cycle. Setting it latches a frame in the first cycle in which it is 1, and compositing starts
       at the next `veh_tuser`. Clearing it returns the coordinate path to idle and holds the tile cache in flush,
       and the rest of a frame in progress passes unchanged.
     - `frames`, `tile_miss` and `geometry` switch it off and on between frames. No bench case changes it in
       mid-frame.
   * - CTRL `track_enable`
     - Sampled with every ROI beat, so a frame is measured only when it is 1 on all of its beats. A pass that is
       already running finishes.
     - `tracking` (tracking off, then on again)
   * - CTRL `sil_copy`
     - Latched one cycle after the frame latch (Silhouette table below).
     - `silhouette`
   * - FRAME_SIZE
     - Latched at the frame latch, so a write applies from the next frame on.
     - `geometry` (height written in mid-frame)
   * - SRC_SIZE
     - The coordinate path latches it at the frame latch and clamps every coordinate to that size. The tile cache
       compares with the register itself when it decides whether an entry also needs the next tile column or row.
       A size that is reduced while frames are latched can therefore leave the tile at the new size unrequested
       for a pixel whose taps reach it, and that pixel reads whatever its slot holds. SRC_SIZE must be written
       only while compositing is off.
     - `geometry` writes it with compositing off. No bench case writes it with compositing on.
   * - ROI_CFG
     - Sampled with the first beat of an ROI frame and held for that frame.
     - `tracking` and `peaks` write it between ROI frames. No bench case writes it in mid-frame.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Requests that meet
     - Outcome
     - Checked by
   * - two bus transfers
     - Cannot meet. The bus and the bridge carry one transfer at a time.
     - every run, which compares every bus response
   * - STATUS write of 1 and an event of the same bit in one cycle
     - The event wins and the bit stays set.
     - none
   * - HSTATUS write of 1 while the synchronised core reset is asserted
     - The set wins and `core_reset_seen` stays 1.
     - none. `reset_core` and `reset_both` clear it only after the core is served again.
   * - template or silhouette staging writes from two bus masters
     - The staging registers do not know the master, so a commit takes the slices or the low half written last,
       by either master. Software must load each template word and each silhouette line without template or
       silhouette writes of another master in between.
     - none (the bench has one master)
   * - read of ANGLE or STATUS while a pass ends
     - The angle and `angle_valid` change only in the cycle of `pass_done`, and a read loads all its bits in one
       cycle, so it returns either the old or the new angle whole.
     - `frames`, `peaks` and `tracking` poll ANGLE until the new angle shows. None aims at the cycle of the change.
   * - read of ANGLE_USED while a frame is latched
     - ANGLE_USED changes only at the latch, so a read returns the old or the new angle whole.
     - `frames`, `peaks`, `tracking` and `workload` read it between frames. None aims at the latch.
   * - bus read of a coefficient and a read of the coefficient port in one cycle
     - The port read has priority on the first selection stage, which both share. The bus read loads its selects in
       the first cycle without `coef_rd_en` and takes its data one cycle later, so during the 9 port reads of a
       frame latch it waits up to 9 cycles more. The port output registers load only in the cycle after
       `coef_rd_en`, when the selects hold the port request alone, so a bus read never changes what the
       interpolation receives.
     - none. `frames` reads all 144 coefficients back while compositing is off.
   * - bridge address, data and response and a reset of either domain
     - Given in the Resets section.
     - `reset_core`, `reset_host`, `reset_both`, part `reset_bridge`
