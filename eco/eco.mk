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
# routes the new nets and branches on M2 to M5 in a scratch design that holds every other wire, and splices them in.
# A scratch route that leaves markers is done again with the held nets at each marker freed and routed too (the
# group fails if there is none to free); after the splice, the router's own rule check compares the ECO's window
# with release 1.3's, and each new marker is blocked for the next round (against a held net, that net's shapes near
# it, 20 nm wider); six rounds in all. If a group fails, the next nearest group is tried, up to three groups.
# The flow's final report and GDS stream then run on the result in the flow variant's own folders, so the DEF that is
# streamed lies in the results folder. ORFS's run target hides the tool's exit status, so each log must end in its
# line of figures.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/cherimoya_tvc/$(ECO_VARIANT)
ECO_OBJECTS := $(FLOW_WORK)/objects/asap7/cherimoya_tvc/$(ECO_VARIANT)
ECO_LOGS    := $(FLOW_WORK)/logs/asap7/cherimoya_tvc/$(ECO_VARIANT)
ECO_ENV      = ECO_BASE_ODB=$(FLOW_RESULTS)/6_final.odb ECO_EDIT_ODB=$(ECO_OBJECTS)/7_1_connect.odb \
  ECO_CONNECT_INFO=$(ECO_OBJECTS)/7_1_connect.txt ECO_GROUP_SKIP="$(ECO_GROUP_SKIP)" \
  ECO_CUT_ODB=$(ECO_OBJECTS)/7_2_cut.odb ECO_SCRATCH_DEF=$(ECO_OBJECTS)/7_2_scratch.def \
  ECO_ROUTED_NETS=$(ECO_OBJECTS)/7_2_routed_nets.txt ECO_WINDOW=$(ECO_OBJECTS)/7_2_window.txt \
  ECO_FREE_ZONES=$(ECO_OBJECTS)/7_2_zones.txt ECO_FREED_NETS=$(ECO_OBJECTS)/7_2_freed_nets.txt \
  ECO_MARKERS=$(ECO_OBJECTS)/7_5_new_markers.txt \
  ECO_BLOCKAGES=$(ECO_OBJECTS)/7_3_blockages.txt ECO_SCRATCH_ODB=$(ECO_OBJECTS)/7_3_scratch_routed.odb \
  ECO_DRC=$(ECO_OBJECTS)/7_3_scratch_drc.rpt ECO_FILL_ODB=$(ECO_RESULTS)/6_1_fill.odb
ECO_RUN      = $(ECO_ENV) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run
ECO_ROUNDS   = 1 2 3 4 5 6
ECO_ATTEMPTS = 1 2 3
ECO_ATTEMPT ?= 1
ECO_ROUTED   = '^ECO_ROUTE scratch routed: [0-9]+ nets, 0 markers, unrouted: 0 $$'

.PHONY: eco-pass-through eco-layout eco-group eco-splice eco-timing eco-views eco-views-check

eco-pass-through: eco-synth eco-layout

eco-layout: $(FLOW_RESULTS)/6_2_eco.done
	rm -rf $(ECO_OBJECTS)/7_* $(ECO_RESULTS)/6_* $(ECO_LOGS)/7_* $(ECO_LOGS)/6_*
	mkdir -p $(ECO_OBJECTS) $(ECO_RESULTS) $(ECO_LOGS)
	skip=""; for attempt in $(ECO_ATTEMPTS); do \
	  $(MAKE) --no-print-directory eco-group ECO_ATTEMPT=$$attempt ECO_GROUP_SKIP="$$skip" && break; \
	  [ $$attempt != $(lastword $(ECO_ATTEMPTS)) ] || exit 1; \
	  group=$$(sed -n 's/^group //p' $(ECO_OBJECTS)/7_1_connect.txt); [ -n "$$group" ] || exit 1; \
	  skip="$$skip $$group"; echo "ECO group $$group failed; the next nearest group is tried"; \
	done
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.gds
	# Only the stream's two known warnings may stand: a lost via would show as another.
	! grep -i 'warning' $(ECO_LOGS)/6_1_merge.log | grep -v -e 'DEF UNITS does not match reader DBU' \
	  -e "ignored. Matches GDS_ALLOW_EMPTY"

