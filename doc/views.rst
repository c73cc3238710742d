==============
Hand-off views
==============

The SoC team receives `cherimoya_tvc` as a set of views written from the final database of the flow
(`6_final.odb` and `6_final.gds` under `FLOW_WORK`). `make views` writes them to `build/views`, and
`make views-check` checks them against each other and against the flat block. The views are build outputs and are
not committed. They are written again whenever the final database or one of their scripts changes.

Views
=====

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
     - How it is checked
   * - Layout
     - `cherimoya_tvc.gds`
     - copy of the flow's final GDS
     - layout check, against the LEF
   * - Abstract
     - `cherimoya_tvc.lef`
     - `write_abstract_lef` on the final database, with the obstructions replaced (see below)
     - layout check, against the GDS; ports check, against the netlist
   * - Netlist
     - `cherimoya_tvc.v`
     - `write_verilog`, without supply connections and without fill, tap and decap cells
     - ports check; read by the SDC check
   * - Parasitics
     - `cherimoya_tvc_slow.spef`, `_typ.spef`, `_fast.spef`
     - `extract_parasitics` with the kit's rules, one extraction copied to each corner
     - read by the sessions that write and check the timing models
   * - Timing models
     - `cherimoya_tvc_slow.lib`, `_typ.lib`, `_fast.lib`
     - `write_timing_model`, one session for each corner
     - timing check, against the flat block; ports check, against the netlist
   * - Constraints
     - `cherimoya_tvc_func_CORNER.sdc`, `cherimoya_tvc_shift_CORNER.sdc`
     - `write_sdc` after the mode's SDC is read on the extracted block, one session for each mode and corner
     - SDC check, in OpenSTA with the hand-off netlist

Abstract
========

The stock abstract of `write_abstract_lef` obstructs every occupied layer over the occupied area only, which in r09
ends at y = 257.603 um and leaves the top 2.17 um of the 259.777 um outline open on every layer. It also covers the
supply pins. We replace its obstructions, so that the SoC can route nothing across the block and its grid can land
on the supply pins:

- M1 to M8 are obstructed over the whole outline.
- M9 is obstructed over the whole outline except on the VDD and VSS pins, which are the block's vertical straps
  (184 rectangles around 61 pin shapes in r09).

Signal pins are on M4 to M7 at the block's edges, as the pin placement put them. The netlist carries no supply
ports, because the macros' Liberty has no supply pins and OpenSTA warns on each connection to them.

Timing models
=============

Each model is written from the functional constraints with clocks propagated through the built tree, and with no
driving cell on the inputs, because `write_timing_model` counts the driver's delay into every arc and hold at the
top would then read better than it is. `write_timing_model` leaves the 5% derates of the constraints out of the
arcs, so the SoC team's timer must apply its own derates to the model. The clock
arcs (`min_clock_tree_path` and `max_clock_tree_path` on `clk` and `hclk`) give the insertion delay from the pin.

Only one corner is loaded in each session. With several loaded, the fast model takes the slow corner's clock to
output. The same run-time copies of the sequential libraries are read as at sign-off, without the ICG condition
that stops the clock when SE is held at 1.

`write_timing_model` lists VDD and VSS as signal inputs. The script turns them into `pg_pin` entries with a
`voltage_map` at the corner's nominal voltage (0.63 V slow, 0.70 V typical, 0.77 V fast).

The SRAM macros have only their typical view, which every corner reads. The models are not affected, because
every port of the block is registered, so no port arc passes through a macro.

Constraints
===========

The written SDC holds every constraint of its mode as plain commands (clocks, uncertainty, case analysis, derates,
drivers, loads, port delays and exceptions), and reads without the sign-off command's procedure. The port budgets
count from the register nearest the mean clock arrival, named by `-reference_pin`. That register differs between
corners, so each mode has one SDC for each corner, for example `u_coord.u_coord.start_value[18]$_DFF_P_/CLK`
for `clk` at the slow corner and `u_coord.u_coord.queue_entry[6].word[44]$_DFF_P_/CLK` at the typical corner.
The comments of the source SDC, which give the reasons for the exceptions, are not carried over.

In shift mode the SoC team's timer must read the sequential libraries without the ICG condition too, or the
registers behind the clock gates lose their clock.

Checks
======

Every check writes `build/views_check/NAME.log` with a PASS or FAIL line, and `views-check` fails on a FAIL line, a
missing line or a non-zero exit.

