# TREADY stalls of 31 cycles within a burst, base revision
.PHONY: stall test-stall
stall:
	tests/stall/run.sh

# The check must fail on the output buffer as it was before the fix
STALL_UNMENDED := build/stall_unmended
test-stall:
	rm -rf $(STALL_UNMENDED)
	mkdir -p $(STALL_UNMENDED)
	cp rtl/vamos_soft.sv $(STALL_UNMENDED)/vamos_soft.sv
	patch -s $(STALL_UNMENDED)/vamos_soft.sv tests/cases/stall_unmended.patch
	! RTL_OVERRIDE=$(STALL_UNMENDED)/vamos_soft.sv STALL_BUILD=$(STALL_UNMENDED) tests/stall/run.sh \
		> $(STALL_UNMENDED)/test.log 2>&1
	grep -q '^STALL FAIL k=4 phase=A:' $(STALL_UNMENDED)/test.log
	@echo "test-stall: the stall test fails on the unmended output buffer in" \
		"$$(grep -c '^STALL FAIL k=' $(STALL_UNMENDED)/test.log) of 114 cases, k=4 phase A among them"
