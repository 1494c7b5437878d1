# The compact level's own checks, beside the speed grade's. They run on its results, through the
# level's settings overlay where they run a layout script.

COMPACT_LAYOUT = RESULTS_DIR=$(RESULTS) THREADS=$(THREADS) tools/layout_overlay_compact.sh
COMPACT_TOML := signoff/$(COMPACT_DESIGN).toml

# The sign-off command's early run on the placed DEF, as CI runs it on the new floorplan
.PHONY: compact-early
compact-early: $(COMPACT_JSON)
	$(COMPACT_MAKE) $(COMPACT_RESULTS)/placed.def
	signoff run $(COMPACT_TOML) --early $(COMPACT_RESULTS)/placed.def --out build/signoff/compact-early

COMPACT_NETLIST := $(COMPACT_RESULTS)/final.v
COMPACT_SIGNOFF := build/signoff/$(COMPACT_DESIGN)

# The floorplan check holds the level's own outline: it must fail on the speed grade's core and die
.PHONY: test-compact-check-floorplan
test-compact-check-floorplan: private RESULTS = $(COMPACT_RESULTS)
test-compact-check-floorplan: $(COMPACT_RESULTS)/placed.odb
	! FROZEN_CORE="2166.72 1360.80" FROZEN_DIE="2186.88 1383.48" $(COMPACT_LAYOUT) flow/check_floorplan.tcl \
		> $(COMPACT_RESULTS)/logs/test_check_floorplan.log 2>&1
	grep -q '^FAIL frozen_core' $(COMPACT_RESULTS)/logs/test_check_floorplan.log
	grep -q '^FAIL frozen_die' $(COMPACT_RESULTS)/logs/test_check_floorplan.log
	@echo "test-compact-check-floorplan: check_floorplan fails on the speed grade's outline (2166.72 x 1360.80 um core)"

# The clock places check must fail on a copy with the column's trunk buffer moved into u_wram1's
# keep-out, 5 um west of the macro
COMPACT_PLACES_TEST := $(COMPACT_RESULTS)/test_clock_places
define compact_places_mutation
source flow/rev2_156/config.tcl
source flow/procs.tcl
read_db $$results/$$final_stage.odb
set block [ord::get_db_block]
set macro [[$$block findInst {g_wram[1].u_wram.u_macro}] getBBox]
set inst [$$block findInst clock_trunk_column]
$$inst setPlacementStatus PLACED
$$inst setLocation [expr {[$$macro xMin] - [dbu 5.0] - [[$$inst getBBox] getDX]}] [$$macro yMin]
write_db $$results/$$final_stage.odb
endef
.PHONY: compact-check-clock-places test-compact-clock-places
compact-check-clock-places: private RESULTS = $(COMPACT_RESULTS)
compact-check-clock-places: $(COMPACT_RESULTS)/10_fill.odb
	@mkdir -p $(RESULTS)/logs
	$(COMPACT_LAYOUT) flow/compact/check_clock_places.tcl 2>&1 | tee $(RESULTS)/logs/check_clock_places.log

test-compact-clock-places: private RESULTS = $(COMPACT_PLACES_TEST)
test-compact-clock-places: export COMPACT_PLACES_MUTATION = $(compact_places_mutation)
test-compact-clock-places: $(COMPACT_RESULTS)/10_fill.odb
	rm -rf $(RESULTS)
	mkdir -p $(RESULTS)
	cp $< $(RESULTS)/
	$(COMPACT_LAYOUT) flow/compact/check_clock_places.tcl > $(RESULTS)/original.log 2>&1
	printf '%s\n' "$$COMPACT_PLACES_MUTATION" > $(RESULTS)/mutation.tcl
	$(COMPACT_LAYOUT) $(RESULTS)/mutation.tcl > $(RESULTS)/mutation.log 2>&1
	! $(COMPACT_LAYOUT) flow/compact/check_clock_places.tcl > $(RESULTS)/mutated.log 2>&1
	grep -q '^FAIL clock-places .* 1 inside a macro or its 10.0 um keep-out: clock_trunk_column at .* in g_wram\[1\].u_wram.u_macro' \
		$(RESULTS)/mutated.log
	@echo "test-compact-clock-places: clock-places passes on the final layout and fails on the column's trunk buffer in u_wram1's keep-out"

