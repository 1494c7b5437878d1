#!/bin/sh
# Record or compare the port trace of vamos_mud.
# Usage: tests/trace/run.sh record|compare [LANES]
# TRACE=path selects another trace file than tests/trace/reference.trace, and
# DESIGN_JSON=path another design description (the ECO revision's).
# TREADY=high holds the soft stream's TREADY high throughout; its reference is
# tests/trace/reference_tready_high.trace.
# NETLIST=path runs a gate-level netlist of vamos_mud in place of the RTL, with the
# kit's cell and SRAM models; LANES must then be the netlist's own.
set -eu
netlist=""
if [ -n "${NETLIST:-}" ]; then
    [ -f "$NETLIST" ] || { echo "no netlist $NETLIST" >&2; exit 1; }
    netlist=$(realpath "$NETLIST")
fi
cd "$(dirname "$0")/../.."

mode=${1:-}
lanes=${2:-1}
case "$mode" in
    record|compare) ;;
    *) echo "usage: tests/trace/run.sh record|compare [LANES]" >&2; exit 2 ;;
esac
case "$lanes" in
    1|2|3|4) ;;
    *) echo "LANES must be 1 to 4" >&2; exit 2 ;;
esac
sink=${TREADY:-stalls}
case "$sink" in
    stalls) trace=${TRACE:-tests/trace/reference.trace}; sink_args="" ;;
    high) trace=${TRACE:-tests/trace/reference_tready_high.trace}; sink_args="+tready_high" ;;
    *) echo "TREADY must be stalls or high" >&2; exit 2 ;;
esac
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
design=${DESIGN_JSON:-design.json}
build=${TRACE_BUILD:-build/trace}/lanes$lanes$sink_args
mkdir -p "$build"

# Netlist run
if [ -n "$netlist" ]; then
    if [ "$mode" = record ] && [ -z "${TRACE:-}" ]; then
        echo "a netlist trace is recorded only to a file named by TRACE" >&2
        exit 2
    fi
    shared=${TRACE_BUILD:-build/trace}/netlist_lanes$lanes
    mkdir -p "$shared"

    # A copy, as the flow may rewrite the netlist meanwhile. Its module is renamed and
    # wrapped, because the bench sets a LANES parameter that a netlist no longer has.
    sed 's/^module vamos_mud (/module vamos_mud_netlist (/' "$netlist" > "$shared/netlist.v"
    if [ "$(grep -c '^module ' "$shared/netlist.v")" -ne 1 ] || ! grep -q '^module vamos_mud_netlist (' "$shared/netlist.v"; then
        echo "$NETLIST must hold exactly one module, vamos_mud" >&2
        exit 1
    fi
    awk '
        BEGIN { print "module vamos_mud #(parameter int LANES = 1) (" }
        /^module / { inside = 1; next }
        inside && /^ *(input|output|inout) / { sub(/^ */, ""); sub(/;.*$/, ""); ports[count++] = $0 }
        inside && /^ *(wire|sg13g2_|RM_|assign|endmodule)/ { exit }
        END {
            for (i = 0; i < count; i++) print "    " ports[i] (i + 1 < count ? "," : "");
            print ");"
            print "    vamos_mud_netlist netlist (.*);"
            print "endmodule"
        }' "$shared/netlist.v" > "$shared/wrapper.v"
    grep -q '^    input ' "$shared/wrapper.v" || { echo "no ports found in $NETLIST" >&2; exit 1; }

    # Cells: the kit's models with their delayed signals tied, as the scan test builds them
    python3 tests/scan/cell_models.py "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$shared/cells.v" \
        > "$shared/cells.log" 2>&1 || { cat "$shared/cells.log"; echo "cell model copy failed" >&2; exit 1; }

    # Verilator updates the state of a sequential UDP at once, as a blocking assignment
    # would, so a flop on one clock leaf can take what another flop took at the same edge.
    # The flop and latch tables are replaced by modules with nonblocking updates, and a
    # netlist with a cell on any other state table is refused.
    cat > "$shared/state.v" << 'VERILOG'
`define _udp_def_ihp_dff_r_
`define _udp_def_ihp_latch_

module ihp_dff_r (output reg q, input v, input clk, input d, input r, input xcr);
    always @(posedge clk or posedge r)
        if (r) q <= 1'b0;
        else q <= d;
endmodule

module ihp_latch (output reg q, input v, input clk, input d);
    always @(clk or d)
        if (clk) q <= d;
