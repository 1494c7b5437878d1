# Pins of every level against the pin table: each level's final DEF and hand-off LEF

ECO_FINAL_DEF ?= $(ECO_RESULTS)/e3_fill.def
PIN_CHECK_FILES ?= $(RESULTS)/10_fill.def $(ECO_FINAL_DEF) $(REV2_RESULTS)/10_fill.def \
	$(foreach level,$(DESIGN) $(DESIGN)_eco $(DESIGN)_rev2,$(HANDOFF)/$(level)/$(DESIGN).lef)

.PHONY: check-pins test-check-pins
check-pins:
	python3 flow/check_pins.py $(PIN_TABLE) $(PIN_CHECK_FILES)

# Two bad copies of the base's final DEF: hsel moved east by three tracks (1.44 um, so it keeps
# its place in the order), and the neighbours hreadyout and hready with their names swapped.
# The check must pass on the original and fail on each copy, naming those pins.
PIN_TEST_DEF ?= $(RESULTS)/10_fill.def
PIN_TEST_DIR ?= $(RESULTS)/test_check_pins
PIN_TEST_MOVED := hsel
PIN_TEST_SHIFT := 1440
PIN_TEST_SWAPPED := hreadyout hready
pin_test_named = grep '^FAIL pins:' $(1) | sed 's/^FAIL pins: [^:]*: //' | tr ',' '\n' | sed 's/^ *//' | sort | \
	diff - <(printf '%s\n' $(foreach name,$(2),'$(name)') | sort)

test-check-pins:
	@mkdir -p $(PIN_TEST_DIR)
	python3 flow/check_pins.py $(PIN_TABLE) $(PIN_TEST_DEF) > $(PIN_TEST_DIR)/original.log
	awk -v name='$(PIN_TEST_MOVED)' -v shift=$(PIN_TEST_SHIFT) \
	    '/^PINS /{inside = 1} /^END PINS/{inside = 0} \
	    inside && $$1 == "-" {pin = $$2} \
	    inside && pin == name && ($$2 == "PLACED" || $$2 == "FIXED") {$$4 += shift; moved++; $$0 = "        " $$0} \
	    {print} END {exit moved != 1}' $(PIN_TEST_DEF) > $(PIN_TEST_DIR)/moved.def
	awk -v first='$(word 1,$(PIN_TEST_SWAPPED))' -v second='$(word 2,$(PIN_TEST_SWAPPED))' \
	    '/^PINS /{inside = 1} /^END PINS/{inside = 0} \
	    inside && $$1 == "-" && ($$2 == first || $$2 == second) && $$5 == $$2 { \
	        other = $$2 == first ? second : first; $$2 = other; $$5 = other; $$0 = "    " $$0; swapped++} \
	    {print} END {exit swapped != 2}' $(PIN_TEST_DEF) > $(PIN_TEST_DIR)/swapped.def
	! python3 flow/check_pins.py $(PIN_TABLE) $(PIN_TEST_DIR)/moved.def > $(PIN_TEST_DIR)/moved.log
	$(call pin_test_named,$(PIN_TEST_DIR)/moved.log,$(PIN_TEST_MOVED))
	! python3 flow/check_pins.py $(PIN_TABLE) $(PIN_TEST_DIR)/swapped.def > $(PIN_TEST_DIR)/swapped.log
	$(call pin_test_named,$(PIN_TEST_DIR)/swapped.log,$(PIN_TEST_SWAPPED))
	@echo "test-check-pins: check_pins passes on $(PIN_TEST_DEF) and fails on $(PIN_TEST_MOVED) moved by $(PIN_TEST_SHIFT) database units and on $(PIN_TEST_SWAPPED) swapped"
