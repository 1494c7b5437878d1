#!/bin/sh
# Build the top-level bench with Verilator and run its runs.
# Usage: tb/run.sh [test ...]   (default: every run that the design description lists)
# DESIGN_JSON=path takes the design and the bench from another description
# (the ECO revision's).
set -eu
cd "$(dirname "$0")/.."

design=${DESIGN_JSON:-design.json}
build=${BENCH_BUILD:-build/bench/run}
mkdir -p "$build"
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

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

bench=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["files"][0])' "$design")

verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps \
    -Mdir "$build/obj" --top-module vamos_mud_tb -o vamos_mud_tb \
    "$bench" $(cat "$build/files.txt") > "$build/build.log" 2>&1 || {
    tail -30 "$build/build.log"
    echo "bench build failed, see $build/build.log"
    exit 1
}

# Runs: the arguments name tests (test=NAME), else every plusargs entry of the description
if [ $# -gt 0 ]; then
    runs=$(for test in "$@"; do echo "+test=$test"; done)
else
    runs=$(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi
[ -n "$runs" ] || { echo "no bench runs in $design"; exit 1; }
passed=0
failed=0
while read -r plusargs; do
    name=$(echo "$plusargs" | sed -e 's/+//g' -e 's/ /,/g')
    log="$build/$name.log"
    start=$(date +%s.%N)
    status=0
    # shellcheck disable=SC2086
    timeout 400 "$build/obj/vamos_mud_tb" $plusargs +period_ns=6.993 > "$log" 2>&1 || status=$?
    end=$(date +%s.%N)
    last=$(grep -v '^- ' "$log" | tail -1)
    simulated=$(sed -n 's/.*\$finish at \([^;]*\);.*/\1/p' "$log")
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        verdict=pass
    else
        failed=$((failed + 1))
        verdict=FAIL
    fi
    printf '%-24s %-4s %8s simulated %6.2f s\n' "$name" "$verdict" "${simulated:-?}" "$(echo "$end - $start" | bc)"
    grep 'FIGURE' "$log" || true
done <<EOF_RUNS
$runs
EOF_RUNS
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
