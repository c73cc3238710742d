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
     - `cherimoya_tvc_CORNER_late.lib`, `cherimoya_tvc_CORNER_early.lib` for slow, typ and fast
     - ports and arcs from `write_timing_model`, every figure timed again with the derates, one session for each
       corner (see below)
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

Each corner has a late and an early model. They have the same ports, pin capacitances, setup and hold arcs and
clock tree arcs, and differ only in the clock-to-output tables, which give the latest arrival at each output in the
late model and the earliest in the early one. A top-level timer reads both in the corner's session, the late model
for max and the early model for min analysis, and keeps its own derates off them:

.. code-block:: tcl

   read_liberty -max cherimoya_tvc_slow_late.lib
   read_liberty -min cherimoya_tvc_slow_early.lib
   # after the top's own set_timing_derate commands
   set model [get_lib_cells */cherimoya_tvc]
   foreach type {-cell_delay -cell_check} {
     set_timing_derate -early 1.0 $type $model
     set_timing_derate -late 1.0 $type $model
   }

Every arc is timed as sign-off times the block: clocks propagated from the pin through the built tree, OCV
analysis, and the derates of the functional constraints (5% early and late on cells and nets). No clock uncertainty
is in the arcs. The Hand-off views section of the integration notes gives what the top adds.

A model is written in three steps, in a session with only its corner loaded, because with several corners loaded the
fast model takes the slow corner's clock to output:

#. The functional constraints are read without driving cells. A driving cell on the clock port would add its delay
   (about 25 ps) to every arc, and the session stops if any input sees a slew other than 0.
#. `write_timing_model` writes a skeleton with the ports, their capacitances, the arcs that exist and the load index
   of the output tables (1.44 to 92.16 fF).
#. Every port gets a zero external delay against its own clock and no uncertainty, and its slack gives its arc. A
   setup margin is the period minus the setup slack and a hold margin is the negated hold slack. The late
   clock-to-output is the period minus the setup slack, and the early one is the hold slack, at each load of the
   index. The extraction is read again after each change of load, because OpenSTA keeps the reduced parasitics with
   the load they were made with. `views_model.py` then fills the skeleton with these figures and stops on any arc
   that exists on one side only.

The skeleton's own figures are not used, for three reasons found on r09:

- `write_timing_model` leaves every derate out. Models written at the slow corner with and without the derates of
  the functional constraints are identical.
- It writes one clock-to-output table, the late one, and OpenSTA uses it for hold as well. At `tile_tready` the
  table gives 569 ps at the slow corner, where the earliest path takes 397 ps with the early derate.
- It gives each output pin the capacitance of the block's own output net (4.33 fF at `tile_tready`), which its
  tables already count, and OpenSTA adds that capacitance to the load once more. This made every output 13 to 14 ps
  late at the slow corner. Our models give the output pins no capacitance, and the tables are indexed by the load
  outside the block.

The setup arc of `rst_n` is timed under the block's own bound of 889 ps without clock latency, and `rst_n` has no
hold arc. The clock tree arcs give the insertion delay from the pin to the earliest register with the early
derate (`min_clock_tree_path`) and to the latest with the late derate (`max_clock_tree_path`).

The same run-time copies of the sequential libraries are read as at sign-off, without the ICG condition that stops
the clock when SE is held at 1. `write_timing_model` lists VDD and VSS as signal inputs, and `views_model.py` turns
them into `pg_pin` entries with a `voltage_map` at the corner's nominal voltage (0.63 V slow, 0.70 V typical,
0.77 V fast).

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
     - the late and early models against the flat block at one corner
     - a sampled port check (setup or hold) whose slack differs by more than 2 ps, or that exists on one side only
   * - sdc_MODE_CORNER
     - the written SDC in OpenSTA, with the hand-off netlist and the corner's cell libraries
     - any warning or error while the SDC is read, any finding of `check_setup -verbose`, clocks other than
       `clk` and `hclk`

The timing check times the flat block as the sign-off timing session does: the functional constraints with their
5% OCV derates (10% on the memories), 27 ps setup and 8 ps hold uncertainty, propagated clocks, OCV analysis, and
the extraction read again after the constraints. The models are instantiated alone in a wrapper and timed as the
integration notes ask a top to time them: the same clocks and uncertainty, 5% derates on cells and nets, and a
derate of 1.0 on the model's cell. On both sides each port counts from its clock's source with no external delay,
the outputs see 5 fF, no path runs between the clocks, and no input has a driving cell. The slack of the worst
setup and hold path is compared at two ports of each interface (32 checks a corner). The 2 ps tolerance covers the
interpolation in the clock-to-output tables.

Results on r09, r12, r14, r15 and r17
=====================================

