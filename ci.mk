# Landing checks, run by .ci/run. Each step fails the target when it fails.

.PHONY: ci ci-side ci-function ci-trace ci-eco ci-rev2 ci-speed ci-model ci-layout ci-compact ci-xcheck

# The mutant runs repeat the 150-second burst_count run, so they get more jobs than the flow
CI_JOBS := 8

# Four lines side by side, each in its own folders: the sign-off command's function checks,
# the base's flow through placement, the compact level's through placement, and the simulations
# and model checks one after another
ci:
	$(MAKE) -j4 ci-function ci-layout ci-compact ci-side

ci-side:
	$(MAKE) ci-trace
	$(MAKE) ci-eco
	$(MAKE) ci-rev2
	$(MAKE) ci-speed
	$(MAKE) ci-model
	$(MAKE) ci-xcheck

# Bench, design description, lock, coverage and mutants on the RTL
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci-function

# Port trace of the RTL against the recorded reference, cycle for cycle, and the 31-cycle stalls
# of the output buffer with their failure test
ci-trace:
	tests/trace/run.sh compare 1
	TREADY=high tests/trace/run.sh compare 1
	$(MAKE) stall
	$(MAKE) test-stall

# The ECO revision: the patches applied to a copy, its bench and its trace with TREADY high
ci-eco:
	$(MAKE) eco-bench
	$(MAKE) eco-trace

# Revision 2: the patches on the ECO revision's copy, its bench and both port traces
ci-rev2:
	$(MAKE) rev2-bench
	$(MAKE) rev2-trace

# The speed grade: its bench at 6.410 ns and both port traces of its RTL
ci-speed:
	$(MAKE) speed-bench
	$(MAKE) speed-trace

# The reference model against its case files and its own claims, at release 1.0's offsets and with
# revision 2's choice, and revision 2's bench cases against their generator
ci-model:
	python3 model/checks.py cases weights maxlog scale ber_right
	python3 model/checks.py --offsets choice single_path pairs main_users scale_halves single_user
	python3 model/gen_rev2_cases.py --check

# Flow through placement, the floorplan checks, equivalence and the early sign-off run
ci-layout:
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) equivalence
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/placed.def --out build/signoff/ci-early

# The compact level, whose floorplan is new: its flow through placement, its floorplan check and its
# test, and the early sign-off run on its placed DEF
ci-compact:
	$(MAKE) compact-place
	$(MAKE) compact-check-floorplan
	$(MAKE) test-compact-check-floorplan
	signoff run signoff/$(COMPACT_DESIGN).toml --early $(COMPACT_RESULTS)/placed.def --out build/signoff/ci-compact-early

# Four-state check that no control output is unknown after reset
ci-xcheck:
	tools/xcheck.sh
