# Hand-off to the chip, each revision in build/handoff/NAME with its scratch files in build/handoff/work/NAME

HANDOFF := build/handoff
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_MODES := func shift
ECO_FINAL_STAGE ?= e3_fill

.PHONY: handoff handoff-base handoff-eco handoff-rev2 clock-latency clock-latency-base clock-latency-eco \
	clock-latency-rev2 pin-table pin-table-base pin-table-eco pin-table-rev2 picture-routed picture-routed-base \
	picture-routed-eco picture-routed-rev2 test-handoff-checks

handoff: handoff-base handoff-eco handoff-rev2
clock-latency: clock-latency-base clock-latency-eco clock-latency-rev2
pin-table: pin-table-base pin-table-eco pin-table-rev2
picture-routed: picture-routed-base picture-routed-eco picture-routed-rev2

corner_name = $(firstword $(subst :, ,$(1)))
library_corner = $(lastword $(subst :, ,$(1)))

# One revision: $(1) names its targets, $(2) is its results folder and $(3) its final stage. Its
# layout sessions take $(2) as RESULTS, and private keeps that from the prerequisites.
define revision
$(1)_OUT := $(HANDOFF)/$(notdir $(2))
$(1)_WORK := $(HANDOFF)/work/$(notdir $(2))
$(1)_FINAL := $(call stamp,$(2)/$(3).odb)
$(1)_ENV := HANDOFF_DIR=$(HANDOFF)/$(notdir $(2)) HANDOFF_WORK=$(HANDOFF)/work/$(notdir $(2)) FINAL_STAGE=$(3)
$(1)_VIEWS := $(addprefix $(HANDOFF)/$(notdir $(2))/$(DESIGN),.gds .lef .v _slow.spef _fast.spef \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),_$(call library_corner,$(corner)).lib))

$(HANDOFF)/$(notdir $(2))/%: private RESULTS := $(2)
$(HANDOFF)/work/$(notdir $(2))/%: private RESULTS := $(2)

handoff-$(1): $$($(1)_VIEWS) $$($(1)_WORK)/check_handoff.rpt \
	$$($(1)_OUT)/clock_latency.txt $$($(1)_OUT)/pin_table.txt $$($(1)_OUT)/routed.png
clock-latency-$(1): $$($(1)_OUT)/clock_latency.txt
pin-table-$(1): $$($(1)_OUT)/pin_table.txt
picture-routed-$(1): $$($(1)_OUT)/routed.png

$$($(1)_OUT)/$(DESIGN).gds: $(2)/$(DESIGN).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$(addprefix $$($(1)_OUT)/$(DESIGN),.lef .v _slow.spef _fast.spef) &: \
		$$($(1)_FINAL) $(call stamp,flow/handoff_views.tcl $(LAYOUT_COMMON)) $(LAYOUT_SETTINGS)
	@mkdir -p $$($(1)_OUT) $$($(1)_WORK)
	$$($(1)_ENV) $$(LAYOUT) flow/handoff_views.tcl 2>&1 | tee $$($(1)_WORK)/handoff_views.log

$$($(1)_WORK)/timing_model.sdc: $(SDC) flow/strip_driving_cells.awk
	@mkdir -p $$(@D)
	awk -f flow/strip_driving_cells.awk $$< > $$@

# Read-back: the abstract and timing views in one session, then each mode's netlist, parasitics
# and constraints in a session of its own
$$($(1)_WORK)/check_handoff.rpt: $$($(1)_VIEWS) $(call stamp,flow/check_handoff.tcl $(LAYOUT_COMMON))
	for part in abstract $(HANDOFF_MODES); do \
		HANDOFF_CHECK=$$$$part $$($(1)_ENV) $$(LAYOUT) flow/check_handoff.tcl 2>&1 | tee $$($(1)_WORK)/check_$$$$part.log; \
	done
	cat $$(foreach part,abstract $(HANDOFF_MODES),$$($(1)_WORK)/check_$$(part).rpt) > $$@

