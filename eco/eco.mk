ECO_PATCH := eco/pass_through.patch
ECO_COPY  := build/eco/pass_through

.PHONY: eco-copy eco-bench eco-synth

# PATCHED COPY
# The RTL, model and bench of release 1.3 stay as they are, so that make rebuilds its database. The patch goes onto
# a copy of them, whose vectors are generated again from the patched model.
eco-copy:
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)/tests
	cp -r rtl tb model sim $(ECO_COPY)/
	cp -r tests/cases $(ECO_COPY)/tests/
	rm -rf $(ECO_COPY)/tb/vectors
	patch -p1 -F 0 -s -d $(ECO_COPY) < $(ECO_PATCH)
	cd $(ECO_COPY) && $(PYTHON) -m model.cherimoya_tvc
	$(PYTHON) $(ECO_COPY)/tb/gen_vectors.py --out $(ECO_COPY)/tb/vectors
	$(PYTHON) eco/copy_design.py $(ECO_COPY)

eco-bench: eco-copy
	signoff run signoff/cherimoya_tvc_pass_through.toml --only lock,design,bench --out build/signoff/eco_bench

# REFERENCE NETLIST
# The patched copy is synthesized with the base's own settings into a flow variant of its own, so the base results
# stay. The copy's file list is read by the shell, because the copy is written in the same make run.
ECO_VARIANT := pass_through

eco-synth: eco-copy
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) VERILOG_FILES="$$(echo $(abspath $(ECO_COPY))/rtl/*.sv)" clean_synth
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) VERILOG_FILES="$$(echo $(abspath $(ECO_COPY))/rtl/*.sv)" synth synth-report

# ECO DATABASE
# Release 1.3's final database, after its routed ECO, is edited in four sessions (plan, Pass-through ECO): the
# connection stage maps the change onto one spare group; the routing stage cuts the wires of pins that left a net,
# routes the new nets and branches on M1 to M5 in a scratch design that holds every other wire, and splices them in.
# The router's own rule check then compares the ECO's window with release 1.3's, and each new marker is blocked for
# another round, up to three. The flow's final report and GDS stream then run on the result in the flow variant's
# own folders, so the DEF that is streamed lies in the results folder. ORFS's run target hides the tool's exit
# status, so each log must end in its line of figures.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/cherimoya_tvc/$(ECO_VARIANT)
ECO_OBJECTS := $(FLOW_WORK)/objects/asap7/cherimoya_tvc/$(ECO_VARIANT)
ECO_LOGS    := $(FLOW_WORK)/logs/asap7/cherimoya_tvc/$(ECO_VARIANT)
ECO_ENV      = ECO_BASE_ODB=$(FLOW_RESULTS)/6_final.odb ECO_EDIT_ODB=$(ECO_OBJECTS)/7_1_connect.odb \
  ECO_CUT_ODB=$(ECO_OBJECTS)/7_2_cut.odb ECO_SCRATCH_DEF=$(ECO_OBJECTS)/7_2_scratch.def \
  ECO_ROUTED_NETS=$(ECO_OBJECTS)/7_2_routed_nets.txt ECO_WINDOW=$(ECO_OBJECTS)/7_2_window.txt \
  ECO_BLOCKAGES=$(ECO_OBJECTS)/7_3_blockages.txt ECO_SCRATCH_ODB=$(ECO_OBJECTS)/7_3_scratch_routed.odb \
  ECO_DRC=$(ECO_OBJECTS)/7_3_scratch_drc.rpt ECO_FILL_ODB=$(ECO_RESULTS)/6_1_fill.odb
ECO_RUN      = $(ECO_ENV) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run
ECO_ROUNDS   = 1 2 3

.PHONY: eco-pass-through eco-layout eco-splice eco-timing eco-views eco-views-check

eco-pass-through: eco-synth eco-layout