# Port traces of the final netlist at 6.993 ns, against revision 2's references, and the test
# that a netlist with the tap ring's gate held open differs
COMPACT_NETLIST_TRACE := $(COMPACT_RESULTS)/trace_netlist
COMPACT_NETLIST_TRACE_TEST := $(COMPACT_RESULTS)/trace_netlist_test
.PHONY: compact-trace-netlist test-compact-trace-netlist
compact-trace-netlist: $(COMPACT_NETLIST)
	NETLIST=$< TRACE_BUILD=$(COMPACT_NETLIST_TRACE) TREADY=high tests/trace/run.sh compare 1
	NETLIST=$< TRACE_BUILD=$(COMPACT_NETLIST_TRACE) TRACE=tests/trace/reference_eco.trace tests/trace/run.sh compare 1

test-compact-trace-netlist: $(COMPACT_NETLIST)
	rm -rf $(COMPACT_NETLIST_TRACE_TEST)
	mkdir -p $(COMPACT_NETLIST_TRACE_TEST)
	sed "/u_est\.u_cg_ring\.u_cell /,/\.GCLK(/ s/\.GATE([^)]*)/.GATE(1'b1)/" $< > $(COMPACT_NETLIST_TRACE_TEST)/ring_open.v
	[ "$$(diff $< $(COMPACT_NETLIST_TRACE_TEST)/ring_open.v | grep -c '^>')" = 1 ]
	! NETLIST=$(COMPACT_NETLIST_TRACE_TEST)/ring_open.v TRACE_BUILD=$(COMPACT_NETLIST_TRACE_TEST)/ring_open TREADY=high \
		tests/trace/run.sh compare 1 > $(COMPACT_NETLIST_TRACE_TEST)/ring_open.log 2>&1
	grep -A2 '^TRACE MISMATCH' $(COMPACT_NETLIST_TRACE_TEST)/ring_open.log
	@echo "test-compact-trace-netlist: the tap ring's gate held open differs from the reference"

# The clock tree check must fail on a reserve flip-flop moved below the trellis gate
COMPACT_RESERVE_TEST := $(COMPACT_RESULTS)/test_reserve_clock
COMPACT_RESERVE_GATED := spare_reserve_4_5_sdfrbpq_1_0
.PHONY: test-compact-reserve-clock
test-compact-reserve-clock: private RESULTS = $(COMPACT_RESERVE_TEST)
test-compact-reserve-clock: $(COMPACT_RESULTS)/10_fill.odb
	rm -rf $(RESULTS)
	mkdir -p $(RESULTS)
	cp $< $(RESULTS)/
	SPARE_MUTATION=clock SPARE_CELLS=$(COMPACT_RESERVE_GATED) $(COMPACT_LAYOUT) flow/test_spares.tcl > $(RESULTS)/mutation.log 2>&1
	! SPARE_SETS=reserve $(COMPACT_LAYOUT) flow/rev2/check_clock_tree.tcl > $(RESULTS)/check_clock_tree.log 2>&1
	grep -q '^PASS spare-clock ' $(RESULTS)/check_clock_tree.log
	grep -q '^FAIL spare-reserve [0-9]* flip-flops, 1 below a clock gate, by branch .* none 1 ' $(RESULTS)/check_clock_tree.log
	@echo "test-compact-reserve-clock: spare-reserve fails on $(COMPACT_RESERVE_GATED) below u_cg_trellis.u_cell"

# Clock schedule of the final layout, the speed grade's check in the level's settings, and its test
COMPACT_SCHEDULE_TEST := $(COMPACT_RESULTS)/test_clock_schedule
.PHONY: compact-check-clock-schedule test-compact-clock-schedule
compact-check-clock-schedule: private RESULTS = $(COMPACT_RESULTS)
compact-check-clock-schedule: $(COMPACT_RESULTS)/10_fill.odb
	@mkdir -p $(RESULTS)/logs
	$(COMPACT_LAYOUT) flow/rev2_156/check_clock_schedule.tcl 2>&1 | tee $(RESULTS)/logs/check_clock_schedule.log

