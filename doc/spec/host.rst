===================
Host interface
===================

The host interface connects the 32-bit AHB-Lite port on the fabric clock `hclk` (400 MHz) to the configuration,
status, coefficient, template and silhouette state of the core on `clk` (1.125 GHz). The two clocks are
asynchronous. `host_interface` contains three units and the synchronisers between them:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Clock
     - Function
   * - `ahb_slave`
     - `hclk`
     - AHB-Lite protocol, address decode, wait states, ERROR response, HSTATUS
   * - `cdc_bridge`
     - both
     - four-phase request and acknowledge, held address, write data and read data
   * - `reg_file`
     - `clk`
     - control and status registers, 144 coefficient registers and their read port, template and silhouette
       staging and commit
   * - `cdc_sync`
     - receiving
     - two-flop synchroniser, one pair per bit, for the request, the acknowledge and the two resets

The register map, the field rules and the response to every kind of transfer are given in the Registers section of
the interface document. Reset behaviour and the minimum reset lengths are given in its Resets section.

AHB slave
=========

`ahb_slave` takes a transfer when `hsel`, `hready` and `htrans[1]` are high at a rising `hclk` edge, and decodes it
at that edge. The decode checks, in the address phase:

- `hsize` is 0b010 and `haddr[1:0]` is 0;
- the address is in the map (registers 0x0000 to 0x001C, COEF 0x0100 to 0x033C, TEMPLATE 0x2000 to 0x3FFC,
  SILHOUETTE 0x8000 to 0xBFFC);
- a read is not to TEMPLATE or SILHOUETTE;
- the synchronised core reset is low, unless the address is HSTATUS.

A transfer that fails any check goes straight to the two-cycle ERROR response. HSTATUS is read and written in the
`hclk` domain with no wait state. Every other transfer goes to the bridge. Its first data-phase cycle hands the
address, `hwrite` and `hwdata` to the bridge, and `hreadyout` stays low until the bridge answers. The slave then
drives OKAY with the read data, or the two ERROR cycles.

`hrdata`, `hreadyout` and `hresp` come straight from flops, so the 1.25 ns output budget is met with the whole cycle
to spare. The data-phase state is coded so that `hresp` is bit 2 and `hreadyout` bit 1 of the state register (READY
010, START 000, WAIT 001, first ERROR 100, second ERROR 110), so neither output needs a flop of its own. `hwdata` is
registered in the first data-phase cycle.

Clock-domain bridge
===================

`cdc_bridge` carries one transfer at a time with a four-phase handshake. The request is a flop on `hclk` and the
acknowledge a flop on `clk`, and each passes a two-flop `cdc_sync` on the other clock. The address and write flag
are held in the address register of `ahb_slave` and the write data in a register of the `hclk` half. They change
only while the request is low and the `clk` half is not taking a request. The read data and error flag are held in
`reg_file` flops that change only when an access is done, before the acknowledge rises. Neither data path has a
synchroniser, because the handshake qualifies it.

None of these data flops has a reset. Only the request, the acknowledge and the control state are reset, so a
reset of one domain never changes data that the other domain may still be sampling. `hresetn` leaves the held
address and write data in place while the `clk` half can still take the request, and `rst_n` leaves the read data
and error flag in place while the acknowledge is still crossing to the `hclk` half.

A transfer goes through these steps:

#. In the first data-phase cycle the `hclk` half loads the write data and, at the same edge, raises the request if
   the synchronised acknowledge is low. Otherwise the request waits for it.
#. The `clk` half sees the request, copies the held address and data into its own flops and starts the access in
   `reg_file`.
#. When `reg_file` reports the access done, the `clk` half raises the acknowledge. Read data and error are already
   in their flops.
#. The `hclk` half sees the acknowledge, passes read data and error to `ahb_slave` and drops the request.
#. The `clk` half sees the request low and drops the acknowledge.

The next request waits until the `hclk` half sees the acknowledge low, so a new transfer never takes an old
acknowledge for its own.

Rules for resets in mid-transfer:

- The `hclk` half ends a waiting transfer with ERROR and drops the request when it sees the core in reset. It raises
  no request while the core is seen in reset.
- The `clk` half marks an access as discarded when it sees the request low, or the synchronised `hresetn` asserted,
  before the access is done. It then returns to idle without an acknowledge.
- The `clk` half does not take a request while the synchronised `hresetn` is asserted.

