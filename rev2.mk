# Revision 2: the ECO revision's RTL and bench with the patches of rev2/ on top, applied to a
# copy, and a full implementation of its own from synthesis to GDS with the base's scripts and
# settings. Release 1.0's files stay as they are.

REV2_DESIGN := $(DESIGN)_rev2
REV2_RESULTS := build/$(REV2_DESIGN)
REV2_SRC := $(REV2_RESULTS)/src
REV2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard rev2/*.patch))
REV2_JSON := $(REV2_RESULTS)/design.json
REV2_STAMPS := $(REV2_RESULTS)/stamps
rev2_stamp = $(addprefix $(REV2_STAMPS)/,$(addsuffix .sha,$(1)))
$(REV2_STAMPS)/%.sha: %
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: rev2-source rev2-bench rev2-trace eco-trace-record rev2-scan rev2-xcheck

rev2-source: $(REV2_JSON)

# The patches may add RTL files, which they list in the copy's description
$(REV2_JSON): $(call rev2_stamp,design.json $(RTL_FILES) tb/vamos_mud_tb.sv $(REV2_PATCHES))
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp --parents design.json $(RTL_FILES) tb/vamos_mud_tb.sv $(REV2_SRC)/
	for patch in $(REV2_PATCHES); do patch -d $(REV2_SRC) -p1 --no-backup-if-mismatch --forward < $$patch; done
	python3 -c 'import json, sys; \
	    src = sys.argv[2]; design = json.load(open(sys.argv[1])); \
	    design["files"] = [src + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [src + "/" + name for name in design["bench"]["files"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(REV2_SRC)/design.json $(REV2_SRC) $@

# The description's twelve runs, then the runs that the sign-off configuration adds as an extra bench
REV2_EXTRA_RUNS := "+test=gain" "+test=reset_both +seed=1" "+test=reset_both +seed=5" "+test=stalls +seed=2" \
	"+test=stalls +seed=3" "+test=choice_reset_core" "+test=choice_reset_fabric" \
	"+test=offsets_timing" "+test=held_taps" "+test=choice_gain"
rev2-bench: $(REV2_JSON)
	DESIGN_JSON=$(REV2_JSON) BENCH_BUILD=$(REV2_RESULTS)/bench tb/run.sh
	for run in $(REV2_EXTRA_RUNS); do \
	    log=$(REV2_RESULTS)/bench/extra_$$(echo "$$run" | tr -d '+' | tr ' =' ',_').log; \
	    timeout 400 $(REV2_RESULTS)/bench/obj/vamos_mud_tb $$run +period_ns=6.993 > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "$$run pass"; else echo "$$run FAIL, see $$log"; exit 1; fi; \
	done

# With TREADY high the trace equals the first passing RTL's, and under stalls the ECO revision's
rev2-trace: $(REV2_JSON)
	DESIGN_JSON=$(REV2_JSON) TRACE_BUILD=$(REV2_RESULTS)/trace TREADY=high tests/trace/run.sh compare 1
	DESIGN_JSON=$(REV2_JSON) TRACE_BUILD=$(REV2_RESULTS)/trace TRACE=tests/trace/reference_eco.trace \
		tests/trace/run.sh compare 1

# The ECO revision's trace under stalls, recorded from its patched RTL
eco-trace-record: $(ECO_JSON)
	DESIGN_JSON=$(ECO_JSON) TRACE_BUILD=$(ECO_RESULTS)/trace TRACE=tests/trace/reference_eco.trace \
		tests/trace/run.sh record 1
	sed -i '1a # recorded by make eco-trace-record from the ECO revision of release 1.0 (eco/rtl.patch on the frozen RTL), with the current stimulus and its TREADY stalls' \
		tests/trace/reference_eco.trace

# Layout: the base's stages and checks on revision 2's RTL, in its own results folder. Each
# target below runs the base's target of the same name there, for example make rev2-gds. The
# floorplan places its pins from the pin table, as the base's does.
rev2_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REV2_JSON))
REV2_MAKE = $(MAKE) SPARE_SETS=reserve RESULTS=$(REV2_RESULTS) RTL_FILES="$(rev2_files)"
REV2_TARGETS := synth place gds check-floorplan check-clock-tree equivalence equivalence-final early picture
.PHONY: $(addprefix rev2-,$(REV2_TARGETS))
$(addprefix rev2-,$(REV2_TARGETS)): rev2-%: $(REV2_JSON)
	$(REV2_MAKE) $*
rev2-final: rev2-gds

# Scan shift through every chain, and the four-state check on the revision's RTL and SRAM wrappers
rev2-scan: rev2-gds
	tests/scan/run.sh $(REV2_RESULTS)/final.v $(REV2_RESULTS)/scan

rev2-xcheck: $(REV2_JSON)
	tools/xcheck.sh $$(python3 -c 'import json, sys; print(" ".join(name for name in json.load(open(sys.argv[1]))["files"] \
	    if "/rtl/vamos_" in name or "/rtl/sram_" in name))' $(REV2_JSON))

# Revision 2's clock tree takes its gates from a configuration of its own, so that the scripts and
# settings of the base and the ECO revision stay as released
ifeq ($(RESULTS),$(REV2_RESULTS))
$(RESULTS)/5_1_clock_tree.odb: $(call stamp,flow/rev2/clock_tree.tcl flow/rev2/config.tcl)
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/rev2/clock_tree.tcl 2>&1 | tee $(LOGS)/5_1_clock_tree.log

check-clock-tree: $(call stamp,$(RESULTS)/10_fill.odb flow/rev2/check_clock_tree.tcl flow/rev2/config.tcl $(LAYOUT_COMMON))
	$(LAYOUT) flow/rev2/check_clock_tree.tcl 2>&1 | tee $(LOGS)/check_clock_tree.log
endif

# Revision 2's RTL at each step of its power release, for the proofs: release 1.2's (rev2/rtl.patch),
# then with the clock gates (rev2/rtl_gating.patch), and the whole revision in $(REV2_SRC)
REV2_STEP_PATCHES_r12 := $(ECO_PATCHES) rev2/rtl.patch rev2/tb.patch
REV2_STEP_PATCHES_gating := $(REV2_STEP_PATCHES_r12) rev2/rtl_gating.patch
$(REV2_RESULTS)/step_%/design.json: $(call rev2_stamp,design.json $(RTL_FILES) tb/vamos_mud_tb.sv $(REV2_PATCHES))
	rm -rf $(@D)
	mkdir -p $(@D)/src
	cp --parents design.json $(RTL_FILES) tb/vamos_mud_tb.sv $(@D)/src/
	for patch in $(REV2_STEP_PATCHES_$*); do patch -d $(@D)/src -p1 --no-backup-if-mismatch --forward < $$patch; done
	python3 -c 'import json, sys; \
	    src = sys.argv[2]; design = json.load(open(sys.argv[1])); \
	    design["files"] = [src + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [src + "/" + name for name in design["bench"]["files"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(@D)/src/design.json $(@D)/src $@

# Port traces of the final netlist: with TREADY high against the first passing RTL's trace, and
# under stalls against the ECO revision's, as revision 2's RTL gives them
REV2_NETLIST := $(REV2_RESULTS)/final.v
REV2_NETLIST_TRACE := $(REV2_RESULTS)/trace_netlist
REV2_NETLIST_TRACE_TEST := $(REV2_RESULTS)/trace_netlist_test
.PHONY: rev2-trace-netlist test-rev2-trace-netlist
rev2-trace-netlist: $(REV2_NETLIST)
	NETLIST=$< TRACE_BUILD=$(REV2_NETLIST_TRACE) TREADY=high tests/trace/run.sh compare 1
	NETLIST=$< TRACE_BUILD=$(REV2_NETLIST_TRACE) TRACE=tests/trace/reference_eco.trace tests/trace/run.sh compare 1

# With the enable multiplexers gone, a gate held open changes what the registers below it hold:
# the tap ring's gate with its enable tied high must differ from the reference
test-rev2-trace-netlist: $(REV2_NETLIST)
	rm -rf $(REV2_NETLIST_TRACE_TEST)
	mkdir -p $(REV2_NETLIST_TRACE_TEST)
	sed "/u_est\.u_cg_ring\.u_cell /,/\.GCLK(/ s/\.GATE([^)]*)/.GATE(1'b1)/" $< > $(REV2_NETLIST_TRACE_TEST)/ring_open.v
	[ "$$(diff $< $(REV2_NETLIST_TRACE_TEST)/ring_open.v | grep -c '^>')" = 1 ]
	! NETLIST=$(REV2_NETLIST_TRACE_TEST)/ring_open.v TRACE_BUILD=$(REV2_NETLIST_TRACE_TEST)/ring_open TREADY=high \
		tests/trace/run.sh compare 1 > $(REV2_NETLIST_TRACE_TEST)/ring_open.log 2>&1
	grep -A2 '^TRACE MISMATCH' $(REV2_NETLIST_TRACE_TEST)/ring_open.log
	@echo "test-rev2-trace-netlist: the tap ring's gate held open differs from the reference"

# The clock tree check must fail on a reserve flip-flop moved below a clock gate
REV2_RESERVE_TEST := $(REV2_RESULTS)/test_reserve_clock
REV2_RESERVE_GATED := spare_reserve_1_6_sdfrbpq_1_0
.PHONY: test-rev2-reserve-clock
test-rev2-reserve-clock: private RESULTS = $(REV2_RESERVE_TEST)
test-rev2-reserve-clock: $(REV2_RESULTS)/10_fill.odb
	rm -rf $(RESULTS)
	mkdir -p $(RESULTS)
	cp $< $(RESULTS)/
	SPARE_MUTATION=clock SPARE_CELLS=$(REV2_RESERVE_GATED) $(LAYOUT) flow/test_spares.tcl > $(RESULTS)/mutation.log 2>&1
	! SPARE_SETS=reserve $(LAYOUT) flow/rev2/check_clock_tree.tcl > $(RESULTS)/check_clock_tree.log 2>&1
	grep -q '^PASS spare-clock ' $(RESULTS)/check_clock_tree.log
	grep -q '^FAIL spare-reserve 90 flip-flops, 1 below a clock gate' $(RESULTS)/check_clock_tree.log
	@echo "test-rev2-reserve-clock: spare-reserve fails on $(REV2_RESERVE_GATED) below u_cg_trellis.u_cell"

# Revision 2's routed layout with its clock gates marked, from the base's picture and the gate
# list of its own configuration
REV2_GATES_PICTURE := $(REV2_RESULTS)/gates.png
.PHONY: picture-gates-rev2
picture-gates-rev2: $(REV2_GATES_PICTURE)
$(REV2_GATES_PICTURE): private RESULTS := $(REV2_RESULTS)
$(REV2_GATES_PICTURE): $(call rev2_stamp,$(REV2_RESULTS)/10_fill.odb flow/rev2/picture.tcl flow/rev2/config.tcl \
		flow/picture.tcl $(LAYOUT_COMMON)) flow/rev2/picture.py flow/picture.py
	@mkdir -p $(REV2_RESULTS)/logs
	PICTURE_STAGE=10_fill PICTURE_SHAPES=$(REV2_RESULTS)/gates_shapes.txt $(LAYOUT) flow/rev2/picture.tcl 2>&1 \
		| tee $(REV2_RESULTS)/logs/picture_gates.log
	$(PYTHON) flow/rev2/picture.py $(REV2_RESULTS)/gates_shapes.txt $@ --width 1000

# Proofs of the power release: the gating against release 1.2's revision 2 at every output and
# register, the gates taken as enables and the resets free; the holds against the gating at the
# outputs from reset. Each passes only on a proof, never on an undecided run.
REV2_PROOFS := $(REV2_RESULTS)/proofs
.PHONY: rev2-gating-proof rev2-hold-proof test-rev2-gating-proof
rev2-gating-proof: $(REV2_RESULTS)/step_r12/design.json $(REV2_RESULTS)/step_gating/design.json
	THREADS=$(THREADS) $(PROVE_REV2) gating $^ $(REV2_PROOFS)/gating

# The hold proof reads each SRAM through a model of its read register, so that a word read stays
# at the macro's output until the next read. It stops after 50 minutes without an answer.
REV2_HOLD_BUDGET := 3000
rev2-hold-proof: $(REV2_RESULTS)/step_gating/design.json $(REV2_JSON)
	THREADS=$(THREADS) BUDGET=$(REV2_HOLD_BUDGET) $(PROVE_REV2) hold $^ $(REV2_PROOFS)/hold

# The hold proof must end NOT-EQUIVALENT on weight SRAM 0's pin flip-flops loaded at the read's own
# edge, where the macro still gives the word of the read before
.PHONY: test-rev2-hold-proof
test-rev2-hold-proof: $(REV2_RESULTS)/step_gating/design.json $(REV2_JSON)
	THREADS=$(THREADS) BUDGET=$(REV2_HOLD_BUDGET) $(TEST_PROVE_REV2) hold $^ $(REV2_PROOFS)/hold_test

# The gating proof must not pass the tap ring's gate opened in more cycles than its enable: it must
# end without a proof and name the ring's registers among the points that differ
test-rev2-gating-proof: $(REV2_RESULTS)/step_r12/design.json $(REV2_RESULTS)/step_gating/design.json
	THREADS=$(THREADS) $(TEST_PROVE_REV2) $^ $(REV2_PROOFS)/test

# Revision 2's power record from its sign-off run: power by unit and gate, each gate's open cycles
# beside its group's load cycles in release 1.2
.PHONY: rev2-power-record
rev2-power-record: $(REV2_RESULTS)/step_r12/design.json $(REV2_JSON)
	tests/power/record.sh build/signoff/vamos_mud_rev2 $(REV2_RESULTS)/final.v build/signoff/rev2_power

# Worst slacks at the clock gates' enables, the SRAM inputs and the trellis loop, at the slow and
# fast corners in both modes, on the sign-off run's parasitics
REV2_SIGNOFF_SPEF := build/signoff/vamos_mud_rev2/parasitics
.PHONY: rev2-gate-timing
rev2-gate-timing: $(REV2_RESULTS)/10_fill.odb
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do for mode in func shift; do \
	    GATE_CORNER=$${corner%%:*} GATE_MODE=$$mode GATE_SPEF=$(REV2_SIGNOFF_SPEF)/$${corner#*:}.spef \
	        RESULTS_DIR=$(REV2_RESULTS) $(LAYOUT_TOOL) -no_splash -exit -threads $(THREADS) flow/rev2/gate_timing.tcl \
	        | grep '^GATES'; \
	done; done | tee $(REV2_RESULTS)/gate_timing.txt
	[ "$$(grep -c '^GATES' $(REV2_RESULTS)/gate_timing.txt)" = 20 ]

# The holds against the gating step in the bench's workload, stalls and AHB runs. The registers
# below the hold gates may differ and the run lists the cycles in which they do, but the SRAM
# accesses and output ports must be equal in every cycle. The comparison must fail on two bad
# candidates in the failure test.
REV2_HOLD_DIFF ?= $(REV2_RESULTS)/hold_diff
.PHONY: rev2-hold-diff test-rev2-hold-diff
rev2-hold-diff: $(REV2_RESULTS)/step_gating/design.json $(REV2_JSON)
	tests/holds/run.sh $^ $(REV2_HOLD_DIFF)

test-rev2-hold-diff: $(REV2_RESULTS)/step_gating/design.json $(REV2_JSON)
	tests/holds/test_failures.sh $^ $(REV2_HOLD_DIFF)_test