$$($(1)_OUT)/clock_latency.txt: $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_WORK)/clock_latency_$$(call corner_name,$$(corner)).txt)
	@mkdir -p $$(@D)
	CLOCK_LATENCY_TABLE=$$@ $$($(1)_ENV) $$(LAYOUT) flow/clock_latency.tcl 2>&1 | tee $$($(1)_WORK)/clock_latency.log

$$($(1)_OUT)/pin_table.txt: $(2)/$(3).def flow/pin_table.py
	@mkdir -p $$(@D)
	python3 flow/pin_table.py $$< -o $$@

$$($(1)_OUT)/routed.png: $$($(1)_FINAL) $(call stamp,flow/picture.tcl $(LAYOUT_COMMON)) flow/picture.py
	@mkdir -p $$(@D) $$($(1)_WORK)
	PICTURE_STAGE=$(3) PICTURE_SHAPES=$$($(1)_WORK)/routed_shapes.txt $$(LAYOUT) flow/picture.tcl 2>&1 \
		| tee $$($(1)_WORK)/picture.log
	$(PYTHON) flow/picture.py $$($(1)_WORK)/routed_shapes.txt $$@ --width 1000
endef

# Constraints of one mode, written from the routed block with its parasitics
define revision_sdc
$$($(1)_OUT)/$(DESIGN)_$(2).sdc: $$(addprefix $$($(1)_OUT)/$(DESIGN),_slow.spef _fast.spef) $$($(1)_FINAL) \
		$(call stamp,flow/handoff_views.tcl $(LAYOUT_COMMON)) $(LAYOUT_SETTINGS)
	HANDOFF_MODE=$(2) $$($(1)_ENV) $$(LAYOUT) flow/handoff_views.tcl 2>&1 | tee $$($(1)_WORK)/handoff_sdc_$(2).log
endef

# One corner: the timing view, and the clock latency's section
define revision_corner
$$($(1)_OUT)/$(DESIGN)_$(3).lib: $$($(1)_WORK)/timing_model.sdc $$($(1)_FINAL) \
		$(call stamp,flow/timing_model.tcl $(LAYOUT_COMMON)) $(LAYOUT_SETTINGS)
	@mkdir -p $$(@D)
	HANDOFF_CORNER=$(2) $$($(1)_ENV) $$(LAYOUT) flow/timing_model.tcl 2>&1 | tee $$($(1)_WORK)/timing_model_$(2).log

$$($(1)_WORK)/clock_latency_$(2).txt: $$($(1)_FINAL) $(call stamp,flow/clock_latency.tcl $(LAYOUT_COMMON)) $(LAYOUT_SETTINGS)
	@mkdir -p $$(@D)
	CLOCK_LATENCY_CORNER=$(2) $$($(1)_ENV) $$(LAYOUT) flow/clock_latency.tcl 2>&1 | tee $$($(1)_WORK)/clock_latency_$(2).log
endef

add_revision = $(eval $(call revision,$(1),$(2),$(3))) \
	$(foreach mode,$(HANDOFF_MODES),$(eval $(call revision_sdc,$(1),$(mode)))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call revision_corner,$(1),$(call corner_name,$(corner)),$(call library_corner,$(corner)))))

$(call add_revision,base,$(RESULTS),10_fill)
$(call add_revision,eco,$(ECO_RESULTS),$(ECO_FINAL_STAGE))
# Revision 2's own stages run in a make of their own with RESULTS set to its folder, which then
# is the base's entry above
ifneq ($(RESULTS),$(REV2_RESULTS))
$(call add_revision,rev2,$(REV2_RESULTS),10_fill)
endif

