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
second stage picks the two words by bin. This needs about half the area of two full 144-way selections. The selects
are one-hot and qualified per bin, so each select net drives the 32 bits of one bin only. The 144 selects are flops,
loaded with the decoded port request, because the reader sits across the die, so both outputs are flops that change
only two cycles after `coef_rd_en`. An index above 8 reads as 0. The request arrives as register copies from
`homography_interp`: `coef_rd_en` twice (the port selects and port read, and the AHB qualifiers) and `coef_rd_bin`
four times, copy k feeding the selects of bins 4k to 4k + 3, so that no request flop drives more than 24 leaf pins.
An AHB coefficient read loads the selects of its own bin and index in cycles without `coef_rd_en`, and takes the OR
of the 16 bin words, of which only its own is not zero. With the selects registered, only the word selection and the
OR of the bins lie between flops on either read (the AHB read missed setup by 20 ps in r06 and 13 ps in r07 with the
decode after the flops).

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
coefficient read adds one wait state for the division by 9. Back to back, a transfer waits up to 3 more cycles for
the previous handshake to return to zero. At about 9 cycles a transfer, the port moves about 44 million words a
second, so a full template store (2048 words) loads in about 46 us and both silhouette copies (4096 words) in about
93 us.

Verification
============

The unit testbench drives an AHB-Lite master on `hclk` (2.5 ns) against `clk` (0.889 ns) with a phase that changes
from run to run, and models the template and silhouette ports with random acknowledge delays and the coefficient
port with random reads. It checks:

- every register field, reset values, read-only fields and W1C bits;
- all 144 coefficient registers through AHB and through the read port, including bin 15;
- template staging and commit, and that the commit transfer stays in wait states until `tpl_wr_ack`;
- silhouette staging and commit, with and without `sil_wr_error`;
- every ERROR case of the response table, and the two-cycle shape of each ERROR response;
- zero-wait IDLE, BUSY and HSTATUS transfers, ignored transfers with `hsel` low, and back-to-back transfers;
- each reset alone and both together at their minimum lengths, asserted at every cycle offset of a transfer, with a
  write and a read in the first cycle after each reset ends;
- random traffic with random port delays, cut by resets at random times;
- the response rule after a core reset for every access sampled after its release, and that no request from
  before a core reset is carried out after it (the reset values read back unchanged).

The wait-state counts of the Latency section are checked as limits. The following results are from eight runs with
different clock phases and seeds.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Result
     - Value
   * - checks per run
     - 42,757 to 45,813
   * - coefficient port reads checked per run
     - 19,017 to 20,554
   * - errors
     - 0
   * - wait states, isolated register transfer
     - 5
   * - wait states, isolated coefficient read
     - 6
   * - wait states, back to back, largest
     - 8
   * - response rule checks after a core reset, per run
     - 524 to 535
   * - transfers cut by a reset, per run (no response, ERROR, OKAY)
     - 62 to 72, 10 to 18, 94 to 102

Simulation has no metastability, so the upper wait-state counts come from the analysis above and not from the
testbench. The bench was also run against six altered copies of the RTL (no wait for the acknowledge to fall, a
one-cycle ERROR, a W1C clear winning over an event, an acknowledge for a discarded access, no clamp of bin 15 on the
port, no HSTATUS set) and failed on each.

Timing
======

The unit was synthesised alone to ASAP7 LVT at the SS corner and checked at 889 ps with 27 ps uncertainty and 5%
derate, without placement. The `clk` domain has 240 ps of slack with 9,641 cells. The worst path runs from
`coef_rd_bin` through the bin selects and the first stage to a bin word and the port output flops. The check adds no
buffers without placement, so high-fanout select nets were split per bin in the RTL to keep it meaningful.
