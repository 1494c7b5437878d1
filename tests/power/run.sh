#!/bin/sh
# Load cycles of the register groups on the workload run, from a probe bound into vamos_mud.
# Usage: tests/power/run.sh DESIGN_JSON BUILD [COLUMNS [GROUPS]]
#   COLUMNS: enable,used (default, release 1.2's enables) or gate (release 1.3's clock gates)
#   GROUPS:  the group table, flow/power_groups.csv by default
# Writes BUILD/cycles.csv (group, signal, clock, expression, cycles_high, total_cycles).
set -eu
cd "$(dirname "$0")/../.."

[ $# -ge 2 ] || { echo "usage: tests/power/run.sh DESIGN_JSON BUILD [COLUMNS [GROUPS]]"; exit 2; }
design=$1
build=$2
columns=${3:-enable,used}
groups=${4:-flow/power_groups.csv}
[ -f "$design" ] || { echo "$design: no such file"; exit 1; }
mkdir -p "$build"
rm -f "$build/cycles.csv" "$build"/counts.*
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

python3 tests/power/probe.py bind --groups "$groups" --columns "$columns" --out "$build"

# Design, kit models and bench as tb/run.sh takes them
python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$build/files.txt"
for model in sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
             sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
             sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             sg13g2_stdcell/verilog/sg13g2_udp.v; do
    echo "$kit/$model" >> "$build/files.txt"
done
bench=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["files"][0])' "$design")

# A signal that does not exist stops the build here, so it can never be counted as zero
verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps \
    -Mdir "$build/obj" --top-module vamos_mud_tb -o vamos_mud_tb \
    "$bench" $(cat "$build/files.txt") tests/power/probe.sv "$build/power_bind.sv" > "$build/build.log" 2>&1 || {
    grep -A3 '%Error' "$build/build.log" | head -40
    echo "power probe build failed, see $build/build.log"
    exit 1
}

log="$build/test=workload.log"
status=0
timeout 400 "$build/obj/vamos_mud_tb" +test=workload +period_ns=6.993 +power_counts="$build/counts" > "$log" 2>&1 || status=$?
last=$(grep -v '^- ' "$log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    tail -20 "$log"
    echo "workload run failed, see $log"
    exit 1
fi

python3 tests/power/probe.py collect --signals "$build/power_signals.csv" --counts "$build/counts" --out "$build/cycles.csv"
echo "workload passed; counts in $build/cycles.csv"