test-compact-clock-schedule: private RESULTS = $(COMPACT_SCHEDULE_TEST)
test-compact-clock-schedule: export SPEED_SCHEDULE_MUTATION = $(speed_schedule_mutation)
test-compact-clock-schedule: $(COMPACT_RESULTS)/10_fill.odb
	rm -rf $(RESULTS)
	mkdir -p $(RESULTS)
	cp $< $(RESULTS)/
	! CLOCK_REGISTER_MEAN_LIMIT=$(SPEED_SCHEDULE_TEST_LIMIT) $(COMPACT_LAYOUT) flow/rev2_156/check_clock_schedule.tcl \
		> $(RESULTS)/limit.log 2>&1
	grep -q '^FAIL mean-arrival .*(limit $(SPEED_SCHEDULE_TEST_LIMIT))' $(RESULTS)/limit.log
	printf '%s\n' "$$SPEED_SCHEDULE_MUTATION" > $(RESULTS)/mutation.tcl
	$(COMPACT_LAYOUT) $(RESULTS)/mutation.tcl > $(RESULTS)/mutation.log 2>&1
	! $(COMPACT_LAYOUT) flow/rev2_156/check_clock_schedule.tcl > $(RESULTS)/mutated.log 2>&1
	grep -q '^FAIL sram-branch .*u_sbuf0.u_macro/B_CLK on clknet_branch_sram_sbuf1' $(RESULTS)/mutated.log
	grep -q '^FAIL sram-branch .*64 of 64 pin flip-flops of vram0 not through u_cg_survivor0.u_cell' $(RESULTS)/mutated.log
	grep -q '^FAIL loop-buffer .*u_cg_even.u_cell from u_cg_select.u_cell' $(RESULTS)/mutated.log
	grep -q '^FAIL gate-nesting .*u_cg_even.u_cell below u_cg_select.u_cell' $(RESULTS)/mutated.log
	@echo "test-compact-clock-schedule: mean-arrival fails on a limit of $(SPEED_SCHEDULE_TEST_LIMIT) ns, sram-branch on an" \
	    "SRAM clock pin and a gate on another SRAM's branch, loop-buffer and gate-nesting on the even gate below the select gate"

