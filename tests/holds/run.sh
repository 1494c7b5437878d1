#!/bin/sh
# Hold differences of two RTL trees on the same bench runs: registers, SRAM accesses and ports.
# Usage: tests/holds/run.sh REFERENCE_JSON CANDIDATE_JSON BUILD [TEST ...]   (default: workload stalls ahb)
set -eu
cd "$(dirname "$0")/../.."

[ $# -ge 3 ] || { echo "usage: tests/holds/run.sh REFERENCE_JSON CANDIDATE_JSON BUILD [TEST ...]"; exit 2; }
reference=$1
candidate=$2
build=$3
shift 3
tests=${*:-workload stalls ahb}
for design in "$reference" "$candidate"; do
    [ -f "$design" ] || { echo "$design: no such file"; exit 1; }
done
command -v yosys > /dev/null || { echo "yosys is not on PATH"; exit 1; }
command -v verilator > /dev/null || { echo "verilator is not on PATH"; exit 1; }
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$build/reference" "$build/candidate"
rm -f "$build"/*.csv "$build"/*/test=*

files() {
    python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# Flip-flops and their clocks in each tree. Unpacked arrays stay registers, so that every element
# is a flip-flop named as the RTL names it, and the concurrent assertions, which the reader does
# not take, are left out.
for side in reference candidate; do
    eval design=\$$side
    yosys -q -l "$build/$side/yosys.log" -p "
        read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
        read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
        read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
        read_slang --ignore-assertions --no-implicit-memories --top vamos_mud $(files "$design" | tr '\n' ' ')
        proc
        flatten
        opt_clean -purge
        write_json $build/$side/flops.json" > /dev/null 2>&1 || {
        tail -20 "$build/$side/yosys.log"
        echo "yosys could not read $design, see $build/$side/yosys.log"
        exit 1
    }
done
python3 tests/holds/holds.py registers --reference "$build/reference/flops.json" --candidate "$build/candidate/flops.json" \
    --out "$build/registers.csv"
python3 tests/holds/holds.py bind --reference "$build/reference/flops.json" --candidate "$build/candidate/flops.json" \
    --registers "$build/registers.csv" --out "$build"

# Benches with the recorder bound into vamos_mud, as tb/run.sh builds them
for side in reference candidate; do
    eval design=\$$side
    files "$design" > "$build/$side/files.txt"
    for model in sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 sg13g2_stdcell/verilog/sg13g2_udp.v; do
        echo "$kit/$model" >> "$build/$side/files.txt"
    done
    bench=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["files"][0])' "$design")

    # A bench whose sources, recorder and bind file are unchanged is kept
    stamp=$(cat "$bench" $(cat "$build/$side/files.txt") tests/holds/probe.sv "$build/holds_bind.sv" | sha256sum | cut -d' ' -f1)
    if [ -x "$build/$side/obj/vamos_mud_tb" ] && [ "$(cat "$build/$side/obj/stamp" 2>/dev/null)" = "$stamp" ]; then
        echo "$side bench unchanged, kept"
        continue
    fi
    rm -rf "$build/$side/obj"
    start=$(date +%s)
    verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps \
        -Mdir "$build/$side/obj" --top-module vamos_mud_tb -o vamos_mud_tb \
        "$bench" $(cat "$build/$side/files.txt") tests/holds/probe.sv "$build/holds_bind.sv" > "$build/$side/build.log" 2>&1 || {
        grep -A3 '%Error' "$build/$side/build.log" | head -40
        echo "$side bench build failed, see $build/$side/build.log"
        exit 1
    }
    # An entry of the wrong width would shift every entry after it
    if grep -A2 '%Warning-WIDTH' "$build/$side/build.log" | grep -q 'holds_bind.sv'; then
        grep -A2 '%Warning-WIDTH' "$build/$side/build.log" | grep -B1 'holds_bind.sv' | head -10
        echo "$side: an entry of the bind file has the wrong width"
        exit 1
    fi
    echo "$stamp" > "$build/$side/obj/stamp"
    echo "$side bench built in $(($(date +%s) - start)) s"
done

# Runs, both trees side by side, then the comparison
failed=0
for test in $tests; do
    for side in reference candidate; do
        (
            log="$build/$side/test=$test.log"
            start=$(date +%s.%N)
            status=0
            timeout 400 "$build/$side/obj/vamos_mud_tb" +test="$test" +period_ns=6.993 \
                +holds_log="$build/$side/test=$test" > "$log" 2>&1 || status=$?
            last=$(grep -v '^- ' "$log" | tail -1)
            verdict=pass
            if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
                verdict=FAIL
            fi
            for stream in clk hclk; do
                [ ! -f "$build/$side/test=$test.$stream" ] || gzip -f "$build/$side/test=$test.$stream"
            done
            printf '%s %s %s %.1f\n' "$test" "$side" "$verdict" "$(echo "$(date +%s.%N) - $start" | bc)" \
                > "$build/$side/test=$test.verdict"
        ) &
    done
    wait
    echo
    echo "== $test"
    for side in reference candidate; do
        read -r _ _ verdict seconds < "$build/$side/test=$test.verdict"
        echo "$side bench $verdict in $seconds s"
        if [ "$verdict" != pass ]; then
            echo "HOLD DIFF FAIL $test: the $side bench failed, see $build/$side/test=$test.log"
            failed=$((failed + 1))
        fi
    done
    python3 tests/holds/holds.py compare --entries "$build/entries.csv" --registers "$build/registers.csv" \
        --reference "$build/reference/test=$test" --candidate "$build/candidate/test=$test" \
        > "$build/test=$test.txt" 2>&1 || failed=$((failed + 1))
    cat "$build/test=$test.txt"
done

echo
if [ "$failed" -ne 0 ]; then
    echo "HOLD DIFF FAIL: $failed failures in the runs $tests"
    exit 1
fi
echo "HOLD DIFF PASS: runs $tests"
