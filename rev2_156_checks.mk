# The speed grade's own checks, beside revision 2's. The hand-off views run in the speed grade's
# make, as its clock tree check does. The others run here on its results, through the settings
# overlay where they run a layout script.

SPEED_LAYOUT = RESULTS_DIR=$(RESULTS) THREADS=$(THREADS) tools/layout_overlay.sh
SPEED_NETLIST := $(SPEED_RESULTS)/final.v
SPEED_SIGNOFF := build/signoff/$(SPEED_DESIGN)

# Port traces of the final netlist at 6.993 ns, against revision 2's references
SPEED_NETLIST_TRACE := $(SPEED_RESULTS)/trace_netlist
SPEED_NETLIST_TRACE_TEST := $(SPEED_RESULTS)/trace_netlist_test
.PHONY: speed-trace-netlist test-speed-trace-netlist
speed-trace-netlist: $(SPEED_NETLIST)
	NETLIST=$< TRACE_BUILD=$(SPEED_NETLIST_TRACE) TREADY=high tests/trace/run.sh compare 1
	NETLIST=$< TRACE_BUILD=$(SPEED_NETLIST_TRACE) TRACE=tests/trace/reference_eco.trace tests/trace/run.sh compare 1

# The tap ring's gate with its enable tied high must differ from the reference
test-speed-trace-netlist: $(SPEED_NETLIST)
	rm -rf $(SPEED_NETLIST_TRACE_TEST)
	mkdir -p $(SPEED_NETLIST_TRACE_TEST)
	sed "/u_est\.u_cg_ring\.u_cell /,/\.GCLK(/ s/\.GATE([^)]*)/.GATE(1'b1)/" $< > $(SPEED_NETLIST_TRACE_TEST)/ring_open.v
	[ "$$(diff $< $(SPEED_NETLIST_TRACE_TEST)/ring_open.v | grep -c '^>')" = 1 ]
	! NETLIST=$(SPEED_NETLIST_TRACE_TEST)/ring_open.v TRACE_BUILD=$(SPEED_NETLIST_TRACE_TEST)/ring_open TREADY=high \
		tests/trace/run.sh compare 1 > $(SPEED_NETLIST_TRACE_TEST)/ring_open.log 2>&1
	grep -A2 '^TRACE MISMATCH' $(SPEED_NETLIST_TRACE_TEST)/ring_open.log
	@echo "test-speed-trace-netlist: the tap ring's gate held open differs from the reference"

# The clock tree check must fail on a reserve flip-flop moved below a clock gate. Before the move no
# reserve flip-flop sits below a gate, the SRAM branches' gates included, so exactly one counts, and
# it leaves every branch since the trellis gate hangs from the loop buffer.
SPEED_RESERVE_TEST := $(SPEED_RESULTS)/test_reserve_clock
SPEED_RESERVE_GATED := spare_reserve_1_6_sdfrbpq_1_0
.PHONY: test-speed-reserve-clock
test-speed-reserve-clock: private RESULTS = $(SPEED_RESERVE_TEST)
test-speed-reserve-clock: $(SPEED_RESULTS)/10_fill.odb
	rm -rf $(RESULTS)
	mkdir -p $(RESULTS)
	cp $< $(RESULTS)/
	SPARE_MUTATION=clock SPARE_CELLS=$(SPEED_RESERVE_GATED) $(SPEED_LAYOUT) flow/test_spares.tcl > $(RESULTS)/mutation.log 2>&1
	! SPARE_SETS=reserve $(SPEED_LAYOUT) flow/rev2/check_clock_tree.tcl > $(RESULTS)/check_clock_tree.log 2>&1
	grep -q '^PASS spare-clock ' $(RESULTS)/check_clock_tree.log
	grep -q '^FAIL spare-reserve 90 flip-flops, 1 below a clock gate, by branch .* none 1 ' $(RESULTS)/check_clock_tree.log
	@echo "test-speed-reserve-clock: spare-reserve fails on $(SPEED_RESERVE_GATED) below u_cg_trellis.u_cell"

# Clock schedule of the final layout: mean register arrival, SRAM clock pins against the latest
# sink, SRAM branches, the loop buffer and gates below gates
.PHONY: speed-check-clock-schedule test-speed-clock-schedule
speed-check-clock-schedule: private RESULTS = $(SPEED_RESULTS)
speed-check-clock-schedule: $(SPEED_RESULTS)/10_fill.odb
	@mkdir -p $(RESULTS)/logs
	$(SPEED_LAYOUT) flow/rev2_156/check_clock_schedule.tcl 2>&1 | tee $(RESULTS)/logs/check_clock_schedule.log

# The check must fail on a mean limit of 1.5 ns, far below the tree's, then on a copy with
# u_sbuf0's B_CLK on u_sbuf1's branch, u_vram0's gate on u_vram1's branch and the even phase gate
# below the select gate
SPEED_SCHEDULE_TEST := $(SPEED_RESULTS)/test_clock_schedule
SPEED_SCHEDULE_TEST_LIMIT := 1.500