.. list-table::
   :header-rows: 1

   * - Check
     - Compares
     - Fails on
   * - layout
     - LEF against GDS, in KLayout
     - an outline that differs from the GDS die area, a GDS shape outside the outline, a LEF layer that is not a
       metal, any part of the outline that is neither obstructed nor pin on a metal that the GDS uses, a supply pin
       under an obstruction, GDS metal outside the LEF's pins and obstructions, a pin shape that is not all metal
       in the GDS, a pin without its label on one of its shapes, a GDS label without a LEF pin
   * - ports
     - LEF pins and Liberty pins against the netlist ports
     - a missing or extra signal pin, a different direction, LEF supply pins (VDD, VSS) that are not the
       Liberty's `pg_pin` entries of the same type
   * - timing_CORNER
     - the model against the flat block at one corner
     - a sampled port check (setup or hold) whose slack differs by more than 2 ps, or that exists on one side only
   * - sdc_MODE_CORNER
     - the written SDC in OpenSTA, with the hand-off netlist and the corner's cell libraries
     - any warning or error while the SDC is read, any finding of `check_setup -verbose`, clocks other than
       `clk` and `hclk`

The obstruction rules were seen to fail on two abstracts of r09. The abstract that our script wrote before it
obstructed M8 and M9 fails on the open parts of those layers:

.. code-block:: text

   M7: outline covered by obstructions and pins
   FAIL layout: M8: 18395.2 um2 of the outline in 1 pieces is neither obstructed nor pin, within (0,0;186.789,259.777)
   FAIL layout: M9: 17671.7 um2 of the outline in 1 pieces is neither obstructed nor pin, within (0,0;186.789,259.777)
   FAIL layout: 2 differences between LEF and GDS

The stock abstract of `write_abstract_lef` fails on the band along the top edge and on the supply pins under its
obstructions (lines shortened):

.. code-block:: text

   FAIL layout: M1: 406.1 um2 of the outline in 1 pieces is neither obstructed nor pin, within (0,257.603;186.789,259.777)
   FAIL layout: M9: 406.1 um2 of the outline in 1 pieces is neither obstructed nor pin, within (0,257.603;186.789,259.777)
   FAIL layout: supply pin VDD: M9 (180.17,2.151;182.15,257.589) is under an obstruction
   FAIL layout: 17 differences between LEF and GDS

The timing check times both sides under the same port constraints: each port against its own clock's source with
no external delay, 5 fF on the outputs, the mode's uncertainty and case analysis, no derates, and no path between
the clocks. The flat block carries the extracted parasitics, and the model is instantiated alone in a wrapper. The
slack of the worst setup and hold path is compared at two ports of each interface (32 checks a corner). The 2 ps
tolerance covers the interpolation in the model's tables.

Results on r08
==============

The views of run r08 pass the layout, ports and SDC checks. The timing check fails at every corner on the outputs:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input checks (16)
     - Output setup, model minus flat
     - Output hold, model minus flat
   * - slow
     - equal to 0.01 ps
     - -12.9 to -14.9 ps
     - +23.1 to +154.2 ps
   * - typical
     - equal to 0.01 ps
     - -7.8 to -9.7 ps
     - +16.1 to +119.7 ps
   * - fast
     - equal to 0.01 ps
     - -5.3 to -6.7 ps
     - +12.6 to +96.6 ps

`write_timing_model` writes one table for each clock-to-output arc, the late one, and OpenSTA uses it for hold as
well. For `tile_tready` at the slow corner the table gives 641 ps, where the shortest flat path takes 487 ps. The
model therefore hides up to 154 ps of output hold at the top, and it must not be used for hold at the outputs
until it carries early tables. The setup difference is close to the 5% late derate at the slow corner, as if
the output arcs carried it and the input arcs did not. That was not traced further.

Not checked
===========

- The checks do not compare the SPEF with the sign-off command's extraction. For r08 the two files differed only
  in their date line (compared once by hand).
- The layout check does not check via layers, and it does not trace which net a pin shape belongs to. LVS at
  sign-off covers the GDS itself.
- The timing check compares the worst slack at 16 sampled ports, not every arc or table entry, and only in
  functional mode. Shift-mode timing models are not written.
- The SDC check reads each file and runs `check_setup`, and does not time the block with it.
