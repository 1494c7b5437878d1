DESIGN := vamos_mud
RESULTS := build/$(DESIGN)
LOGS := $(RESULTS)/logs
STAMPS := $(RESULTS)/stamps
THREADS := 4
# Spare sets of the level's layout (known change, general reserve)
SPARE_SETS := known reserve
export SPARE_SETS

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# Design, from design.json
json = $(shell python3 -c 'import json, sys; value = json.load(open("design.json"))[sys.argv[1]]; print(value if isinstance(value, str) else " ".join(value))' $(1))
DESIGN_TOP := $(call json,top)
RTL_FILES := $(call json,files)
RTL_INCLUDES := $(call json,inc)
RTL_PARAMETERS := $(if $(LANES),LANES=$(LANES))
SDC := constraints/$(DESIGN).sdc
PIN_TABLE := constraints/$(DESIGN)_pins.csv

# Kit
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CORNER := slow_1p08V_125C
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# The cells' Liberty is the flow platform's copy, the one that sign-off reads
STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(CORNER).lib
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$(CORNER).lib)
# Every view of the kit that the layout sessions read, at every corner
LAYOUT_KIT_FILES = $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_*.lib) \
	$(foreach macro,$(MACROS),$(wildcard $(KIT)/sg13g2_sram/lib/$(macro)_*.lib)) \
	$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
	$(LAYER_MAP) $(CELL_GDS) $(MACRO_GDS)

.PHONY: synth floorplan pdn place cts global-route route antenna eco fill gds handoff equivalence equivalence-final early \
	check-floorplan check-clock-tree test-checks signoff picture picture-routed versions clean
synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/1_floorplan.odb
pdn: $(RESULTS)/3_pdn.odb
place: $(RESULTS)/placed.odb
cts: $(RESULTS)/5_2_cts_repair.odb
global-route: $(RESULTS)/6_global_route.odb
route: $(RESULTS)/7_detailed_route.odb
antenna: $(RESULTS)/8_antenna.odb
eco: $(RESULTS)/9_eco.odb
fill: $(RESULTS)/10_fill.odb
gds: $(RESULTS)/$(DESIGN).gds

# Content stamps: a stamp is rewritten only when its file's content changes, so a stage reruns
# on new content and never on a new date alone
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))
$(STAMPS)/%.sha: %
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Settings that a stage reads besides its own files (paths, thread count, tool version and the
# kit's views by content) get a stamp of their own, so that a result made under other settings
# is never reused
define settings_stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(2) | sed 's/  .*\//  /'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
SYNTH_SETTINGS := $(STAMPS)/settings/synth.txt
LAYOUT_SETTINGS := $(STAMPS)/settings/layout.txt
$(SYNTH_SETTINGS): FORCE
	$(call settings_stamp,$(RTL_FILES) | $(RTL_INCLUDES) | $(RTL_PARAMETERS) | $(CORNER) | $(MACROS) | \
	    $(STDCELL_LIB) $(MACRO_LIBS) | threads $(THREADS) | $(shell $(SYNTH_TOOL) --version 2>&1),$(STDCELL_LIB) $(MACRO_LIBS) \
	    $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS))
$(LAYOUT_SETTINGS): FORCE
	$(call settings_stamp,threads $(THREADS) | $(shell $(LAYOUT_TOOL) --version 2>&1) | $(PDK_ROOT) | $(FLOW_HOME) | \
	    spares $(SPARE_SETS),$(LAYOUT_KIT_FILES))
FORCE:

# Synthesis
$(RESULTS)/synth.v: $(call stamp,design.json $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk flow/cell_summary.awk) \
		$(SYNTH_SETTINGS)
	@mkdir -p $(LOGS)
	rm -rf $(RESULTS)/stages
	$(SYNTHESIZE) 2>&1 | tee $(LOGS)/synth.log
	awk -f flow/cell_summary.awk $(RESULTS)/synth_cells.rpt | tee $(RESULTS)/synth_summary.txt

# Layout stages: each reads the database of the one before and writes its own, as .odb for
# the next stage and as DEF for other tools. A later stage slots in with one more line.
LAYOUT_COMMON := flow/config.tcl flow/procs.tcl $(SDC) tools/tools.mk $(PIN_TABLE)
define layout_stage
$(RESULTS)/$(1).odb: $(call stamp,$(RESULTS)/$(2) flow/$(3).tcl $(LAYOUT_COMMON)) $(LAYOUT_SETTINGS)
	@mkdir -p $(LOGS)
	$$(LAYOUT) flow/$(3).tcl 2>&1 | tee $(LOGS)/$(1).log
