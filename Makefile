SHELL        := /bin/bash
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 4
CONFIG       := signoff/cherimoya_tvc.toml
export TMPDIR := /tmp
export TERM   ?= xterm
export FLOW_HOME

.PHONY: model vectors vectors-check lint bench mutants early ci signoff

include flow/flow.mk
include tests/probes/probes.mk
.DEFAULT_GOAL := bench

# MODEL AND VECTORS
model:
	$(PYTHON) -m model.registers
	$(PYTHON) -m model.tracking
	$(PYTHON) -m model.warp
	$(PYTHON) -m model.pixel

vectors:
	$(PYTHON) tb/gen_vectors.py --out tb/vectors

# The committed vectors must equal a fresh generation from the committed model and cases.
vectors-check:
	rm -rf build/vectors
	$(PYTHON) tb/gen_vectors.py --out build/vectors
	diff -r -q tb/vectors build/vectors

# RTL
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module cherimoya_tvc \
	  rtl/*.sv sim/*.v

# SIGN-OFF GROUPS
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(NUM_CORES) --out build/signoff/mutants

early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# FULL SIGN-OFF
# Rebuilds every result from the committed files to GDS, then runs the sign-off command and our own checks.
# It takes hours and runs outside CI.
signoff:
	NUM_CORES=$(NUM_CORES) scripts/signoff_steps.sh

# CONTINUOUS INTEGRATION
ci:
	scripts/ci_steps.sh
