FLOW_REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

NUM_CORES    ?= 4
PYTHON       ?= python3
FLOW_WORK    ?= $(FLOW_REPOSITORY)/build/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/cherimoya_tvc/base
VIEWS        ?= $(FLOW_REPOSITORY)/build/views
VIEWS_CHECKS ?= $(FLOW_REPOSITORY)/build/views_check
CONSTRAINTS   = $(addprefix $(FLOW_REPOSITORY)/flow/,func.sdc shift.sdc constraints_common.tcl views_liberty.tcl)

# The flow's run is only read. Logs and scratch files of these sessions go to a work folder of their own.
VIEWS_WORK   ?= $(FLOW_REPOSITORY)/build/views_work
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_REPOSITORY)/flow/config.mk WORK_HOME=$(VIEWS_WORK) RESULTS_DIR=$(FLOW_RESULTS) \
  NUM_CORES=$(NUM_CORES) VIEWS_DIR=$(VIEWS)

VIEW_CORNERS = slow typ fast
VIEW_MODES   = func shift
LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(foreach delay,late early,$(VIEWS)/cherimoya_tvc_$(corner)_$(delay).lib))
SPEF    = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cherimoya_tvc_$(corner).spef)
SDC     = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cherimoya_tvc_$(mode)_$(corner).sdc))
ALL_VIEWS = $(VIEWS)/cherimoya_tvc.gds $(VIEWS)/cherimoya_tvc.lef $(VIEWS)/cherimoya_tvc.v $(SPEF) $(LIBERTY) $(SDC)

.PHONY: views views-check
.DELETE_ON_ERROR:

# VIEWS
# This file has no rule for the flow's results, so a missing final database stops make instead of rebuilding it.
views: $(ALL_VIEWS)
	ls -l $(VIEWS)

$(VIEWS)/cherimoya_tvc.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/cherimoya_tvc.lef $(VIEWS)/cherimoya_tvc_slow.spef &: $(FLOW_RESULTS)/6_final.odb \
    $(FLOW_REPOSITORY)/flow/views_abstract.tcl
	mkdir -p $(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract CORNERS=slow

$(VIEWS)/cherimoya_tvc.v: $(FLOW_RESULTS)/6_final.odb $(FLOW_REPOSITORY)/flow/views_netlist.tcl
	mkdir -p $(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/views_netlist.tcl RUN_LOG_NAME_STEM=views_netlist

# The kit's extraction rules hold one process model, so every corner gets the same parasitics.
$(VIEWS)/cherimoya_tvc_typ.spef $(VIEWS)/cherimoya_tvc_fast.spef: $(VIEWS)/cherimoya_tvc_slow.spef
	cp $< $@

# Each corner's timing models are written in a session of its own, because with several corners loaded the fast
# view takes the slow corner's clock to output. The session measures the arcs, and views_model.py writes them
# into a late and an early model.
VIEWS_CONTEXT = $(FLOW_REPOSITORY)/scripts/views_timing_context.tcl
VIEWS_MODELS  = $(VIEWS_WORK)/models
$(VIEWS)/cherimoya_tvc_%_late.lib $(VIEWS)/cherimoya_tvc_%_early.lib: $(FLOW_RESULTS)/6_final.odb \
    $(VIEWS)/cherimoya_tvc_%.spef $(CONSTRAINTS) $(FLOW_REPOSITORY)/flow/views.tcl $(VIEWS_CONTEXT) \
    $(FLOW_REPOSITORY)/scripts/views_model.py
	$(ORFS) run RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/views.tcl RUN_LOG_NAME_STEM=views_$* CORNERS=$* \
	  VIEWS_MODEL_DIR=$(VIEWS_MODELS) VIEWS_TIMING_CONTEXT=$(VIEWS_CONTEXT)
	$(PYTHON) $(FLOW_REPOSITORY)/scripts/views_model.py --skeleton $(VIEWS_MODELS)/cherimoya_tvc_$*_skeleton.lib \
	  --arcs $(VIEWS_MODELS)/cherimoya_tvc_$*_arcs.tsv --late $(VIEWS)/cherimoya_tvc_$*_late.lib \
	  --early $(VIEWS)/cherimoya_tvc_$*_early.lib

# The SDC of each mode is written once for each corner, because the register that the port budgets count from
# is the one nearest the mean clock arrival at that corner.
define MODE_SDC
$(VIEWS)/cherimoya_tvc_$(1)_%.sdc: $(FLOW_RESULTS)/6_final.odb $(VIEWS)/cherimoya_tvc_%.spef $(CONSTRAINTS) \
    $(FLOW_REPOSITORY)/flow/views_sdc.tcl
	$$(ORFS) run RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_$(1)_$$* CORNERS=$$* \
	  VIEWS_MODE=$(1)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call MODE_SDC,$(mode))))