eco-layout: $(FLOW_RESULTS)/6_2_eco.done
	rm -rf $(ECO_OBJECTS)/7_* $(ECO_RESULTS)/6_* $(ECO_LOGS)/7_* $(ECO_LOGS)/6_*
	mkdir -p $(ECO_OBJECTS) $(ECO_RESULTS) $(ECO_LOGS)
	$(ECO_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/eco_pass_through.tcl RUN_LOG_NAME_STEM=7_1_connect
	grep '^ECO group' $(ECO_LOGS)/7_1_connect.log
	$(ECO_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/eco_route_prepare.py RUN_LOG_NAME_STEM=7_2_prepare
	grep '^ECO_ROUTE scratch written' $(ECO_LOGS)/7_2_prepare.log
	$(ECO_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/eco_route_check.tcl RUN_LOG_NAME_STEM=7_3_markers_base \
	  ECO_CHECK_ODB=$(FLOW_RESULTS)/6_final.odb ECO_CHECK_REPORT=$(ECO_OBJECTS)/7_3_markers_base.rpt
	grep '^ECO_ROUTE markers' $(ECO_LOGS)/7_3_markers_base.log
	touch $(ECO_OBJECTS)/7_3_blockages.txt
	for round in $(ECO_ROUNDS); do \
	  $(ECO_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/eco_route.tcl RUN_LOG_NAME_STEM=7_3_route_$$round; \
	  grep -E '^ECO_ROUTE scratch routed: [0-9]+ nets, 0 markers, unrouted: 0 $$' $(ECO_LOGS)/7_3_route_$$round.log \
	    || exit 1; \
	  $(MAKE) --no-print-directory eco-splice || exit 1; \
	  $(ECO_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/eco_route_check.tcl RUN_LOG_NAME_STEM=7_5_markers_$$round \
	    ECO_CHECK_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_CHECK_REPORT=$(ECO_OBJECTS)/7_5_markers_$$round.rpt; \
	  grep '^ECO_ROUTE markers' $(ECO_LOGS)/7_5_markers_$$round.log || exit 1; \
	  $(PYTHON) $(FLOW_REPOSITORY)/flow/eco_route_markers.py $(ECO_OBJECTS)/7_3_markers_base.rpt \
	    $(ECO_OBJECTS)/7_5_markers_$$round.rpt $(ECO_OBJECTS)/7_3_blockages.txt && break; \
	  [ $$round != $(lastword $(ECO_ROUNDS)) ] || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.gds
	# Only the stream's two known warnings may stand: a lost via would show as another.
	! grep -i 'warning' $(ECO_LOGS)/6_1_merge.log | grep -v -e 'DEF UNITS does not match reader DBU' \
	  -e "ignored. Matches GDS_ALLOW_EMPTY"

# The splice alone, on the saved cut and scratch databases (its fault drops a routed branch).
eco-splice:
	$(ECO_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/eco_route_splice.py RUN_LOG_NAME_STEM=7_4_splice
	grep '^ECO_ROUTE spliced' $(ECO_LOGS)/7_4_splice.log

# Slack through the tapped nets and the used spares, on release 1.3 and on the ECO, for the run record.
eco-timing:
	for variant in base $(ECO_VARIANT); do for corner in slow fast; do \
	  log=$(FLOW_WORK)/logs/asap7/cherimoya_tvc/$$variant/7_5_eco_timing_$$corner.log; rm -f $$log; \
	  $(ORFS) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/eco_timing.tcl \
	    RUN_LOG_NAME_STEM=7_5_eco_timing_$$corner CORNERS=$$corner TIMING_MODE=func > /dev/null; \
	  grep -q '^eco_timing func' $$log || exit 1; \
	  sed -n "s/^eco_path/$$variant/p" $$log; \
	done; done

# HAND-OFF VIEWS OF THE ECO
# The views makefile reads the ECO's results instead of the base's and writes into folders of its own.
ECO_VIEWS_VARS = FLOW_RESULTS=$(ECO_RESULTS) VIEWS=$(FLOW_REPOSITORY)/build/views_eco \
  VIEWS_CHECKS=$(FLOW_REPOSITORY)/build/views_check_eco VIEWS_WORK=$(FLOW_REPOSITORY)/build/views_work_eco

eco-views eco-views-check:
	$(MAKE) --no-print-directory -f $(FLOW_REPOSITORY)/flow/views.mk $(patsubst eco-%,%,$@) $(ECO_VIEWS_VARS)
