FLOW_REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

NUM_CORES   ?= 4
FLOW_WORK   ?= $(FLOW_REPOSITORY)/build/flow
FLOW_CONFIG := $(FLOW_REPOSITORY)/flow/config.mk
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/cherimoya_tvc/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/cherimoya_tvc/base

# The platform overwrites DONT_USE_CELLS in its own config, so the list goes on ORFS's command line.
# DFFHQx4 has no scan twin, and SDF* and ICG* are placed by our own scripts only.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  $(if $(FLOW_VERILOG_FILES),VERILOG_FILES='$(FLOW_VERILOG_FILES)') \
  $(if $(CORE_WIDTH),CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT))

.PHONY: synth floorplan place cts grt route eco final-timing finish gds views views-check power-sources flow-check fanout-check place-timing flow-clean

# STAGES
# Each stage runs again from the saved database of the stage before it.
synth:
	$(ORFS) clean_synth
	$(ORFS) synth synth-report

$(FLOW_RESULTS)/1_synth.odb:
	$(ORFS) synth synth-report

floorplan: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

place: $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place

cts: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-cts

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-cts

grt: $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-grt

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-grt

route: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish

# ROUTED ECO
# Slew and setup misses left after routing are cleared by swapping drivers to their SLVT twins (eco_slew.tcl), and
# paths under the hold margin by swapping their cells one threshold slower (eco_hold.tcl), all judged with the
# final SPEF. Every footprint stays, so the final database keeps its wires and is edited in place, with the
# database before it kept beside it. The GDS is streamed after it. The hold ECO lists its cells at the fast
# corner, one mode a session, and swaps them at the slow corner, where the setup guard is read; up to three rounds.
# Last, the trunk's non-default rule gets M7's own width back (eco_trunk_width.tcl, deck rule M7.W.3).
HOLD_ECO_ROUNDS = 1 2 3

eco: $(FLOW_RESULTS)/6_2_eco.done

$(FLOW_RESULTS)/6_2_eco.done: $(FLOW_RESULTS)/6_final.odb
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final_before_eco.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=6_2_eco_slew CORNERS=slow
	grep -q '^write_db .*/6_final.odb' $(FLOW_LOGS)/6_2_eco_slew.log
	for round in $(HOLD_ECO_ROUNDS); do \
	  found=0; \
	  for mode in $(TIMING_MODES); do \
	    log=$(FLOW_LOGS)/6_2_eco_hold_find_$${mode}_$$round.log; rm -f $$log; \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=6_2_eco_hold_find_$${mode}_$$round \
	      HOLD_ECO_STEP=find CORNERS=fast TIMING_MODE=$$mode; \
	    grep '^hold_eco find' $$log || exit 1; \
	    found=$$((found + $$(grep -c . $(FLOW_WORK)/objects/asap7/cherimoya_tvc/base/hold_eco_$$mode.txt))); \
	  done; \
	  [ $$found -eq 0 ] && break; \
	  log=$(FLOW_LOGS)/6_2_eco_hold_swap_$$round.log; rm -f $$log; \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=6_2_eco_hold_swap_$$round \
	    HOLD_ECO_STEP=swap CORNERS=slow; \
	  grep '^hold_eco swap' $$log || exit 1; \
	  grep -q '^hold_eco swap: 0 cells' $$log && break; \
	  grep -q '^write_db .*/6_final.odb' $$log || exit 1; \
	done; true
	$(ORFS) run RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/eco_trunk_width.tcl RUN_LOG_NAME_STEM=6_2_eco_trunk_width
	grep -E '^eco_trunk_width: clock_trunk (M7 width|already)' $(FLOW_LOGS)/6_2_eco_trunk_width.log
	touch $@

# SIGN-OFF TIMING
# ORFS's final report times flow.sdc with both corners in one session, so its slack is the repair's view. Each
# mode and corner is timed again here in a session of its own, as sign-off times it (signoff_timing.tcl).
# ORFS's run target pipes the tool through tee, which hides its exit status, so each log must end in its figures.
TIMING_MODES   = func shift
TIMING_CORNERS = slow typical fast
FLOW_LOGS      = $(FLOW_WORK)/logs/asap7/cherimoya_tvc/base

