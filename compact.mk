# The compact level (vamos_mud_rev2_156_compact): the speed grade's RTL and constraints, unchanged,
# in the next chip's smaller slot, laid out by the block's stage scripts and the speed grade's
# clock scripts under the level's own settings (flow/compact/config.tcl), stage file
# (flow/compact/stage.tcl) and pin table. Nothing here changes what the released levels read.

COMPACT_DESIGN := $(DESIGN)_rev2_156_compact
COMPACT_RESULTS := build/$(COMPACT_DESIGN)
COMPACT_SRC := $(COMPACT_RESULTS)/src
COMPACT_JSON := $(COMPACT_RESULTS)/design.json
COMPACT_PINS := constraints/$(COMPACT_DESIGN)_pins.csv
COMPACT_STAMPS := $(COMPACT_RESULTS)/stamps
compact_stamp = $(addprefix $(COMPACT_STAMPS)/,$(addsuffix .sha,$(1)))
$(COMPACT_STAMPS)/%.sha: %
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: compact-source compact-bench compact-pins-table

compact-source: $(COMPACT_JSON)

# The speed grade's sources, patched the same way into a copy of the level's own; the description
# names the copy's files, the speed grade's constraints and clk at 6.410 ns
$(COMPACT_JSON): $(call compact_stamp,design.json $(RTL_FILES) tb/vamos_mud_tb.sv $(SPEED_PATCHES))
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp --parents design.json $(RTL_FILES) tb/vamos_mud_tb.sv $(COMPACT_SRC)/
	for patch in $(SPEED_PATCHES); do patch -d $(COMPACT_SRC) -p1 --no-backup-if-mismatch --forward < $$patch; done
	python3 -c 'import json, sys; \
	    src, sdc, period = sys.argv[2:5]; design = json.load(open(sys.argv[1])); \
	    design["files"] = [src + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [src + "/" + name for name in design["bench"]["files"]]; \
	    clock = next(clock for clock in design["clocks"] if clock["port"] == "clk"); \
	    clock["period_ns"] = clock["target_ns"] = float(period); \
	    design["flow"]["sdc"] = [sdc]; \
	    json.dump(design, open(sys.argv[5], "w"), indent=2)' \
	    $(COMPACT_SRC)/design.json $(COMPACT_SRC) $(SPEED_SDC) $(SPEED_PERIOD) $@

# The pin table is written once from release 1.0's and committed; this rewrites it for review
compact-pins-table:
	python3 flow/compact/write_pins.py $(PIN_TABLE) $(COMPACT_RESULTS)/pins_rewritten.csv
	cmp $(COMPACT_PINS) $(COMPACT_RESULTS)/pins_rewritten.csv

# Layout: each target below runs the base's target of the same name in the level's folder
compact_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(COMPACT_JSON))
COMPACT_MAKE = $(MAKE) SPARE_SETS=reserve RESULTS=$(COMPACT_RESULTS) RTL_FILES="$(compact_files)" SDC=$(SPEED_SDC) \
	PIN_TABLE=$(COMPACT_PINS)
COMPACT_TARGETS := synth floorplan place global-route gds check-floorplan check-clock-tree equivalence \
	equivalence-final picture
.PHONY: $(addprefix compact-,$(COMPACT_TARGETS))
$(addprefix compact-,$(COMPACT_TARGETS)): compact-%: $(COMPACT_JSON)
	$(COMPACT_MAKE) $*

# Stages of the level: every script that the block's make rules run with $(LAYOUT) reads the
# speed grade's settings and then the level's on top, so the stages, checks, pictures and hand-off
# views of the base's rules serve the level in its own folder. Each stage also depends on them.
ifeq ($(RESULTS),$(COMPACT_RESULTS))
LAYOUT = RESULTS_DIR=$(RESULTS) THREADS=$(THREADS) tools/layout_overlay_compact.sh
COMPACT_COMMON := flow/rev2/config.tcl flow/rev2_156/config.tcl flow/compact/config.tcl flow/compact/stage.tcl \
	tools/layout_overlay_compact.sh
COMPACT_STAGES := 1_floorplan 2_scan_swap 3_pdn 3_1_spares 4_1_global_place 4_2_scan_stitch placed 5_1_clock_tree \
	5_2_cts_repair 6_global_route 7_detailed_route 8_antenna 9_eco 10_fill
$(foreach stage,$(COMPACT_STAGES),$(eval $(RESULTS)/$(stage).odb: $(call stamp,$(COMPACT_COMMON))))

# The level's global placement: the block's, with the placement regions of the two sides
$(RESULTS)/4_1_global_place.odb: $(call stamp,flow/compact/global_place.tcl)
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/compact/global_place.tcl 2>&1 | tee $(LOGS)/4_1_global_place.log

# The speed grade's clock tree script, in the level's coordinates
$(RESULTS)/5_1_clock_tree.odb: $(call stamp,flow/rev2_156/clock_tree.tcl)
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/rev2_156/clock_tree.tcl 2>&1 | tee $(LOGS)/5_1_clock_tree.log

# Revision 2's clock tree check, with the reserve's flip-flops on ungated leaves, then the level's
# check that no trunk or branch buffer stands inside a macro or its keep-out
check-clock-tree: $(call stamp,$(RESULTS)/10_fill.odb flow/rev2/check_clock_tree.tcl flow/compact/check_clock_places.tcl \
		$(COMPACT_COMMON) $(LAYOUT_COMMON))
	$(LAYOUT) flow/rev2/check_clock_tree.tcl 2>&1 | tee $(LOGS)/check_clock_tree.log
	$(LAYOUT) flow/compact/check_clock_places.tcl 2>&1 | tee $(LOGS)/check_clock_places.log
endif

include compact_checks.mk

# The comparison must fail on a table written from release 1.0's with htrans[0] moved by two tracks
COMPACT_PINS_TEST := $(COMPACT_RESULTS)/test_pins_table
.PHONY: test-compact-pins-table
test-compact-pins-table:
	rm -rf $(COMPACT_PINS_TEST)
	mkdir -p $(COMPACT_PINS_TEST)
	awk -F, -v OFS=, '$$1 == "htrans[0]" {$$3 = $$3 + 0.96} {print}' $(PIN_TABLE) > $(COMPACT_PINS_TEST)/old_moved.csv
	! cmp -s $(PIN_TABLE) $(COMPACT_PINS_TEST)/old_moved.csv
	python3 flow/compact/write_pins.py $(COMPACT_PINS_TEST)/old_moved.csv $(COMPACT_PINS_TEST)/pins.csv
	! cmp $(COMPACT_PINS) $(COMPACT_PINS_TEST)/pins.csv > $(COMPACT_PINS_TEST)/cmp.log 2>&1
	grep -q 'differ' $(COMPACT_PINS_TEST)/cmp.log
	@echo "test-compact-pins-table: a table written from release 1.0's with htrans[0] two tracks east differs from the committed one"
