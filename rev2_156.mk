# The 156 MHz speed grade (vamos_mud_rev2_156): revision 2's RTL, unchanged, in a copy of its own,
# laid out by the block's stage scripts under the speed grade's settings (flow/rev2_156/config.tcl)
# and constraints. The copy takes revision 2's patches; SPEED_PATCHES would add any patch in a
# folder rev2_156/ on top, but the speed grade needed none, so no such folder exists. Nothing here
# changes what the released levels read.

SPEED_DESIGN := $(DESIGN)_rev2_156
SPEED_RESULTS := build/$(SPEED_DESIGN)
SPEED_SRC := $(SPEED_RESULTS)/src
SPEED_PATCHES := $(REV2_PATCHES) $(sort $(wildcard rev2_156/*.patch))
SPEED_JSON := $(SPEED_RESULTS)/design.json
SPEED_SDC := constraints/$(SPEED_DESIGN).sdc
SPEED_PERIOD := 6.410
SPEED_STAMPS := $(SPEED_RESULTS)/stamps
speed_stamp = $(addprefix $(SPEED_STAMPS)/,$(addsuffix .sha,$(1)))
$(SPEED_STAMPS)/%.sha: %
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: speed-source speed-bench speed-trace

speed-source: $(SPEED_JSON)

# The description names the copy's files, the speed grade's constraints and clk at 6.410 ns
$(SPEED_JSON): $(call speed_stamp,design.json $(RTL_FILES) tb/vamos_mud_tb.sv $(SPEED_PATCHES))
	rm -rf $(SPEED_SRC)
	mkdir -p $(SPEED_SRC)
	cp --parents design.json $(RTL_FILES) tb/vamos_mud_tb.sv $(SPEED_SRC)/
	for patch in $(SPEED_PATCHES); do patch -d $(SPEED_SRC) -p1 --no-backup-if-mismatch --forward < $$patch; done
	python3 -c 'import json, sys; \
	    src, sdc, period = sys.argv[2:5]; design = json.load(open(sys.argv[1])); \
	    design["files"] = [src + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [src + "/" + name for name in design["bench"]["files"]]; \
	    clock = next(clock for clock in design["clocks"] if clock["port"] == "clk"); \
	    clock["period_ns"] = clock["target_ns"] = float(period); \
	    design["flow"]["sdc"] = [sdc]; \
	    json.dump(design, open(sys.argv[5], "w"), indent=2)' \
	    $(SPEED_SRC)/design.json $(SPEED_SRC) $(SPEED_SDC) $(SPEED_PERIOD) $@

# The bench's script builds the bench and runs it at 6.993 ns; every run of the description and
# revision 2's extra runs then run again at 6.410 ns
speed-bench: $(SPEED_JSON)
	DESIGN_JSON=$(SPEED_JSON) BENCH_BUILD=$(SPEED_RESULTS)/bench tb/run.sh
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SPEED_JSON) \
	    > $(SPEED_RESULTS)/bench/runs.txt
	for run in $(REV2_EXTRA_RUNS); do echo "$$run" >> $(SPEED_RESULTS)/bench/runs.txt; done
	while read -r run; do \
	    log=$(SPEED_RESULTS)/bench/speed_$$(echo "$$run" | tr -d '+' | tr ' =' ',_').log; \
	    timeout 400 $(SPEED_RESULTS)/bench/obj/vamos_mud_tb $$run +period_ns=$(SPEED_PERIOD) > $$log 2>&1 || true; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "$$run pass at $(SPEED_PERIOD) ns"; else echo "$$run FAIL at $(SPEED_PERIOD) ns, see $$log"; exit 1; fi; \
	done < $(SPEED_RESULTS)/bench/runs.txt

# The trace harness runs at 6.993 ns: the speed grade's RTL must give revision 2's port traces,
# with TREADY high against the first passing RTL's and under stalls against the ECO revision's
speed-trace: $(SPEED_JSON)
	DESIGN_JSON=$(SPEED_JSON) TRACE_BUILD=$(SPEED_RESULTS)/trace TREADY=high tests/trace/run.sh compare 1
	DESIGN_JSON=$(SPEED_JSON) TRACE_BUILD=$(SPEED_RESULTS)/trace TRACE=tests/trace/reference_eco.trace \
		tests/trace/run.sh compare 1

# Layout: each target below runs the base's target of the same name in the speed grade's folder,
# for example make speed-gds
speed_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SPEED_JSON))
SPEED_MAKE = $(MAKE) SPARE_SETS=reserve RESULTS=$(SPEED_RESULTS) RTL_FILES="$(speed_files)" SDC=$(SPEED_SDC)
SPEED_TARGETS := synth place gds check-floorplan check-clock-tree equivalence equivalence-final early picture
.PHONY: $(addprefix speed-,$(SPEED_TARGETS))
$(addprefix speed-,$(SPEED_TARGETS)): speed-%: $(SPEED_JSON)
	$(SPEED_MAKE) $*

# Scan shift through every chain, and the four-state check on the RTL and SRAM wrappers
.PHONY: speed-scan speed-xcheck
speed-scan: speed-gds
	tests/scan/run.sh $(SPEED_RESULTS)/final.v $(SPEED_RESULTS)/scan

speed-xcheck: $(SPEED_JSON)
	tools/xcheck.sh $$(python3 -c 'import json, sys; print(" ".join(name for name in json.load(open(sys.argv[1]))["files"] \
	    if "/rtl/vamos_" in name or "/rtl/sram_" in name))' $(SPEED_JSON))

# Stages of the speed grade: every script that the block's make rules run with $(LAYOUT) reads our
# settings on top of the block's, so the stages, checks, pictures and hand-off views of the base's
# rules serve the speed grade in its own folder. Each stage also depends on our settings.
ifeq ($(RESULTS),$(SPEED_RESULTS))
LAYOUT = RESULTS_DIR=$(RESULTS) THREADS=$(THREADS) tools/layout_overlay.sh
SPEED_COMMON := flow/rev2/config.tcl flow/rev2_156/config.tcl flow/rev2_156/stage.tcl tools/layout_overlay.sh
SPEED_STAGES := 1_floorplan 2_scan_swap 3_pdn 3_1_spares 4_1_global_place 4_2_scan_stitch placed 5_1_clock_tree \
	5_2_cts_repair 6_global_route 7_detailed_route 8_antenna 9_eco 10_fill
$(foreach stage,$(SPEED_STAGES),$(eval $(RESULTS)/$(stage).odb: $(call stamp,$(SPEED_COMMON))))

# The speed grade's own clock tree: SRAM branches and the loop buffer
$(RESULTS)/5_1_clock_tree.odb: $(call stamp,flow/rev2_156/clock_tree.tcl)
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/rev2_156/clock_tree.tcl 2>&1 | tee $(LOGS)/5_1_clock_tree.log

# Revision 2's clock tree check, with the reserve's flip-flops on ungated leaves
check-clock-tree: $(call stamp,$(RESULTS)/10_fill.odb flow/rev2/check_clock_tree.tcl $(SPEED_COMMON) $(LAYOUT_COMMON))
	$(LAYOUT) flow/rev2/check_clock_tree.tcl 2>&1 | tee $(LOGS)/check_clock_tree.log
endif

# Proof of the speed grade's RTL against revision 2's: register by register where the registers
# pair, else at the outputs and SRAM pins from reset with the SRAM read model. Each of the two
# stops after 25 minutes without an answer, and only a proof passes.
SPEED_PROOFS := $(SPEED_RESULTS)/proofs
SPEED_PROOF_BUDGET := 1500
.PHONY: speed-proof test-speed-proof
speed-proof: $(REV2_JSON) $(SPEED_JSON)
	THREADS=$(THREADS) BUDGET=$(SPEED_PROOF_BUDGET) $(PROVE_REV2) speed $^ $(SPEED_PROOFS)/speed

# The proof must end NOT-EQUIVALENT on bit 0 of the sample banks' read address inverted
test-speed-proof: $(REV2_JSON) $(SPEED_JSON)
	THREADS=$(THREADS) BUDGET=$(SPEED_PROOF_BUDGET) $(TEST_PROVE_REV2) speed $^ $(SPEED_PROOFS)/test
include rev2_156_checks.mk