final-timing: $(FLOW_RESULTS)/6_2_eco.done
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  rm -f $(FLOW_LOGS)/6_3_timing_$${mode}_$$corner.log; \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/final_timing.tcl RUN_LOG_NAME_STEM=6_3_timing_$${mode}_$$corner \
	    CORNERS=$$corner TIMING_MODE=$$mode; \
	  grep '^timing ' $(FLOW_LOGS)/6_3_timing_$${mode}_$$corner.log || exit 1; \
	done; done

gds: $(FLOW_RESULTS)/6_2_eco.done
	$(ORFS) do-gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_2_eco.done
	$(ORFS) do-gds

# HAND-OFF VIEWS
# The views and their checks are in a makefile of their own, which has no rule for the flow's results, so a
# missing final database stops them instead of running the flow again.
views views-check:
	$(MAKE) --no-print-directory -f $(FLOW_REPOSITORY)/flow/views.mk $@

# CHECKS AFTER PLACEMENT
# Neither check lists the database as a prerequisite, so a missing stage fails the check instead of running it.
# The floorplan check also runs on a final database (FLOW_CHECK_ODB), with its log in FLOW_CHECK_LOG.
FLOW_CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb
FLOW_CHECK_LOG ?= $(FLOW_REPORTS)/check_floorplan.log

flow-check:
	cd $(FLOW_REPOSITORY) && CHECK_ODB=$(FLOW_CHECK_ODB) CHECK_CONFIG=$(FLOW_CONFIG) \
	  CHECK_OUTLINE=$(FLOW_REPORTS)/floorplan_outline.txt \
	  openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(FLOW_CHECK_LOG) 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_|spare_cells)' $(FLOW_CHECK_LOG); exit $$status

fanout-check:
	cd $(FLOW_REPOSITORY) && CHECK_ODB=$(FLOW_CHECK_ODB) \
	  openroad -no_init -exit -threads $(NUM_CORES) scripts/check_fanout.tcl > $(FLOW_REPORTS)/check_fanout.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|Flops|  )' $(FLOW_REPORTS)/check_fanout.log; exit $$status

# BUMP FEED POINTS
# The drop analysis feeds each rail at its M9 straps under the bumps, so the table follows the floorplan's grid.
power-sources: $(FLOW_RESULTS)/2_floorplan.odb
	cd $(FLOW_REPOSITORY) && SOURCES_ODB=$(FLOW_RESULTS)/2_floorplan.odb SOURCES_FILE=signoff/cherimoya_tvc.power.toml \
	  openroad -no_init -exit scripts/power_sources.tcl

flow-clean:
	rm -rf $(FLOW_WORK)

# PLACED TIMING BY UNIT
place-timing: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_REPOSITORY)/scripts/place_timing.tcl RUN_LOG_NAME_STEM=place_timing

# CLOCK TREE AND THRESHOLD REPORTS
# Neither target lists the database as a prerequisite, so a missing stage fails the report instead of running it.
.PHONY: clock-report slvt-share

CLOCK_REPORT_STAGE ?= 4_cts
CLOCK_REPORT_ODB   ?= $(FLOW_RESULTS)/$(CLOCK_REPORT_STAGE).odb

clock-report:
	CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) $(ORFS) run RUN_SCRIPT=$(FLOW_REPOSITORY)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report_$(CLOCK_REPORT_STAGE)

SLVT_SHARE_STAGE ?= 4_cts
SLVT_SHARE_ODB   ?= $(FLOW_RESULTS)/$(SLVT_SHARE_STAGE).odb

slvt-share:
	cd $(FLOW_REPOSITORY) && SLVT_SHARE_ODB=$(SLVT_SHARE_ODB) \
	  openroad -no_init -exit -threads $(NUM_CORES) scripts/slvt_share.tcl

# MACRO CLOCK GATES
# Gate and pin arrivals and enable slack at the slow corner, hold on the macro inputs at the fast corner.
.PHONY: macro-gates
MACRO_GATES_STAGE ?= 4_cts

macro-gates:
	for corner in slow fast; do \
	  MACRO_GATES_CORNER=$$corner MACRO_GATES_ODB=$(FLOW_RESULTS)/$(MACRO_GATES_STAGE).odb $(ORFS) run \
	    RUN_SCRIPT=$(FLOW_REPOSITORY)/scripts/macro_gates.tcl RUN_LOG_NAME_STEM=macro_gates_$(MACRO_GATES_STAGE)_$$corner \
	    || exit 1; \
	done
