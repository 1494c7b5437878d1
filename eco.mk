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

# Layout of the ECO revision: a patch on the base's final routed database. The base is read,
# never built from here, so build it first (make gds) or name another one with ECO_BASE.
ECO_BASE := $(RESULTS)
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_STAMPS := $(ECO_RESULTS)/stamps
eco_stamp = $(addprefix $(ECO_STAMPS)/,$(addsuffix .sha,$(1)))
$(ECO_STAMPS)/%.sha: %
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco-synth eco-layout eco-equivalence check-eco test-check-eco check-clock-tree-eco eco-scan

# Synthesis of the patched copy, with the base's script and settings
eco-synth: $(ECO_RESULTS)/synth.v

$(ECO_RESULTS)/synth.v: private RESULTS := $(ECO_RESULTS)
$(ECO_RESULTS)/synth.v: private RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
$(ECO_RESULTS)/synth.v: $(ECO_JSON) $(call eco_stamp,$(SDC) tools/synth.tcl tools/tools.mk flow/cell_summary.awk) $(SYNTH_SETTINGS)
	@mkdir -p $(ECO_LOGS)
	rm -rf $(ECO_RESULTS)/stages
	$(SYNTHESIZE) 2>&1 | tee $(ECO_LOGS)/synth.log
	awk -f flow/cell_summary.awk $(ECO_RESULTS)/synth_cells.rpt | tee $(ECO_RESULTS)/synth_summary.txt

# The base's database, by content: its results are read, never made from here
$(ECO_STAMPS)/base.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(ECO_BASE)/10_fill.odb $(ECO_BASE)/final.v; do \
	    [ -f $$file ] || { echo "eco: no $$file; the base must be built first (make gds)"; exit 1; }; done
	@sha256sum $(ECO_BASE)/10_fill.odb $(ECO_BASE)/final.v > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Logic patch, from the base's final netlist and the patched RTL's
$(ECO_RESULTS)/eco_plan.tcl: $(ECO_RESULTS)/synth.v $(ECO_STAMPS)/base.sha $(call eco_stamp,flow/eco_plan.py)
	@mkdir -p $(ECO_LOGS)
	python3 flow/eco_plan.py $(ECO_BASE)/final.v $(ECO_RESULTS)/synth.v $(STDCELL_LIB) $@ 2>&1 | tee $(ECO_LOGS)/eco_plan.log

# Layout stages on the base's final database: patch and route, repair and route, fill
ECO_LAYOUT_COMMON := $(LAYOUT_COMMON) flow/eco_config.tcl
define eco_stage
$(ECO_RESULTS)/$(1).odb: private RESULTS := $(ECO_RESULTS)
$(ECO_RESULTS)/$(1).odb: $(2) $(call eco_stamp,flow/$(3).tcl $(ECO_LAYOUT_COMMON)) $(LAYOUT_SETTINGS)
	@mkdir -p $(ECO_LOGS)
	ECO_BASE=$(ECO_BASE) $$(LAYOUT) flow/$(3).tcl 2>&1 | tee $(ECO_LOGS)/$(1).log
endef
$(eval $(call eco_stage,e1_patch,$(ECO_RESULTS)/eco_plan.tcl $(ECO_STAMPS)/base.sha,eco_patch))
$(eval $(call eco_stage,e2_route,$(call eco_stamp,$(ECO_RESULTS)/e1_patch.odb),eco_route))
$(eval $(call eco_stage,e3_fill,$(call eco_stamp,$(ECO_RESULTS)/e2_route.odb),eco_fill))
$(ECO_RESULTS)/e3_fill.def $(ECO_RESULTS)/final.v: $(ECO_RESULTS)/e3_fill.odb

eco-layout: $(ECO_RESULTS)/$(DESIGN).gds
$(ECO_RESULTS)/$(DESIGN).gds: $(call eco_stamp,$(ECO_RESULTS)/e3_fill.odb flow/gds.py) $(LAYOUT_SETTINGS)
	$(PYTHON) flow/gds.py $(ECO_RESULTS)/e3_fill.def $@ $(LAYER_MAP) $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) \
		-- $(CELL_GDS) $(MACRO_GDS) 2>&1 | tee $(ECO_LOGS)/gds.log

# Equivalence of the ECO's final netlist with the patched RTL
eco-equivalence: private RESULTS := $(ECO_RESULTS)
eco-equivalence: private RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
eco-equivalence: $(ECO_RESULTS)/final.v $(ECO_RESULTS)/synth.v
	$(call EQUIVALENCE,$(ECO_RESULTS)/final.v)

# Our own check against the base's final layout: cells disturbed, SRAMs, pins, outline, and the
# new flip-flops' clock leaves and chains
check-eco: private RESULTS := $(ECO_RESULTS)
check-eco: $(call eco_stamp,$(ECO_RESULTS)/e3_fill.odb flow/check_eco.tcl $(ECO_LAYOUT_COMMON)) $(ECO_STAMPS)/base.sha
	ECO_BASE=$(ECO_BASE) $(LAYOUT) flow/check_eco.tcl 2>&1 | tee $(ECO_LOGS)/check_eco.log

# The check must fail where the cells disturbed are over its limit
test-check-eco: private RESULTS := $(ECO_RESULTS)
test-check-eco: $(call eco_stamp,$(ECO_RESULTS)/e3_fill.odb flow/check_eco.tcl $(ECO_LAYOUT_COMMON)) $(ECO_STAMPS)/base.sha
	! ECO_CELL_LIMIT=5 ECO_CHECK_REPORT=$(ECO_RESULTS)/test_check_eco.rpt ECO_BASE=$(ECO_BASE) \
		$(LAYOUT) flow/check_eco.tcl > $(ECO_LOGS)/test_check_eco.log 2>&1
	grep -q '^FAIL cells' $(ECO_LOGS)/test_check_eco.log
	@echo "test-check-eco: check_eco fails on cells over a limit of 5"

# Insertion delay and skew of the ECO's clock tree, as for the base
check-clock-tree-eco: private RESULTS := $(ECO_RESULTS)
check-clock-tree-eco: $(call eco_stamp,$(ECO_RESULTS)/e3_fill.odb flow/check_clock_tree.tcl $(ECO_LAYOUT_COMMON))
	FINAL_STAGE=e3_fill $(LAYOUT) flow/check_clock_tree.tcl 2>&1 | tee $(ECO_LOGS)/check_clock_tree.log

# Scan shift through every chain of the ECO's final netlist
eco-scan: $(ECO_RESULTS)/final.v
	tests/scan/run.sh $(ECO_RESULTS)/final.v $(ECO_RESULTS)/scan