# The copy's changes, a script that the test writes into its folder
define speed_schedule_mutation
source flow/rev2_156/config.tcl
source flow/procs.tcl
read_db $$results/$$final_stage.odb
set block [ord::get_db_block]
proc move {name pin net} {
    set inst [$$::block findInst $$name]
    set iterm [$$inst findITerm $$pin]
    foreach object [list $$inst [$$iterm getNet] $$net] {
        $$object setDoNotTouch 0
    }
    $$iterm disconnect
    $$iterm connect $$net
}
move u_sbuf0.u_macro B_CLK [$$block findNet clknet_branch_sram_sbuf1]
move u_cg_survivor0.u_cell CLK [$$block findNet clknet_branch_sram_vram1]
move u_cg_even.u_cell CLK [[[$$block findInst u_cg_select.u_cell] getFirstOutput] getNet]
write_db $$results/$$final_stage.odb
endef
test-speed-clock-schedule: private RESULTS = $(SPEED_SCHEDULE_TEST)
test-speed-clock-schedule: export SPEED_SCHEDULE_MUTATION = $(speed_schedule_mutation)
test-speed-clock-schedule: $(SPEED_RESULTS)/10_fill.odb
	rm -rf $(RESULTS)
	mkdir -p $(RESULTS)
	cp $< $(RESULTS)/
	! CLOCK_REGISTER_MEAN_LIMIT=$(SPEED_SCHEDULE_TEST_LIMIT) $(SPEED_LAYOUT) flow/rev2_156/check_clock_schedule.tcl \
		> $(RESULTS)/limit.log 2>&1
	grep -q '^FAIL mean-arrival .*(limit $(SPEED_SCHEDULE_TEST_LIMIT))' $(RESULTS)/limit.log
	printf '%s\n' "$$SPEED_SCHEDULE_MUTATION" > $(RESULTS)/mutation.tcl
	$(SPEED_LAYOUT) $(RESULTS)/mutation.tcl > $(RESULTS)/mutation.log 2>&1
	! $(SPEED_LAYOUT) flow/rev2_156/check_clock_schedule.tcl > $(RESULTS)/mutated.log 2>&1
	grep -q '^FAIL sram-branch .*u_sbuf0.u_macro/B_CLK on clknet_branch_sram_sbuf1' $(RESULTS)/mutated.log
	grep -q '^FAIL sram-branch .*64 of 64 pin flip-flops of vram0 not through u_cg_survivor0.u_cell' $(RESULTS)/mutated.log
	grep -q '^FAIL loop-buffer .*u_cg_even.u_cell from u_cg_select.u_cell' $(RESULTS)/mutated.log
	grep -q '^FAIL gate-nesting .*u_cg_even.u_cell below u_cg_select.u_cell' $(RESULTS)/mutated.log
	@echo "test-speed-clock-schedule: mean-arrival fails on a limit of $(SPEED_SCHEDULE_TEST_LIMIT) ns, sram-branch on an" \
	    "SRAM clock pin and a gate on another SRAM's branch, loop-buffer and gate-nesting on the even gate below the select gate"

# Worst slacks at the clock gates' enables, the SRAM inputs and the trellis loop, at the slow and
# fast corners in both modes, on the sign-off run's parasitics and the speed grade's constraints
.PHONY: speed-gate-timing
speed-gate-timing: private RESULTS = $(SPEED_RESULTS)
speed-gate-timing: $(SPEED_RESULTS)/10_fill.odb
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do for mode in func shift; do \
	    GATE_CORNER=$${corner%%:*} GATE_MODE=$$mode GATE_SPEF=$(SPEED_SIGNOFF)/parasitics/$${corner#*:}.spef \
	        $(SPEED_LAYOUT) flow/rev2/gate_timing.tcl | grep '^GATES'; \
	done; done | tee $(RESULTS)/gate_timing.txt
	[ "$$(grep -c '^GATES' $(RESULTS)/gate_timing.txt)" = 20 ]

# Power record from the speed grade's sign-off run, with revision 2's release 1.2 for the gates'
# load counts
SPEED_POWER := build/signoff/rev2_156_power
.PHONY: speed-power-record
speed-power-record: $(REV2_RESULTS)/step_r12/design.json $(SPEED_JSON)
	DESIGN=$(SPEED_JSON) DESIGN_R12=$(REV2_RESULTS)/step_r12/design.json \
		tests/power/record.sh $(SPEED_SIGNOFF) $(SPEED_NETLIST) $(SPEED_POWER)

# Hand-off views and clock insertion delay in build/handoff/vamos_mud_rev2_156, made by the base's
# rules in the speed grade's make, whose constraints they take
.PHONY: speed-handoff speed-clock-latency
speed-handoff: $(SPEED_JSON)
	$(SPEED_MAKE) handoff-base

speed-clock-latency: $(SPEED_JSON)
	$(SPEED_MAKE) clock-latency-base

# Pins of the final layout and the hand-off view against the pin table
SPEED_PIN_FILES ?= $(SPEED_RESULTS)/10_fill.def $(HANDOFF)/$(notdir $(SPEED_RESULTS))/$(DESIGN).lef
.PHONY: check-pins-speed
check-pins-speed:
	python3 flow/check_pins.py $(PIN_TABLE) $(SPEED_PIN_FILES)

# The routed layout with its clock gates and SRAM branches marked
SPEED_GATES_PICTURE := $(SPEED_RESULTS)/gates.png
.PHONY: picture-gates-speed
picture-gates-speed: $(SPEED_GATES_PICTURE)
$(SPEED_GATES_PICTURE): private RESULTS := $(SPEED_RESULTS)
$(SPEED_GATES_PICTURE): $(SPEED_RESULTS)/10_fill.odb flow/rev2_156/picture.tcl flow/rev2_156/picture.py \
		flow/rev2_156/config.tcl flow/rev2/picture.tcl flow/rev2/picture.py flow/rev2/config.tcl flow/picture.tcl \
		flow/picture.py flow/config.tcl
	@mkdir -p $(RESULTS)/logs
	PICTURE_STAGE=10_fill PICTURE_SHAPES=$(RESULTS)/gates_shapes.txt $(SPEED_LAYOUT) flow/rev2_156/picture.tcl 2>&1 \
		| tee $(RESULTS)/logs/picture_gates.log
	$(PYTHON) flow/rev2_156/picture.py $(RESULTS)/gates_shapes.txt $@ --width 1000