Register file
=============

`reg_file` performs one access at a time for the bridge. A register read or write, a coefficient write and a
staging write are done in one `clk` cycle. A coefficient read first divides its word offset by 9 in two cycles and
then waits for a cycle in which `coef_rd_en` is low, because it shares the first selection stage with the
coefficient port. A template commit waits for `tpl_wr_ack` and a silhouette commit for `sil_wr_ack`.

Configuration outputs (`cfg_*`) come straight from the register flops. The STATUS sticky bits are set by the
one-cycle event inputs `ev_long_frame`, `ev_early_frame_start`, `ev_line_mismatch`, `ev_tile_tlast_error`,
`ev_angle_stale` and `ev_roi_frame_error`.

Coefficient registers
---------------------

The 144 coefficient registers (16 bins of 9) are 32-bit flops without reset, each behind its own clock gate that
opens for a write to that register. They hold unknown values after power-up until software writes them, and keep
their values through both resets.

The read port answers `coef_rd_en` in the next cycle with

- `coef_rd_low` = H[`coef_rd_bin`][`coef_rd_index`],
- `coef_rd_high` = H[min(`coef_rd_bin` + 1, 15)][`coef_rd_index`].

The first stage selects coefficient `coef_rd_index` in the two bins `coef_rd_bin` and `coef_rd_bin` + 1, and the
second stage picks the two words by bin. Both outputs share the first stage, so the 144 registers are selected once
and not once for each output. The selects are one-hot and qualified per bin, so each select net drives the 32 bits
of one bin only. The 144 selects are flops, loaded with the decoded port request, because the reader sits across the
die, so both outputs are flops that change only two cycles after `coef_rd_en`. An index above 8 reads as 0. The
request arrives as register copies from `homography_interp`: `coef_rd_en` twice (the port selects and port read, and
the AHB qualifiers) and `coef_rd_bin` four times, copy k feeding the selects of bins 4k to 4k + 3, so that no
request flop drives more than 24 leaf pins. An AHB coefficient read loads the selects of its own bin and index in
cycles without `coef_rd_en`, and takes the OR of the 16 bin words, of which only its own is not zero. With the
selects registered, only the word selection and the OR of the bins lie between flops on either read.

Staging
-------

The template staging register is 256 bits in eight 32-bit slices, each with a clock gate. On a TEMPLATE write with
j = 7 the slice is written, and in the next cycle `tpl_wr_req` rises with `tpl_wr_addr` = w and `tpl_wr_data` = the
staging register. Both are held until the cycle in which `tpl_wr_ack` is high, and the request falls after it. The
silhouette staging register is 32 bits. A SILHOUETTE high write raises `sil_wr_req` with `sil_wr_line` = l and
`sil_wr_data` = {`hwdata[6:0]`, staging}, held until `sil_wr_ack`. The ERROR response follows if `sil_wr_error` is
high with the acknowledge.

Clock gating
============

Every register group with a write enable of 8 bits or more is clocked through `clock_gate`, with `scan_en` on the
test enable.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Group
     - Gates
     - Enable
   * - coefficient registers
     - 144
     - write to that register
   * - template staging slices
     - 8
     - write to that slice, or core reset
   * - silhouette staging
     - 1
     - low write, or core reset
   * - FRAME_SIZE, SRC_SIZE, ROI_CFG
     - 3
     - write to that register, or core reset
   * - coefficient read port outputs
     - 1
     - `coef_rd_en`
   * - bridge read data (`clk`)
     - 1
     - read done
   * - bridge `clk` copy of address and data
     - 1
     - request taken
   * - held address (`hclk`)
     - 1
     - bridge transfer taken
   * - held write data (`hclk`)
     - 1
     - first data-phase cycle
   * - `hrdata`
     - 1
     - read data ready

Latency
=======

