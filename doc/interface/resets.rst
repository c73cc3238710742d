Resets
======

The block has two active-low resets, one for each clock domain. No flop has an asynchronous reset, so every reset
acts at a clock edge and both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Reset
     - At the pin
     - Inside the block
     - Minimum length at the pin
   * - `rst_n`
     - asynchronous
     - two-flop `reset_sync` on `clk`, then a synchronous reset of the core domain
     - 16 `clk` cycles (14.2 ns), and longer than 4 `hclk` + 4 `clk` cycles
   * - `hresetn`
     - synchronous to `hclk`
     - synchronous reset of `ahb_slave` and the `hclk` half of `cdc_bridge`, and a registered two-flop copy into `clk`
     - 6 `hclk` cycles (15 ns), and longer than 3 `hclk` + 4 `clk` cycles

Core reset
----------

`reset_sync` samples the pin with two flops, so the core reset is asserted 2 or 3 `clk` edges after the pin falls
and released 2 or 3 edges after it rises. In `test_mode` the pin drives the core reset directly so that scan
controls it.

While the core reset is asserted:

- every core unit holds its control state (state machines, valid bits, counters, pointers and sticky flags) at its
  reset value, and `roi_tready`, `veh_tready`, `tile_tready`, `treq_valid` and `out_tvalid` are 0;
- CTRL, FRAME_SIZE, SRC_SIZE, ROI_CFG and the STATUS sticky bits return to their reset values, and the template and
  silhouette staging registers are cleared;
- the coefficient registers, the template store and the silhouette table keep their contents;
- the `clk` half of the bridge is idle with its acknowledge low, and the read data and error flag of the last access
  keep their values;
- every AHB access except HSTATUS gets ERROR without waiting, and HSTATUS `core_reset_seen` is set.

The `hclk` domain sees the core reset through a two-flop `cdc_sync`. An AHB address phase sampled at the first or
second `hclk` edge after the core reset is released still gets ERROR, the third may get either response, and from
the fourth edge on accesses are served. Counted from the pin, an access is served once 3 `clk` cycles and 4 `hclk`
cycles (12.7 ns) have passed since `rst_n` rose.

A transfer that is waiting for the core when the core reset is asserted gets ERROR, unless the core's acknowledge
has already reached the `hclk` side, in which case it gets its normal response, with its own read data and error
flag, because the core reset does not clear them. A write answered with ERROR in this
way can still have taken effect in a coefficient register or in the template store or silhouette table.

The DMA channel that serves the tile ports must be reset with `rst_n`. This is an integration requirement, because
the tile cache starts with no fill open after the reset and drops any beats of an older tile.

Fabric reset
------------

`hresetn` resets `ahb_slave` and the `hclk` half of `cdc_bridge` at the next `hclk` edge. During the reset
`hreadyout` is 1, `hresp` is OKAY and no transfer is taken. HSTATUS `core_reset_seen` is cleared, and it is set again
in the first cycle after the reset if the core is still in reset. `hresetn` is registered on `hclk` and then passes a two-flop
synchroniser on `clk`, and this copy resets the `clk` half of the bridge, which then takes no new request and drops its acknowledge. A template or silhouette commit
that the core has already started keeps its request until the port answers, because the port does not allow a
request to be withdrawn, and its result is discarded. The core registers, the staging registers and the memories
keep their contents. The held address, write flag and write data have no reset, so the `clk` half never captures
a mix of old and cleared bits.

A transfer in flight gets no response, since the bus itself is in reset. Its effect on the core depends on how far
it got. If the `clk` half had taken the request before it saw the reset (up to 3 `clk` cycles after `hresetn` was
sampled low) the access is carried out, otherwise it is not. Software must therefore repeat writes that were in
flight.

An address phase in the first `hclk` cycle after `hresetn` rises is taken. At the rated clocks and the minimum
reset length the bridge is idle by then, so the transfer sees the normal number of wait states, unless a template
commit that the core had started still waits for a pass, which adds the rest of the pass (up to 92 wait states in
all). The `clk` half takes the new request only after the store has taken that word.

Both resets
-----------

When both resets are asserted, each domain behaves as described above and the transfer in flight gets no response.
The two resets can be released in either order. If `hresetn` is released first, HSTATUS reads 1 and every other
access gets ERROR until the core is seen out of reset. A core reset that starts and ends while `hresetn` is asserted
is not recorded in HSTATUS.

Minimum lengths
---------------

Each minimum covers the handshake that the reset must clear, with every two-flop synchroniser counted at three
cycles of its receiving clock (two flops and one cycle of phase uncertainty).

`hresetn`, from the first edge at which it is sampled low:

- the request and the registered reset fall at that edge, and the `clk` half sees them within 3 `clk` cycles;
- the `clk` half removes its acknowledge within 1 more `clk` cycle;
- the `hclk` half sees the acknowledge low within 3 `hclk` cycles.

This adds up to 3 `hclk` + 4 `clk` cycles, 3 x 2.5 + 4 x 0.889 = 11.1 ns at the rated clocks, below 6 `hclk` cycles
(15 ns). After that time no acknowledge from before the reset can reach the `hclk` half, and the `clk` half no
longer samples the held address and data.

`rst_n`, from the edge at which the synchronised core reset is asserted:

- the `hclk` half sees the core reset within 3 `hclk` cycles;
- it ends the waiting transfer with ERROR and drops its request at the next `hclk` edge;
- the `clk` half sees the request low within 3 `clk` cycles.

This adds up to 4 `hclk` + 3 `clk` cycles, 4 x 2.5 + 3 x 0.889 = 12.7 ns at the rated clocks, below 15 `clk` cycles
(13.3 ns), so the `clk` half never takes a request from before the reset. One more `clk` cycle covers the sampling
of the asynchronous pin, which gives 16 `clk` cycles, and more than 4 `hclk` + 4 `clk` cycles at any clock ratio.
The core units clear their control state at the first edge of the synchronous reset, so the host interface sets the
minimum for the whole block.
