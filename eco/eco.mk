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
# The target eco-pass-through will run the ECO script on release 1.3's routed database, with results in
# build/flow/results/asap7/cherimoya_tvc/pass_through/. It does not exist yet.