# The read-back and latency checks must fail on bad inputs: a LEF pin of another name, a clock of
# another period, a SPEF net of another name, constraints without clocks, and a corner's table
# without its hclk section
TEST_HANDOFF := $(base_WORK)/bad
test-handoff-checks: $(base_VIEWS) $(base_WORK)/check_handoff.rpt $(base_OUT)/clock_latency.txt
	rm -rf $(TEST_HANDOFF) && mkdir -p $(TEST_HANDOFF)
	cp $(base_WORK)/sdc_*_slacks.txt $(base_WORK)/clock_latency_*.txt $(TEST_HANDOFF)/
	for file in $(notdir $(base_VIEWS)); do ln -s $(abspath $(base_OUT))/$$file $(TEST_HANDOFF)/$$file; done
	rm $(TEST_HANDOFF)/$(DESIGN).lef $(TEST_HANDOFF)/$(DESIGN)_func.sdc $(TEST_HANDOFF)/$(DESIGN)_slow.spef
	sed -e 's/^  PIN m_axis_tlast$$/  PIN m_axis_tlast_renamed/' -e 's/^  END m_axis_tlast$$/  END m_axis_tlast_renamed/' \
		$(base_OUT)/$(DESIGN).lef > $(TEST_HANDOFF)/$(DESIGN).lef
	sed 's/^create_clock -name clk -period [0-9.]*/create_clock -name clk -period 6.5/' $(base_OUT)/$(DESIGN)_func.sdc \
		> $(TEST_HANDOFF)/$(DESIGN)_func.sdc
	sed '0,/^\*1 \(.*\)$$/s//*1 \1_renamed/' $(base_OUT)/$(DESIGN)_slow.spef > $(TEST_HANDOFF)/$(DESIGN)_slow.spef
	! HANDOFF_CHECK=abstract HANDOFF_DIR=$(TEST_HANDOFF) HANDOFF_WORK=$(TEST_HANDOFF) $(LAYOUT) flow/check_handoff.tcl > $(TEST_HANDOFF)/abstract.log 2>&1
	grep -q '^FAIL slow_1p08V_125C: .*not in the LEF m_axis_tlast' $(TEST_HANDOFF)/check_abstract.rpt
	! HANDOFF_CHECK=func HANDOFF_DIR=$(TEST_HANDOFF) HANDOFF_WORK=$(TEST_HANDOFF) $(LAYOUT) flow/check_handoff.tcl > $(TEST_HANDOFF)/func.log 2>&1
	grep -q '^FAIL func: worst slacks' $(TEST_HANDOFF)/check_func.rpt
	! HANDOFF_CHECK=shift HANDOFF_DIR=$(TEST_HANDOFF) HANDOFF_WORK=$(TEST_HANDOFF) $(LAYOUT) flow/check_handoff.tcl > $(TEST_HANDOFF)/shift.log 2>&1
	grep -q '^FAIL slow: .* 1 warnings in reading it' $(TEST_HANDOFF)/check_shift.rpt
	@echo "test-handoff-checks: check_handoff fails on a renamed LEF pin, a clk period of 6.5 ns and a renamed SPEF net"
	! CLOCK_LATENCY_SDC=/dev/null CLOCK_LATENCY_CORNER=slow HANDOFF_WORK=$(TEST_HANDOFF) $(LAYOUT) flow/clock_latency.tcl \
		> $(TEST_HANDOFF)/latency_no_clocks.log 2>&1
	grep -q 'clock pins without an arrival' $(TEST_HANDOFF)/latency_no_clocks.log
	sed -i '/^hclk_registers /d' $(TEST_HANDOFF)/clock_latency_typ.txt
	! CLOCK_LATENCY_TABLE=$(TEST_HANDOFF)/clock_latency.txt HANDOFF_WORK=$(TEST_HANDOFF) $(LAYOUT) flow/clock_latency.tcl \
		> $(TEST_HANDOFF)/latency_table.log 2>&1
	grep -q 'typ: no section hclk_registers' $(TEST_HANDOFF)/latency_table.log
	@echo "test-handoff-checks: clock_latency fails on constraints without clocks and on a missing section"