endmodule
VERILOG
    sed -i 's/^\([ \t]*\)\(ihp_dff_r\|ihp_latch\) (/\1\2 state (/' "$shared/cells.v"
    awk '/^module / { cell = $2 } /^[ \t]*ihp_/ && $1 !~ /^ihp_(dff_r|latch|mux2|mux4)$/ { print cell }' \
        "$shared/cells.v" | sort -u > "$shared/refused_cells.txt"
    grep -o '^ *sg13g2_[a-z0-9_]*' "$shared/netlist.v" | sed 's/^ *//' | sort -u > "$shared/used_cells.txt"
    refused=$(comm -12 "$shared/refused_cells.txt" "$shared/used_cells.txt")
    if [ -n "$refused" ]; then
        echo "no state model for cells $refused of $NETLIST" >&2
        exit 1
    fi
    {
        echo "$shared/state.v"
        echo "$shared/wrapper.v"
        echo "$shared/netlist.v"
        echo "$shared/cells.v"
        for model in sg13g2_stdcell/verilog/sg13g2_udp.v \
                     sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                     sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                     sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
            echo "$kit/$model"
        done
    } > "$shared/files.txt"

    # Build, once for both sinks. X values of the cell tables resolve to zero as every
    # initial state does, so the run is two-state from reset like the RTL's. The C++ is
    # compiled at -O0, in 30 s where -O1 takes 300 s, and the run takes seconds either way.
    flags="--binary --timing -j 4 --build-jobs 4 -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps -Wno-PINMISSING
        -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --x-assign unique --x-initial unique -CFLAGS -O0"
    key=$({ echo "$flags $lanes"; verilator --version; cat tests/trace/vamos_mud_trace.sv $(cat "$shared/files.txt"); } | sha256sum)
    if [ -x "$shared/obj/vamos_mud_trace" ] && [ "$(cat "$shared/key.txt" 2>/dev/null)" = "$key" ]; then
        echo "netlist trace: build of the same netlist and models reused"
    else
        rm -f "$shared/key.txt"
        start=$(date +%s)
        timeout 3600 verilator $flags -Mdir "$shared/obj" --top-module vamos_mud_trace -GLANES="$lanes" \
            -o vamos_mud_trace tests/trace/vamos_mud_trace.sv $(cat "$shared/files.txt") > "$shared/build.log" 2>&1 || {
            tail -30 "$shared/build.log"
            echo "netlist trace build failed, see $shared/build.log" >&2
            exit 1
        }
        echo "$key" > "$shared/key.txt"
        echo "netlist trace: built in $(( $(date +%s) - start )) s"
    fi

    # Run, recording its own trace
    [ "$mode" = record ] && recorded=$trace || recorded=$build/netlist.trace
    [ "$mode" = record ] || [ -f "$trace" ] || { echo "no reference trace at $trace" >&2; exit 1; }
    rm -f "$recorded"
    status=0
    start=$(date +%s)
    timeout 1200 "$shared/obj/vamos_mud_trace" +verilator+rand+reset+0 +mode=record +trace="$recorded" $sink_args \
        +command="NETLIST=$NETLIST ${TREADY:+TREADY=$TREADY }tests/trace/run.sh $mode $lanes" > "$build/netlist.log" 2>&1 || status=$?
    grep -E '^TRACE' "$build/netlist.log" || true
    if [ "$status" -ne 0 ] || ! grep -q '^TRACE RECORDED' "$build/netlist.log"; then
        echo "netlist trace run failed (exit $status), see $build/netlist.log" >&2
        exit 1
    fi
    echo "netlist trace: ran in $(( $(date +%s) - start )) s"
    [ "$mode" = compare ] || exit 0

    # Compare, leaving out what differs by construction. A clock's first line is sampled
    # before its first edge, where the RTL run shows zeros and the netlist its reset values
    # (hreadyout). scan_out is tied low in the RTL but carries the last flop of each stitched
    # chain in the netlist, and the equivalence check leaves it out too.
    python3 - "$trace" "$recorded" << 'PYTHON'
import sys

FIELDS = {"C": 17, "H": 13}


def lines(path):
    first = set()
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split(" ")
        if FIELDS.get(fields[0]) != len(fields):
            sys.exit(f"TRACE ERROR: cannot read line {number} of {path}: {line}")
        if fields[0] not in first:
            first.add(fields[0])
            continue
        if fields[0] == "C":
            fields[-1] = "--"
        yield number, " ".join(fields)


reference, run = sys.argv[1:]
expected = list(lines(reference))
got = list(lines(run))
if not expected:
    sys.exit(f"TRACE ERROR: no trace lines in {reference}")
for (number, want), (_, have) in zip(expected, got):
    if want != have:
        print(f"TRACE MISMATCH at line {number} of {reference}")
        print(f"  expected: {want}")
        print(f"  got:      {have}")
        sys.exit(1)
if len(expected) != len(got):
    print(f"TRACE MISMATCH: {len(expected)} lines in {reference}, {len(got)} in the run")
    sys.exit(1)
print(f"TRACE MATCH: {len(expected)} lines equal but for scan_out and the first line of each clock")
PYTHON
    exit 0
fi

# Design files: design.json's list when there is one, else rtl/*.sv; the kit's
# SRAM and clock-gate models are added in both cases
if [ -f "$design" ] && python3 -c 'import json,sys; sys.exit(0 if json.load(open(sys.argv[1])).get("files") else 1)' "$design"; then
    python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$build/files.txt"
else
    ls rtl/*.sv > "$build/files.txt"
fi
for model in sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
             sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
             sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             sg13g2_stdcell/verilog/sg13g2_udp.v; do
    echo "$kit/$model" >> "$build/files.txt"
done

verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps \
    -Mdir "$build/obj" --top-module vamos_mud_trace -GLANES="$lanes" -o vamos_mud_trace \
    tests/trace/vamos_mud_trace.sv $(cat "$build/files.txt") > "$build/build.log" 2>&1 || {
    tail -30 "$build/build.log"
    echo "trace build failed, see $build/build.log" >&2
    exit 1
}

if [ "$mode" = compare ] && [ ! -f "$trace" ]; then
    echo "no reference trace at $trace" >&2
    exit 1
fi

# The simulator keeps random initial values out: every state starts at zero
status=0
timeout 60 "$build/obj/vamos_mud_trace" +verilator+rand+reset+0 +mode="$mode" +trace="$trace" $sink_args \
    +command="${TREADY:+TREADY=$TREADY }tests/trace/run.sh $mode $lanes" > "$build/$mode.log" 2>&1 || status=$?
grep -E '^(TRACE|  expected|  got)' "$build/$mode.log" || true
if [ "$status" -ne 0 ]; then
    echo "trace $mode failed (exit $status), see $build/$mode.log" >&2
    exit 1
fi
case "$mode" in
    record) grep -q '^TRACE RECORDED' "$build/$mode.log" ;;
    compare) grep -q '^TRACE MATCH' "$build/$mode.log" ;;
esac