# CHECKS OF THE VIEWS
# Every check writes a log with a PASS or FAIL line and its exit status. A check without both, or with a FAIL
# line, fails the target, so one that could not run is never taken for a pass.
STA            ?= $(shell command -v sta)
KLAYOUT        ?= klayout
VIEW_TOLERANCE ?= 2
CHECKS = layout ports $(foreach corner,$(VIEW_CORNERS),timing_$(corner)) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),sdc_$(mode)_$(corner)))

define RUN_CHECK
	mkdir -p $(VIEWS_CHECKS)
	{ $(2); } > $(VIEWS_CHECKS)/$(1).log 2>&1; echo $$? > $(VIEWS_CHECKS)/$(1).status
endef

views-check:
	rm -rf $(VIEWS_CHECKS)
	-$(MAKE) --no-print-directory -k -f $(FLOW_REPOSITORY)/flow/views.mk $(addprefix check-,$(CHECKS))
	failed=0; \
	for name in $(CHECKS); do \
	  log=$(VIEWS_CHECKS)/$$name.log; \
	  if [ "$$(cat $(VIEWS_CHECKS)/$$name.status 2>/dev/null)" = 0 ] && grep -q '^PASS' $$log && ! grep -q '^FAIL' $$log; then \
	    grep -h '^PASS' $$log; \
	  else \
	    echo "FAIL $$name: see $$log"; grep -h '^FAIL' $$log 2>/dev/null | head -n 5; failed=1; \
	  fi; \
	done; \
	exit $$failed

check-layout:
	$(call RUN_CHECK,layout,$(KLAYOUT) -b -r $(FLOW_REPOSITORY)/scripts/check_views_layout.py \
	  -rd lef=$(VIEWS)/cherimoya_tvc.lef -rd gds=$(VIEWS)/cherimoya_tvc.gds)

check-ports:
	$(call RUN_CHECK,ports,$(PYTHON) $(FLOW_REPOSITORY)/scripts/check_views_ports.py --lef $(VIEWS)/cherimoya_tvc.lef \
	  --netlist $(VIEWS)/cherimoya_tvc.v --liberty $(LIBERTY))

# The flat block is timed as sign-off times it, and the models as a top would time them, each in a session of its
# own and under the same port constraints.
check-timing_%:
	$(call RUN_CHECK,timing_$*,$(ORFS) run RUN_SCRIPT=$(FLOW_REPOSITORY)/scripts/check_views_timing_flat.tcl \
	  RUN_LOG_NAME_STEM=views_check_flat_$* CORNERS=$* VIEWS_TIMING_FLAT=$(VIEWS_CHECKS)/timing_$*.tsv \
	  VIEWS_TIMING_CONTEXT=$(VIEWS_CONTEXT) && \
	  $(ORFS) run OPENROAD_EXE=$(STA) RUN_SCRIPT=$(FLOW_REPOSITORY)/scripts/check_views_timing_model.tcl \
	  RUN_LOG_NAME_STEM=views_check_model_$* VIEWS_LIBERTY_LATE=$(VIEWS)/cherimoya_tvc_$*_late.lib \
	  VIEWS_LIBERTY_EARLY=$(VIEWS)/cherimoya_tvc_$*_early.lib \
	  VIEWS_NETLIST=$(VIEWS)/cherimoya_tvc.v VIEWS_TIMING_FLAT=$(VIEWS_CHECKS)/timing_$*.tsv \
	  VIEWS_TIMING_CONTEXT=$(VIEWS_CONTEXT) VIEWS_TOLERANCE=$(VIEW_TOLERANCE))

define SDC_CHECK
check-sdc_$(1)_%:
	$$(call RUN_CHECK,sdc_$(1)_$$*,$$(ORFS) run OPENROAD_EXE=$$(STA) RUN_SCRIPT=$(FLOW_REPOSITORY)/scripts/check_views_sdc.tcl \
	  RUN_LOG_NAME_STEM=views_check_sdc_$(1)_$$* CORNERS=$$* VIEWS_NETLIST=$(VIEWS)/cherimoya_tvc.v \
	  VIEWS_SDC=$(VIEWS)/cherimoya_tvc_$(1)_$$*.sdc VIEWS_CHECKS=$(VIEWS_CHECKS))
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call SDC_CHECK,$(mode))))
