ECO_PROBES := flag_held_high flag_loaded_late flag_held_low

PROBE_RUN_flag_held_high   := tracking
PROBE_RUN_flag_loaded_late := tracking
PROBE_RUN_flag_held_low    := backpressure

PROBE_COPY   = build/eco/probe_$*
PROBE_CONFIG = $(PROBE_COPY)/cherimoya_tvc_$*.toml
PROBE_OUT    = build/signoff/probe_$*
PROBE_LOG    = $(PROBE_OUT)/bench/run.test=$(PROBE_RUN_$*),vectors=vectors.log

.PHONY: eco-probes

# PROBES OF THE PASS-THROUGH FLAG
# Each probe breaks angle_measured in its own copy of the patched RTL and runs the one bench run that must catch
# it. A probe passes only when that run ends in the bench's own mismatch report, so a build error, a missing file
# or a run that passes fails the target.
eco-probes: eco-copy
	@failed=0; \
	for probe in $(ECO_PROBES); do \
	  $(MAKE) --no-print-directory eco-probe-$$probe || failed=$$((failed + 1)); \
	done; \
	echo "PROBES $$(($(words $(ECO_PROBES)) - failed)) of $(words $(ECO_PROBES)) fail their run as expected"; \
	[ $$failed -eq 0 ]

# ONE PROBE
# The configuration is the ECO's with the probe's folder in every copy path. The grep stops the probe if the ECO
# configuration no longer names the copy's design.json, since the run would then judge the wrong design.
eco-probe-%:
	rm -rf $(PROBE_COPY)
	cp -r $(ECO_COPY) $(PROBE_COPY)
	patch -p1 -F 0 -s -d $(PROBE_COPY) < eco/probes/$*.patch
	$(PYTHON) eco/copy_design.py $(PROBE_COPY) $(PROBE_RUN_$*)
	sed 's#build/eco/pass_through/#$(PROBE_COPY)/#' signoff/cherimoya_tvc_pass_through.toml > $(PROBE_CONFIG)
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
