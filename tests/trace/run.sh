#!/bin/sh
# Record or compare the port trace of vamos_mud.
# Usage: tests/trace/run.sh record|compare [LANES]
# TRACE=path selects another trace file than tests/trace/reference.trace, and
# DESIGN_JSON=path another design description (the ECO revision's).
# TREADY=high holds the soft stream's TREADY high throughout; its reference is
# tests/trace/reference_tready_high.trace.
set -eu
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
