PROBES := flag_held_high flag_loaded_late flag_held_low

PROBE_RUN_flag_held_high   := tracking
PROBE_RUN_flag_loaded_late := tracking
PROBE_RUN_flag_held_low    := backpressure

PROBE_COPY   = build/probes/$*
PROBE_CONFIG = $(PROBE_COPY)/cherimoya_tvc_$*.toml
PROBE_OUT    = build/signoff/probe_$*
PROBE_LOG    = $(PROBE_OUT)/bench/run.test=$(PROBE_RUN_$*),vectors=vectors.log

.PHONY: probes

# PROBES OF THE PASS-THROUGH FLAG
# Each probe breaks angle_measured in its own copy of the RTL and runs the one bench run that must catch it. A
# probe passes only when that run ends in the bench's own mismatch report, so a build error, a missing file or a
# run that passes fails the target.
probes:
	@failed=0; \
	for probe in $(PROBES); do \
	  $(MAKE) --no-print-directory probe-$$probe || failed=$$((failed + 1)); \
	done; \
	echo "PROBES $$(($(words $(PROBES)) - failed)) of $(words $(PROBES)) fail their run as expected"; \
	[ $$failed -eq 0 ]

# ONE PROBE
# The copy holds the RTL, bench, vectors and models; its design.json names the copy's files and keeps only the
# probe's run. The configuration is the block's with the copy's design.json, and the grep stops the probe if the
# substitution missed, since the run would then judge the unbroken design.
probe-%:
	rm -rf $(PROBE_COPY)
	mkdir -p $(PROBE_COPY)
	cp -r rtl tb model sim $(PROBE_COPY)/
	patch -p1 -F 0 -s -d $(PROBE_COPY) < tests/probes/$*.patch
	$(PYTHON) tests/probes/copy_design.py $(PROBE_COPY) $(PROBE_RUN_$*)
	sed 's#^design = "design.json"$$#design = "$(PROBE_COPY)/design.json"#' $(CONFIG) > $(PROBE_CONFIG)
	grep -q '^design = "$(PROBE_COPY)/design.json"$$' $(PROBE_CONFIG)

	@echo "signoff run $(PROBE_CONFIG) --only bench -j $(NUM_CORES) --out $(PROBE_OUT)"; \
	signoff run $(PROBE_CONFIG) --only bench -j $(NUM_CORES) --out $(PROBE_OUT) > $(PROBE_COPY)/signoff.log 2>&1; \
	code=$$?; \
	tail -n 4 $(PROBE_COPY)/signoff.log | cut -c 1-200; \
	if [ $$code -eq 1 ] && grep -Eq '^FAIL +bench +0 of 1 items' $(PROBE_COPY)/signoff.log && \
	   grep -Eq '^ +fail run/test=$(PROBE_RUN_$*),vectors=vectors: BENCH FAIL [0-9]+ mismatches in run $(PROBE_RUN_$*),' \
	     $(PROBE_COPY)/signoff.log && \
	   grep -q '^MISMATCH ' '$(PROBE_LOG)' && ! grep -Eq '^%(Error|Fatal)' '$(PROBE_LOG)'; then \
	  first=$$(grep -m 1 -o '^MISMATCH [a-z ]*[0-9]*' '$(PROBE_LOG)'); \
	  echo "PROBE $*: $(PROBE_RUN_$*) fails as expected ($$first)"; \
	else \
	  echo "PROBE $*: $(PROBE_RUN_$*) does not fail with a mismatch (signoff exit $$code, see $(PROBE_COPY)/signoff.log)"; \
	  exit 1; \
	fi
