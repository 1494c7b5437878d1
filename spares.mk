# Spare cells: the spare checks must fail on bad copies of the placed and final databases, each
# copy in a folder of its own below SPARE_TEST_DIR

SPARE_TEST_BASE := $(RESULTS)
SPARE_TEST_DIR := $(RESULTS)/test_spares
SPARE_MOVED := spare_bank0_2_mux2_1_4
SPARE_LOOSE := spare_bank1_3_mux2_1_0
SPARE_RETIED := spare_bank1_2_mux2_1_2/S
SPARE_USED := bank0_1
SPARE_GATED := spare_ctl_enable_1_sdfrbpq_1_0
# Below the base's size at synthesis (55,190 cells)
SPARE_TEST_CEILING := 50000

SPARE_TESTS := $(addprefix test-spares-,groups ties used ceiling clock)
.PHONY: test-check-spares $(SPARE_TESTS)

test-check-spares: $(SPARE_TESTS)
	@echo "test-check-spares: spare-groups fails on $(SPARE_MOVED) moved 40 rows and $(SPARE_LOOSE) left PLACED," \
	    "spare-ties on $(SPARE_RETIED) on a read bit, spare-read-distance on group $(SPARE_USED)'s multiplexers in use," \
	    "spare-count on a ceiling of $(SPARE_TEST_CEILING) cells, spare-clock on $(SPARE_GATED) below u_cg_trellis.u_cell"

# Each test works in its own folder, on a copy of the base's files
$(SPARE_TESTS): private RESULTS = $(SPARE_TEST_DIR)/$(@:test-spares-%=%)
define spare_copy
rm -rf $(RESULTS) && mkdir -p $(RESULTS)
cp $(addprefix $(SPARE_TEST_BASE)/,$(1)) $(RESULTS)/
endef

test-spares-groups: $(SPARE_TEST_BASE)/placed.odb $(SPARE_TEST_BASE)/synth_summary.txt
	$(call spare_copy,placed.odb synth_summary.txt)
	SPARE_MUTATION=groups SPARE_CELLS="$(SPARE_MOVED) $(SPARE_LOOSE)" $(LAYOUT) flow/test_spares.tcl > $(RESULTS)/mutation.log 2>&1
	! $(LAYOUT) flow/check_floorplan.tcl > $(RESULTS)/check_floorplan.log 2>&1
	grep '^FAIL spare-groups ' $(RESULTS)/check_floorplan.log | grep -q '$(SPARE_MOVED) at '
	grep '^FAIL spare-groups ' $(RESULTS)/check_floorplan.log | grep -q '$(SPARE_LOOSE) is PLACED'

test-spares-ties: $(SPARE_TEST_BASE)/placed.odb $(SPARE_TEST_BASE)/synth_summary.txt
	$(call spare_copy,placed.odb synth_summary.txt)
	SPARE_MUTATION=ties SPARE_CELLS="$(SPARE_RETIED)" $(LAYOUT) flow/test_spares.tcl > $(RESULTS)/mutation.log 2>&1
	! $(LAYOUT) flow/check_floorplan.tcl > $(RESULTS)/check_floorplan.log 2>&1
	grep '^FAIL spare-ties ' $(RESULTS)/check_floorplan.log | grep -q '$(SPARE_RETIED) on '

# The group's multiplexers serve the bank's first read bits, which then lie beyond the limit
test-spares-used: $(SPARE_TEST_BASE)/placed.odb $(SPARE_TEST_BASE)/synth_summary.txt
	$(call spare_copy,placed.odb synth_summary.txt)
	SPARE_MUTATION=used SPARE_CELLS="$(SPARE_USED)" $(LAYOUT) flow/test_spares.tcl > $(RESULTS)/mutation.log 2>&1
	! $(LAYOUT) flow/check_floorplan.tcl > $(RESULTS)/check_floorplan.log 2>&1
	grep '^FAIL spare-read-distance ' $(RESULTS)/check_floorplan.log | grep -q 'u_sbuf0.u_macro bits 0[- ]'

test-spares-ceiling: $(SPARE_TEST_BASE)/placed.odb $(SPARE_TEST_BASE)/synth_summary.txt
	$(call spare_copy,placed.odb synth_summary.txt)
	! CELL_CEILING=$(SPARE_TEST_CEILING) $(LAYOUT) flow/check_floorplan.tcl > $(RESULTS)/check_floorplan.log 2>&1
	grep -q '^FAIL spare-count .*(ceiling $(SPARE_TEST_CEILING))' $(RESULTS)/check_floorplan.log

test-spares-clock: $(SPARE_TEST_BASE)/10_fill.odb
	$(call spare_copy,10_fill.odb)
	SPARE_MUTATION=clock SPARE_CELLS="$(SPARE_GATED)" $(LAYOUT) flow/test_spares.tcl > $(RESULTS)/mutation.log 2>&1
	! $(LAYOUT) flow/check_clock_tree.tcl > $(RESULTS)/check_clock_tree.log 2>&1
	grep '^FAIL spare-clock ' $(RESULTS)/check_clock_tree.log | grep -q '$(SPARE_GATED) below u_cg_trellis.u_cell'
