Registers
=========

The AHB-Lite slave decodes `haddr[15:0]` as byte addresses and accepts 32-bit word transfers only. Every register
except HSTATUS lives in the core clock domain and is reached through the clock-domain bridge, so its accesses take
wait states. HSTATUS lives in the `hclk` domain and is answered without wait states, also while the core is in reset.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - CTRL
     - RW
     - 0x0000_0000
     - [0] `comp_enable`, [1] `track_enable`, [4] `sil_copy` (silhouette copy requested for coming frames)
   * - 0x0004
     - STATUS
     - RO, W1C
     - 0x0000_0000 (bits 8 to 13)
     - [0] `angle_valid` (RO), [1] `sil_copy_live` (RO), [8] `long_frame`, [9] `early_frame_start`,
       [10] `line_mismatch`, [11] `tile_tlast_error`, [12] `angle_stale`, [13] `roi_frame_error`
   * - 0x0008
     - FRAME_SIZE
     - RW
     - 0x0000_0000
     - [12:0] width in pixels (even, 2 to 4096), [26:16] height in lines (1 to 1024)
   * - 0x000C
     - SRC_SIZE
     - RW
     - 0x0000_0000
     - [5:0] `tiles_x` (1 to 32), [25:16] `tiles_y` (1 to 512)
   * - 0x0010
     - ROI_CFG
     - RW
     - 0x0000_0000
     - [2:0] `k` (0 to 4), [26:16] Sobel threshold
   * - 0x0014
     - ANGLE
     - RO
     - input
     - [9:0] latest measured angle (Q4.6), [16] `angle_valid`
   * - 0x0018
     - ANGLE_USED
     - RO
     - input
     - [9:0] angle latched for the current vehicle frame (Q4.6)
   * - 0x001C
     - HSTATUS
     - RO, W1C
     - 0x0000_0000
     - [0] `core_reset_seen`
   * - 0x0100 + 4 (9 b + i)
     - COEF[b][i]
     - RW
     - none
     - [31:0] coefficient i (0 to 8, row-major h00 to h22) of bin b (0 to 15)
   * - 0x2000 + 32 w + 4 j
     - TEMPLATE
     - WO
     - 0 (staging)
     - [31:0] bits 32 j + 31 to 32 j of template store word w (0 to 255), j = 0 to 7. Word 4r + g holds row r of
       templates 4g to 4g + 3, template 4g + i in bits 64i + 63 to 64i, bit 64i + p for column p
   * - 0x8000 + 8 l
     - SILHOUETTE low
     - WO
     - 0 (staging)
     - [31:0] bits 31 to 0 of silhouette line l (0 to 2047)
   * - 0x8000 + 8 l + 4
     - SILHOUETTE high
     - WO
     - none
     - [6:0] bits 38 to 32 of line l (feather width), commits the line

Field rules:

- Bits that the table does not name read as 0, and writes to them are ignored.
- A write to a read-only register (ANGLE, ANGLE_USED) or a read-only field (STATUS bits 0 and 1) gets OKAY and
  changes nothing.
- A W1C bit is cleared by writing 1 and kept by writing 0. A sticky STATUS bit is set by a one-cycle event pulse
  from the core, and an event in the same `clk` cycle as the clearing write leaves the bit set.
- HSTATUS `core_reset_seen` is set in every `hclk` cycle in which the synchronised core reset is asserted, and a
  write of 1 in such a cycle leaves it set.
- RW fields store what is written. The ranges in the table are what the core units support, and the register does
  not check them.
- The coefficient format is defined in the warp specification.

Template and silhouette writes
------------------------------

A template store word is 256 bits wide and is loaded in eight word writes. Writing TEMPLATE word j puts the data
in slice j of a 256-bit staging register, and writing j = 7 then commits the whole staging register to store word w.
The `w` field of writes with j = 0 to 6 is not used, so only the address of the j = 7 write selects the store word.
The j = 7 transfer stays in wait states until the store has taken the word (the matcher has priority on the store
port) and then gets OKAY. The staging register is not cleared by a commit, so a word that differs from the previous
one in some slices needs only those slices and j = 7.

A silhouette line is 39 bits. The low write stages bits 31 to 0, and the high write supplies bits 38 to 32 and
commits line l, where l is taken from the high write's address. The high transfer stays in wait states until the
silhouette port answers. If line l is in the copy in use for the current frame, the table is left unchanged and the
transfer gets ERROR. Otherwise it gets OKAY.

Both staging registers are cleared by the core reset. A reset between the staging writes and the commit therefore
commits zeros in the slices that were not written again, and HSTATUS shows that the reset happened.

AHB responses
-------------

A transfer is taken when `hsel`, `hready` and `htrans[1]` are high at a rising edge of `hclk`. An ERROR response
takes two cycles: `hresp` high with `hreadyout` low, then `hresp` high with `hreadyout` high. Decode errors are
answered at once, with no wait state before the two ERROR cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Transfer
     - Response
     - Wait states
   * - `hsel` low, any `htrans`
     - ignored
     - none
   * - IDLE or BUSY with `hsel` high
     - OKAY
     - 0
   * - HSTATUS read or write, core running or in reset
     - OKAY
     - 0
   * - word read or write of CTRL to ANGLE_USED, or word write of COEF, core running
     - OKAY
     - 5 to 7
   * - word read of COEF, core running
     - OKAY
     - 5 to 7 (6 or 7 at the rated `hclk`)
   * - TEMPLATE write, j = 0 to 6, or SILHOUETTE low write, core running
     - OKAY
     - 5 to 7
   * - TEMPLATE write, j = 7
     - OKAY after the store takes the word
     - 5 or more
   * - SILHOUETTE high write to a line outside the live copy
     - OKAY after the port answers
     - 5 or more
   * - SILHOUETTE high write to a line in the live copy
     - ERROR, table unchanged
     - 5 or more, then ERROR
   * - `hsize` other than 0b010 (word)
     - ERROR
     - 0
   * - `haddr[1:0]` not 0
     - ERROR
     - 0
   * - address outside the register map
     - ERROR
     - 0
   * - read of TEMPLATE or SILHOUETTE
     - ERROR
     - 0
   * - any access except HSTATUS while the core is seen in reset
     - ERROR
     - 0
   * - core reset asserted while a transfer waits for the core
     - ERROR
     - up to 4 more
   * - `hresetn` asserted during a transfer
     - none (the bus is in reset)
     -

The wait-state counts for the bridge are for a transfer that finds the bridge idle. The lower count holds when
neither synchroniser adds a cycle, which is always the case in simulation. A transfer that follows another bridge
transfer back to back waits up to 3 more cycles while the previous handshake returns to zero. A coefficient read
takes 2 more `clk` cycles and also waits for a cycle without `coef_rd_en`. It takes more wait states than its row
gives only while the coefficient port is busy.