# One spare group: connection, then up to six rounds of prepare, route, splice and marker check. Logs are named
# by attempt and round.
eco-group:
	rm -rf $(ECO_OBJECTS)/7_* $(ECO_RESULTS)/6_*
	$(ECO_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/eco_pass_through.tcl RUN_LOG_NAME_STEM=7_1_connect_$(ECO_ATTEMPT)
	grep '^ECO group' $(ECO_LOGS)/7_1_connect_$(ECO_ATTEMPT).log
	touch $(ECO_OBJECTS)/7_2_zones.txt $(ECO_OBJECTS)/7_5_new_markers.txt
	for round in $(ECO_ROUNDS); do \
	  tag=$(ECO_ATTEMPT)_$$round; \
	  $(ECO_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/eco_route_prepare.py RUN_LOG_NAME_STEM=7_2_prepare_$$tag; \
	  grep '^ECO_ROUTE scratch written' $(ECO_LOGS)/7_2_prepare_$$tag.log || exit 1; \
	  if [ -e $(ECO_OBJECTS)/7_2_routed_nets.before ]; then \
	    cmp -s $(ECO_OBJECTS)/7_2_routed_nets.before $(ECO_OBJECTS)/7_2_routed_nets.txt \
	      && { echo "ECO_ROUTE FAIL no held net at the scratch markers to free"; exit 1; }; \
	    rm $(ECO_OBJECTS)/7_2_routed_nets.before; \
	  fi; \
	  $(ECO_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/eco_route_check.tcl RUN_LOG_NAME_STEM=7_3_markers_base_$$tag \
	    ECO_CHECK_ODB=$(FLOW_RESULTS)/6_final.odb ECO_CHECK_REPORT=$(ECO_OBJECTS)/7_3_markers_base.rpt; \
	  grep '^ECO_ROUTE markers' $(ECO_LOGS)/7_3_markers_base_$$tag.log || exit 1; \
	  $(ECO_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/eco_route.tcl RUN_LOG_NAME_STEM=7_3_route_$$tag; \
	  if ! grep -E $(ECO_ROUTED) $(ECO_LOGS)/7_3_route_$$tag.log; then \
	    grep '^ECO_ROUTE scratch routed' $(ECO_LOGS)/7_3_route_$$tag.log || exit 1; \
	    $(PYTHON) $(FLOW_REPOSITORY)/flow/eco_route_markers.py --zones $(ECO_OBJECTS)/7_3_scratch_drc.rpt \
	      $(ECO_OBJECTS)/7_2_zones.txt || exit 1; \
	    cp $(ECO_OBJECTS)/7_2_routed_nets.txt $(ECO_OBJECTS)/7_2_routed_nets.before; \
	    [ $$round != $(lastword $(ECO_ROUNDS)) ] || exit 1; \
	    continue; \
	  fi; \
	  $(MAKE) --no-print-directory eco-splice || exit 1; \
	  $(ECO_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/eco_route_check.tcl RUN_LOG_NAME_STEM=7_5_markers_$$tag \
	    ECO_CHECK_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_CHECK_REPORT=$(ECO_OBJECTS)/7_5_markers.rpt; \
	  grep '^ECO_ROUTE markers' $(ECO_LOGS)/7_5_markers_$$tag.log || exit 1; \
	  $(PYTHON) $(FLOW_REPOSITORY)/flow/eco_route_markers.py $(ECO_OBJECTS)/7_3_markers_base.rpt \
	    $(ECO_OBJECTS)/7_5_markers.rpt $(ECO_OBJECTS)/7_5_new_markers.txt $(ECO_OBJECTS)/7_2_routed_nets.txt \
	    && exit 0; \
	  [ $$round != $(lastword $(ECO_ROUNDS)) ] || exit 1; \
	done; exit 1

# The splice alone, on the saved cut and scratch databases (its fault drops a routed branch).
eco-splice:
	$(ECO_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/eco_route_splice.py RUN_LOG_NAME_STEM=7_4_splice
	grep '^ECO_ROUTE spliced' $(ECO_LOGS)/7_4_splice.log

# Slack through the tapped nets and the used spares, on release 1.3 and on the ECO, for the run record.
eco-timing:
	for variant in base $(ECO_VARIANT); do for corner in slow fast; do \
	  log=$(FLOW_WORK)/logs/asap7/cherimoya_tvc/$$variant/7_5_eco_timing_$$corner.log; rm -f $$log; \
	  $(ORFS) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/eco_timing.tcl \
	    ECO_CONNECT_INFO=$(ECO_OBJECTS)/7_1_connect.txt \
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