# Worst slacks at the clock gates' enables, the SRAM inputs and the trellis loop, at the slow and
# fast corners in both modes, on the level's sign-off parasitics
.PHONY: compact-gate-timing
compact-gate-timing: private RESULTS = $(COMPACT_RESULTS)
compact-gate-timing: $(COMPACT_RESULTS)/10_fill.odb
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do for mode in func shift; do \
	    GATE_CORNER=$${corner%%:*} GATE_MODE=$$mode GATE_SPEF=$(COMPACT_SIGNOFF)/parasitics/$${corner#*:}.spef \
	        $(COMPACT_LAYOUT) flow/rev2/gate_timing.tcl | grep '^GATES'; \
	done; done | tee $(RESULTS)/gate_timing.txt
	[ "$$(grep -c '^GATES' $(RESULTS)/gate_timing.txt)" = 20 ]

# Setup by class of start and end register, on the level's sign-off parasitics, the speed grade's
# analysis in the level's settings
.PHONY: compact-analysis
compact-analysis: private RESULTS = $(COMPACT_RESULTS)
compact-analysis: $(COMPACT_RESULTS)/10_fill.odb
	ANALYSIS_SPEF=$(COMPACT_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(COMPACT_LAYOUT) flow/rev2_156/analysis.tcl \
		2>&1 | tee $(RESULTS)/logs/analysis.log

# Power record from the level's sign-off run, with revision 2's release 1.2 for the gates' load counts
COMPACT_POWER := build/signoff/compact_power
.PHONY: compact-power-record
compact-power-record: $(REV2_RESULTS)/step_r12/design.json $(COMPACT_JSON)
	DESIGN=$(COMPACT_JSON) DESIGN_R12=$(REV2_RESULTS)/step_r12/design.json \
		tests/power/record.sh $(COMPACT_SIGNOFF) $(COMPACT_NETLIST) $(COMPACT_POWER)

# Scan shift through every chain of the final netlist
.PHONY: compact-scan
compact-scan: $(COMPACT_NETLIST)
	tests/scan/run.sh $(COMPACT_NETLIST) $(COMPACT_RESULTS)/scan

# Hand-off views and clock insertion delay in build/handoff/vamos_mud_rev2_156_compact, made by the
# base's rules in the level's make
.PHONY: compact-handoff compact-clock-latency
compact-handoff: $(COMPACT_JSON)
	$(COMPACT_MAKE) handoff-base

compact-clock-latency: $(COMPACT_JSON)
	$(COMPACT_MAKE) clock-latency-base

# Pins of the final layout and the hand-off view against the level's pin table
COMPACT_PIN_FILES ?= $(COMPACT_RESULTS)/10_fill.def $(HANDOFF)/$(notdir $(COMPACT_RESULTS))/$(DESIGN).lef
.PHONY: check-pins-compact
check-pins-compact:
	python3 flow/check_pins.py $(COMPACT_PINS) $(COMPACT_PIN_FILES)

# The placed layout with the global route's congestion, and the routed layout with its clock gates
# and SRAM branches marked
COMPACT_GATES_PICTURE := $(COMPACT_RESULTS)/gates.png
.PHONY: picture-gates-compact
picture-gates-compact: $(COMPACT_GATES_PICTURE)
$(COMPACT_GATES_PICTURE): private RESULTS := $(COMPACT_RESULTS)
$(COMPACT_GATES_PICTURE): $(COMPACT_RESULTS)/10_fill.odb flow/rev2_156/picture.tcl flow/rev2_156/picture.py \
		flow/compact/config.tcl flow/rev2_156/config.tcl flow/rev2/picture.tcl flow/rev2/picture.py flow/rev2/config.tcl \
		flow/picture.tcl flow/picture.py flow/config.tcl
	@mkdir -p $(RESULTS)/logs
	PICTURE_STAGE=10_fill PICTURE_SHAPES=$(RESULTS)/gates_shapes.txt $(COMPACT_LAYOUT) flow/rev2_156/picture.tcl 2>&1 \
		| tee $(RESULTS)/logs/picture_gates.log
	$(PYTHON) flow/rev2_156/picture.py $(RESULTS)/gates_shapes.txt $@ --width 1000

# The placed layout with the global route's congestion report drawn over it
COMPACT_CONGESTION_PICTURE := $(COMPACT_RESULTS)/congestion.png
.PHONY: picture-congestion-compact
picture-congestion-compact: $(COMPACT_JSON)
	$(COMPACT_MAKE) $(COMPACT_RESULTS)/placed.png $(COMPACT_RESULTS)/6_global_route.odb
	$(PYTHON) flow/compact/congestion.py $(COMPACT_RESULTS)/placed_shapes.txt \
		$(COMPACT_RESULTS)/global_route_congestion.rpt $(COMPACT_CONGESTION_PICTURE)

# Power with revision 2's per-burst choice of the offsets on (OFFSET_MODE 1): the sign-off
# command's power check alone, on the locked bench's workload run at +offsets=choice, then the
# project's power record on that run. A measurement beside the release run; each has its own folder.
.PHONY: compact-choice-power speed-choice-power
compact-choice-power: $(REV2_RESULTS)/step_r12/design.json $(COMPACT_JSON)
	signoff run tests/power/compact_choice.toml --only power --out build/signoff/compact_choice
	DESIGN=$(COMPACT_JSON) DESIGN_R12=$(REV2_RESULTS)/step_r12/design.json \
		tests/power/record.sh build/signoff/compact_choice $(COMPACT_NETLIST) build/signoff/compact_choice_power

speed-choice-power: $(REV2_RESULTS)/step_r12/design.json $(SPEED_JSON)
	signoff run tests/power/speed_choice.toml --only power --out build/signoff/speed_choice
	DESIGN=$(SPEED_JSON) DESIGN_R12=$(REV2_RESULTS)/step_r12/design.json \
		tests/power/record.sh build/signoff/speed_choice $(SPEED_NETLIST) build/signoff/speed_choice_power
