#!/bin/sh
# TREADY stalls of 31 cycles within a burst of the base revision (LANES 1).
# DESIGN_JSON=path selects another design description, RTL_OVERRIDE=path a
# replacement for rtl/vamos_soft.sv and STALL_BUILD another build folder.
set -eu
override=""
if [ -n "${RTL_OVERRIDE:-}" ]; then
    [ -f "$RTL_OVERRIDE" ] || { echo "no file $RTL_OVERRIDE" >&2; exit 1; }
    override=$(realpath "$RTL_OVERRIDE")
fi
cd "$(dirname "$0")/../.."

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
design=${DESIGN_JSON:-design.json}
build=${STALL_BUILD:-build/stall}
mkdir -p "$build"

# Design files as the trace test takes them, with the kit's SRAM and cell models
if [ -f "$design" ] && python3 -c 'import json,sys; sys.exit(0 if json.load(open(sys.argv[1])).get("files") else 1)' "$design"; then
    python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$build/files.txt"
else
    ls rtl/*.sv > "$build/files.txt"
fi
if [ -n "$override" ]; then
    grep -qx 'rtl/vamos_soft.sv' "$build/files.txt" || { echo "rtl/vamos_soft.sv is not in $design" >&2; exit 1; }
    sed -i "s|^rtl/vamos_soft.sv\$|$override|" "$build/files.txt"
fi
for model in sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
             sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
             sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             sg13g2_stdcell/verilog/sg13g2_udp.v; do
    echo "$kit/$model" >> "$build/files.txt"
done

# Build
start=$(date +%s)
rm -rf "$build/obj"
timeout 900 verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps \
    -Mdir "$build/obj" --top-module stall_tb -o stall_tb \
    tests/stall/stall_tb.sv $(cat "$build/files.txt") > "$build/build.log" 2>&1 || {
    tail -30 "$build/build.log"
    echo "stall test build failed, see $build/build.log" >&2
    exit 1
}
echo "stall test: built in $(( $(date +%s) - start )) s"

# Run; every state starts at zero, as in the trace test
start=$(date +%s)
status=0
timeout 300 "$build/obj/stall_tb" +verilator+rand+reset+0 > "$build/run.log" 2>&1 || status=$?
grep -E '^STALL' "$build/run.log" || true
echo "stall test: ran in $(( $(date +%s) - start )) s"
verdict=$(grep -E '^STALL TESTS' "$build/run.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$verdict" != "STALL TESTS PASS 114" ]; then
    echo "stall test failed (exit $status), see $build/run.log" >&2
    exit 1
fi
