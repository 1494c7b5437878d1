# ECO revision: the base's RTL and bench with the patches of eco/ applied to a copy.
# The base's own files stay as they are, so its database still rebuilds from them.

ECO_DESIGN := $(DESIGN)_eco
ECO_RESULTS := build/$(ECO_DESIGN)
ECO_SRC := $(ECO_RESULTS)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_JSON := $(ECO_RESULTS)/design.json

.PHONY: eco-source eco-bench eco-trace

eco-source: $(ECO_JSON)

# The copy's description names the patched files, so the bench, the trace and the
# sign-off configuration of the ECO revision read them in place of the base's
$(ECO_JSON): $(call stamp,design.json $(RTL_FILES) tb/vamos_mud_tb.sv $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents design.json $(RTL_FILES) tb/vamos_mud_tb.sv $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $$patch; done
	python3 -c 'import json, sys; \
	    src = sys.argv[2]; design = json.load(open(sys.argv[1])); \
	    design["files"] = [src + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [src + "/" + name for name in design["bench"]["files"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $@

eco-bench: $(ECO_JSON)
	DESIGN_JSON=$(ECO_JSON) BENCH_BUILD=$(ECO_RESULTS)/bench tb/run.sh

eco-trace: $(ECO_JSON)
	DESIGN_JSON=$(ECO_JSON) TRACE_BUILD=$(ECO_RESULTS)/trace TREADY=high tests/trace/run.sh compare 1