We built the views from the final databases of runs r09, r12, r14, r15 and r17 with `make views` and ran
`make views-check` on them; in r12, r14, r15 and r17 both ran beside the sign-off run, from a clean checkout. Every
check passes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r09
     - Result on r12
     - Result on r14
     - Result on r15
     - Result on r17
   * - layout
     - M1 to M9 covered by obstructions and pins over the whole outline, 523 pins with their labels
     - the same, 523 LEF pins and 523 GDS labels
     - the same, 523 LEF pins and 523 GDS labels
     - the same, 523 LEF pins and 523 GDS labels
     - the same, 523 LEF pins and 523 GDS labels
   * - ports
     - 521 signal ports and 2 supplies agree in the LEF, the netlist and the six models
     - the same
     - the same
     - the same
     - 521 signal ports and 2 supplies, six models
   * - timing_slow, timing_typ, timing_fast
     - 32 port checks each, largest difference 0.06, 0.06 and 0.05 ps
     - 32 port checks each, largest difference -0.09, 0.08 and 0.03 ps (all at `out_tdata[59]`)
     - 32 port checks each, largest difference -0.04, -0.04 and 0.04 ps (all at `out_tdata[59]`)
     - 32 port checks each, largest difference -0.05, -0.05 and -0.06 ps (all at `out_tdata[59]`)
     - 32 port checks each, largest difference -0.04 (`roi_tready`), -0.04 and 0.05 ps (`out_tdata[59]`)
   * - sdc, both modes at three corners
     - every file reads clean
     - every file reads clean
     - every file reads clean
     - every file reads clean
     - every file reads clean

Before this change the flat side of the timing check had the uncertainty but no derate, and the models had no
derate either, so the inputs agreed to 0.01 ps. The outputs were 13 to 14 ps late in the model at the slow corner
because of the output capacitance counted twice, which we had taken for the late derate on r08. The check now
times the flat block with the derates, and it was seen to fail on the single-table r09 models (each read as both
the late and the early model, with only the library name changed). These are the differences, model minus flat,
where a positive figure is slack that the model shows and the block does not have:

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs, setup and hold (16)
     - Outputs, setup (8)
     - Outputs, hold (8)
     - Late and early models, all 32
   * - slow
     - +10.8 to +31.5 ps
     - up to +15.3 ps
     - +38.7 to +172.7 ps
     - within 0.06 ps
   * - typical
     - +7.8 to +25.0 ps
     - up to +13.0 ps
     - +27.1 to +128.5 ps
     - within 0.06 ps
   * - fast
     - +6.4 to +22.4 ps
     - up to +12.2 ps
     - +21.0 to +102.7 ps
     - within 0.05 ps

The single-table models fail 29 of 32 checks at every corner. An excerpt of the slow corner's log:

.. code-block:: text

   FAIL timing: roi_tdata[0] setup: 908.98 ps flat, 930.16 ps model
   FAIL timing: tile_tready hold: 388.68 ps flat, 561.36 ps model
   FAIL timing: veh_tready hold: 416.51 ps flat, 550.65 ps model
   timing: 32 port checks, largest difference 172.68 ps (tile_tready hold), tolerance 2 ps
   FAIL timing: 29 port checks differ between cherimoya_tvc_slow_late.lib, cherimoya_tvc_slow_early.lib and the flat block

The new models at the same corner:

.. code-block:: text

   timing: 32 port checks, largest difference -0.06 ps (out_tdata[59] hold), tolerance 2 ps
   PASS timing: every port's setup and hold slack in the model is within 2 ps of the flat block

The obstruction rules of the layout check were seen to fail on two abstracts of r09. The abstract that our script
wrote before this change fails on the open parts of M8 and M9:

.. code-block:: text

   M7: outline covered by obstructions and pins
   FAIL layout: M8: 18395.2 um2 of the outline in 1 pieces is neither obstructed nor pin, within (0,0;186.789,259.777)
   FAIL layout: M9: 17671.7 um2 of the outline in 1 pieces is neither obstructed nor pin, within (0,0;186.789,259.777)
   FAIL layout: 2 differences between LEF and GDS

The stock abstract fails on the band along the top edge on every metal and on the supply pins under its
obstructions (some lines left out):

.. code-block:: text

   FAIL layout: M1: 406.1 um2 of the outline in 1 pieces is neither obstructed nor pin, within (0,257.603;186.789,259.777)
   FAIL layout: M9: 406.1 um2 of the outline in 1 pieces is neither obstructed nor pin, within (0,257.603;186.789,259.777)
   FAIL layout: supply pin VDD: M9 (180.17,2.151;182.15,257.589) is under an obstruction
   FAIL layout: 17 differences between LEF and GDS

Not checked
===========

- The checks do not compare the SPEF with the sign-off command's extraction. For r08 the two files differed only
  in their date line (compared once by hand).
- The layout check does not check via layers, and it does not trace which net a pin shape belongs to. LVS at
  sign-off covers the GDS itself.
- The timing check compares the worst slack at 16 sampled ports at 5 fF, not every arc or table entry, and only in
  functional mode. The output transition tables and `rst_n` are not compared. Shift-mode timing models are not
  written.
- The arcs assume an ideal edge at every input, the clock pins included. The top's real input and clock slews change
  the block's internal delays, and the models do not show that.
- The SDC check reads each file and runs `check_setup`, and does not time the block with it.