endef
$(eval $(call layout_stage,1_floorplan,synth.v,floorplan))
$(eval $(call layout_stage,2_scan_swap,1_floorplan.odb,scan_swap))
$(eval $(call layout_stage,3_pdn,2_scan_swap.odb,pdn))
$(eval $(call layout_stage,3_1_spares,3_pdn.odb,spares))
$(eval $(call layout_stage,4_1_global_place,3_1_spares.odb,global_place))
$(eval $(call layout_stage,4_2_scan_stitch,4_1_global_place.odb,scan_stitch))
$(eval $(call layout_stage,placed,4_2_scan_stitch.odb,place))
$(eval $(call layout_stage,5_1_clock_tree,placed.odb,clock_tree))
$(eval $(call layout_stage,5_2_cts_repair,5_1_clock_tree.odb,cts_repair))
$(eval $(call layout_stage,6_global_route,5_2_cts_repair.odb,global_route))
$(eval $(call layout_stage,7_detailed_route,6_global_route.odb,detailed_route))
$(eval $(call layout_stage,8_antenna,7_detailed_route.odb,antenna))
$(eval $(call layout_stage,9_eco,8_antenna.odb,eco))
$(eval $(call layout_stage,10_fill,9_eco.odb,fill))

$(RESULTS)/placed.def $(RESULTS)/placed.v: $(RESULTS)/placed.odb
$(RESULTS)/10_fill.def $(RESULTS)/final.v: $(RESULTS)/10_fill.odb

# GDS: the routed DEF with the cells' and SRAMs' layouts, pins on their pin and text datatypes
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
PYTHON := $(or $(PYTHON_EXE),python3)
$(RESULTS)/$(DESIGN).gds: $(call stamp,$(RESULTS)/10_fill.odb flow/gds.py) $(LAYOUT_SETTINGS)
	$(PYTHON) flow/gds.py $(RESULTS)/10_fill.def $@ $(LAYER_MAP) $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) \
		-- $(CELL_GDS) $(MACRO_GDS) 2>&1 | tee $(LOGS)/gds.log

# Checks on the placed design
check-floorplan: $(call stamp,$(RESULTS)/placed.odb flow/check_floorplan.tcl $(LAYOUT_COMMON)) $(RESULTS)/placed.def
	$(LAYOUT) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	python3 flow/check_pins.py $(PIN_TABLE) $(RESULTS)/placed.def 2>&1 | tee -a $(LOGS)/check_floorplan.log

equivalence: $(RESULTS)/placed.v $(RESULTS)/synth.v
	$(call EQUIVALENCE,$(RESULTS)/placed.v)

# Checks on the final layout: insertion delay and skew of clk at the slow corner, on extracted wires
check-clock-tree: $(call stamp,$(RESULTS)/10_fill.odb flow/check_clock_tree.tcl $(LAYOUT_COMMON))
	$(LAYOUT) flow/check_clock_tree.tcl 2>&1 | tee $(LOGS)/check_clock_tree.log

# Sign-off of both revisions: both layouts to GDS, the sign-off command on each configuration
# and every check of our own, with one summary in build/signoff/summary.txt.
# SIGNOFF_FLAGS=--record renews the figures in runs/signoff.csv.
signoff:
	MAKE_FLAGS="THREADS=$(THREADS)" flow/signoff_all.sh $(SIGNOFF_FLAGS)

# Equivalence of the final netlist with the RTL
equivalence-final: $(RESULTS)/final.v $(RESULTS)/synth.v
	$(call EQUIVALENCE,$(RESULTS)/final.v)

# The checks of our own must fail where a figure is over its limit
test-checks: $(RESULTS)/10_fill.odb
	! CLOCK_SKEW_LIMIT=0.05 $(LAYOUT) flow/check_clock_tree.tcl > $(LOGS)/test_check_clock_tree.log 2>&1
	grep -q '^FAIL skew' $(LOGS)/test_check_clock_tree.log
	@echo "test-checks: check_clock_tree fails on skew over a limit of 0.05 ns"
	! FROZEN_CORE="2164.80 1360.80" FROZEN_DIE="2184.96 1383.48" $(LAYOUT) flow/check_floorplan.tcl \
		> $(LOGS)/test_check_floorplan.log 2>&1
	grep -q '^FAIL frozen_core' $(LOGS)/test_check_floorplan.log
	grep -q '^FAIL frozen_die' $(LOGS)/test_check_floorplan.log
	@echo "test-checks: check_floorplan fails on another outline (run 01's core, 2164.80 x 1360.80 um)"

early: $(RESULTS)/placed.def
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/placed.def

# Picture of the placed layout
picture: $(RESULTS)/placed.png
$(RESULTS)/placed.png: $(call stamp,$(RESULTS)/placed.odb flow/picture.tcl flow/picture.py $(LAYOUT_COMMON))
	$(LAYOUT) flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log
	$(or $(PYTHON_EXE),python3) flow/picture.py $(RESULTS)/placed_shapes.txt $@

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(RESULTS)

include eco.mk
include pins.mk
include spares.mk
include gdscheck.mk
include digests.mk
include tracegl.mk
include stall.mk
include rev2.mk
include rev2_156.mk
include compact.mk
include handoff.mk
include ci.mk