With the bridge idle, a register transfer sees 5 `hclk` wait states when neither synchroniser adds a cycle and 7
when both do. The request is raised at the end of the first data-phase cycle. It takes 2 `clk` edges to cross, and
the `clk` half needs 3 more edges to take it, perform the access and raise the acknowledge (4.4 ns in all, less than
two `hclk` cycles). The acknowledge takes 2 `hclk` edges to cross, and `hreadyout` rises one cycle later. A
coefficient read takes 2 more `clk` edges for the division by 9, so its acknowledge rises 5.3 to 7.1 ns after the
request, in the third `hclk` cycle at the rated clocks, whether or not the request's synchroniser adds a cycle. It
then sees 6 wait states, or 7 when the acknowledge's synchroniser adds one, and can see 5 when an `hclk` cycle is
longer than about three `clk` cycles (2.67 ns), since the acknowledge can then rise within the second. Back to back, a
transfer waits up to 3 more cycles for the previous handshake to return to zero. At about 9 cycles a transfer, the
port moves about 44 million words a second, so a full template store (2048 words) loads in about 46 us and both
silhouette copies (4096 words) in about 93 us.

Verification
============

The host interface has no testbench of its own. It is verified in the top-level testbench (Testbench document),
which drives the AHB-Lite port of the block with `hclk` at 2.5 ns against `clk` at 889 ps and compares every bus
response and every read value with the reference model. The table names the run, or the part of a run, that
exercises each behaviour.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Behaviour
     - Run or part
   * - reset values of CTRL to ANGLE_USED, and HSTATUS set after power-up and cleared by a write of 1
     - every run, at its start
   * - STATUS sticky bits read and cleared by a write of 1
     - every run, at its end
   * - write to a read-only register (ANGLE) gets OKAY and changes nothing
     - `reset_host`
   * - all 144 coefficient registers written over the bus
     - every run that loads its tables, and all 144 read back in `frames`
   * - coefficient port reads
     - every composited frame, through its output pixels
   * - template staging and commit, and a commit that meets a pass
     - `frames`, `peaks`, `tracking` and `workload` load templates, and `frames` commits a word during a pass
   * - silhouette staging and commit, and ERROR for a commit into the live copy
     - every run loads its table, and `silhouette` and part `reset_bridge` make refused commits
   * - ERROR for byte and halfword transfers, a misaligned address, addresses outside the map and reads of
       TEMPLATE and SILHOUETTE
     - `reset_host`
   * - ERROR for every access but HSTATUS while the core is seen in reset
     - `reset_core`, `reset_both`, parts `reset_random` and `reset_transfer`
   * - `hsel` low, IDLE and BUSY get OKAY with no wait state and change nothing, then a back-to-back HSTATUS read
     - `reset_host`
   * - each reset alone and both together swept over a bridge transfer, with an access in the first cycle after
       each reset
     - `reset_core` (28 `clk` offsets), `reset_host` (12 `hclk` offsets), `reset_both` (10 `hclk` offsets), part
       `reset_transfer` (28 `clk` and 12 `hclk` offsets)
   * - `rst_n` in 125 ps steps over a refused SILHOUETTE write and two reads, and `hresetn` over coefficient
       writes, with each transfer getting its own response or ERROR and each write landing whole or not at all
     - part `reset_bridge`
   * - six resets at their minimum lengths at random points of random traffic, with a read and then a write in
       the first `hclk` cycle after them
     - part `reset_random`

The bench does not check the following, and no other bench does:

- the wait-state counts of the Latency section and the zero-wait HSTATUS response, because the bus master checks
  responses and data but not their timing;
- the two-cycle shape of an ERROR response, because the master reads the response in its last cycle only;
- a STATUS event in the cycle of its clearing write, and a HSTATUS clear while the core is in reset (listed under
  Shared resources in the interface document);
- the clamp of bin 15 on the coefficient port. `peaks` composites a frame at bin 15, but its fraction is then 0, so
  the upper word never reaches the output.

The two clocks keep one phase relation in the bench (`hclk` starts 0.313 ns after `clk`). Only the reset edges are
placed at varying offsets, in 125 ps steps in `reset_bridge`. Simulation has no metastability, so the upper
wait-state counts rest on the analysis above alone. The sign-off mutants check runs the same bench against altered copies of
the block, as the Testbench document describes.

Timing
======

The unit is timed only as part of the block. With the select decode behind the request flops, the AHB coefficient
read was the worst setup path of the block in r06 (-19.7 ps, `port_bin` to `access_rdata`) and in r07 (-12.7 ps,
`port_read` to `access_rdata`). With the selects registered already decoded (RTL `b61a8ad`), the whole block met
setup at the slow corner in r08 (+13.4 ps) and r09 (+12.3 ps). The request copies described above were added after
r08, whose fanout check gave `coef_rd_bin[3]` 69 and `coef_rd_en` 28 leaf pins. The largest fanout in r09 is 24.
