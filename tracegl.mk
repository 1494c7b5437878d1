# Port trace of the final routed netlists against the references recorded from the RTL

ifndef ECO_RESULTS
$(error tracegl.mk reads ECO_RESULTS, so it must be included after eco.mk)
endif

BASE_NETLIST := $(RESULTS)/final.v
ECO_NETLIST := $(ECO_RESULTS)/final.v
BASE_NETLIST_TRACE := $(RESULTS)/trace_netlist
ECO_NETLIST_TRACE := $(ECO_RESULTS)/trace_netlist
NETLIST_TRACE_TEST := $(ECO_RESULTS)/trace_netlist_test

.PHONY: trace-netlist eco-trace-netlist test-trace-netlist

# Base: under stalls against the first passing RTL's trace, then with TREADY high
trace-netlist: $(BASE_NETLIST)
	NETLIST=$< TRACE_BUILD=$(BASE_NETLIST_TRACE) tests/trace/run.sh compare 1
	NETLIST=$< TRACE_BUILD=$(BASE_NETLIST_TRACE) TREADY=high tests/trace/run.sh compare 1

# ECO revision: under stalls against its patched RTL's trace, then with TREADY high. Only the
# stalled run reaches the 12-beat hold.
eco-trace-netlist: $(ECO_NETLIST)
	NETLIST=$< TRACE_BUILD=$(ECO_NETLIST_TRACE) TRACE=tests/trace/reference_eco.trace tests/trace/run.sh compare 1
	NETLIST=$< TRACE_BUILD=$(ECO_NETLIST_TRACE) TREADY=high tests/trace/run.sh compare 1

# The check must fail on a netlist without the hold and on two copies of the ECO's netlist with
# one connection changed each. Each sed must change exactly one line.
test-trace-netlist: $(BASE_NETLIST) $(ECO_NETLIST)
	rm -rf $(NETLIST_TRACE_TEST)
	mkdir -p $(NETLIST_TRACE_TEST)

# Base, without the hold
	! NETLIST=$(BASE_NETLIST) TRACE_BUILD=$(BASE_NETLIST_TRACE) TRACE=tests/trace/reference_eco.trace \
		tests/trace/run.sh compare 1 > $(NETLIST_TRACE_TEST)/base.log 2>&1
	grep -A2 '^TRACE MISMATCH' $(NETLIST_TRACE_TEST)/base.log
	@echo "test-trace-netlist: the base's netlist differs from the ECO revision's trace"

# Hold multiplexer of sample bank 0, bit 0, selecting the held value always
	sed "/\.A1(.u_sbuf0\.b_dout\[0\] )/,/\.S(/ s/\.S([^)]*)/.S(1'b1)/" $(ECO_NETLIST) > $(NETLIST_TRACE_TEST)/hold_select.v
	[ "$$(diff $(ECO_NETLIST) $(NETLIST_TRACE_TEST)/hold_select.v | grep -c '^>')" = 1 ]
	! NETLIST=$(NETLIST_TRACE_TEST)/hold_select.v TRACE_BUILD=$(NETLIST_TRACE_TEST)/hold_select \
		TRACE=tests/trace/reference_eco.trace tests/trace/run.sh compare 1 > $(NETLIST_TRACE_TEST)/hold_select.log 2>&1
	grep -A2 '^TRACE MISMATCH' $(NETLIST_TRACE_TEST)/hold_select.log
	@echo "test-trace-netlist: a hold multiplexer stuck in hold differs from the ECO revision's trace"

# Hold flip-flop clocked from the trellis clock gate, which it closes: the trellis locks at
# the first hold and the stimulus never ends
	gated=$$(sed -n '/u_cg_trellis\.u_cell /,/\.GCLK(/ s/.*\.GCLK(\([^)]*\)).*/\1/p' $(ECO_NETLIST)); \
	[ -n "$$gated" ]; \
	sed "/\.Q(.u_soft\.trellis_hold )/,/\.CLK(/ s/\.CLK([^)]*)/.CLK($$gated)/" $(ECO_NETLIST) > $(NETLIST_TRACE_TEST)/gated_hold.v
	[ "$$(diff $(ECO_NETLIST) $(NETLIST_TRACE_TEST)/gated_hold.v | grep -c '^>')" = 1 ]
	! NETLIST=$(NETLIST_TRACE_TEST)/gated_hold.v TRACE_BUILD=$(NETLIST_TRACE_TEST)/gated_hold \
		TRACE=tests/trace/reference_eco.trace tests/trace/run.sh compare 1 > $(NETLIST_TRACE_TEST)/gated_hold.log 2>&1
	grep '^TRACE ERROR: stimulus still running' $(NETLIST_TRACE_TEST)/gated_hold.log
	@echo "test-trace-netlist: a hold flip-flop below the trellis clock gate locks the trellis"
