#!/bin/sh
# The hold comparison must fail on bad candidates and on bad input.
# Usage: tests/holds/test_failures.sh REFERENCE_JSON CANDIDATE_JSON BUILD
#   REFERENCE_JSON: the gating step's description, CANDIDATE_JSON: the whole revision's
set -eu
cd "$(dirname "$0")/../.."

[ $# -eq 3 ] || { echo "usage: tests/holds/test_failures.sh REFERENCE_JSON CANDIDATE_JSON BUILD"; exit 2; }
reference=$1
candidate=$2
build=$3
mkdir -p "$build"
failed=0

# expect NAME PATTERN COMMAND...: the command must exit nonzero and print PATTERN
expect() {
    name=$1
    pattern=$2
    shift 2
    log="$build/$name.log"
    if "$@" > "$log" 2>&1; then
        echo "FAIL $name: passed on bad input, see $log"
        failed=$((failed + 1))
    elif ! grep -q -- "$pattern" "$log"; then
        echo "FAIL $name: failed without '$pattern', see $log"
        failed=$((failed + 1))
    else
        echo "PASS $name: $(grep -m1 -- "$pattern" "$log" | cut -c1-200)"
    fi
}

# mutant NAME SED: a copy of the candidate with one line of vamos_mud.sv changed
mutant() {
    rm -rf "$build/$1"
    python3 - "$candidate" "$build/$1" <<'END'
import json, os, shutil, sys
design = json.load(open(sys.argv[1]))
copy = lambda path: os.path.join(sys.argv[2], "src", path.split("/src/")[-1])
for path in design["files"] + design["bench"]["files"]:
    os.makedirs(os.path.dirname(copy(path)), exist_ok=True)
    shutil.copy(path, copy(path))
design["files"] = [copy(path) for path in design["files"]]
design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]
json.dump(design, open(os.path.join(sys.argv[2], "design.json"), "w"), indent=2)
END
    top=$build/$1/src/rtl/vamos_mud.sv
    cp "$top" "$top.orig"
    sed -i "$2" "$top"
    [ "$(diff "$top.orig" "$top" | grep -c '^>')" = 1 ] || { echo "$1: the edit did not change exactly one line"; exit 1; }
    rm "$top.orig"
}

# Partial sums and tails loaded at odd counts instead of even ones
mutant even_inverted 's/\.enable  (trellis_clock_enable \&\& !trl_count\[0\]),/.enable  (trellis_clock_enable \&\& trl_count[0]),/'
expect even_inverted "^HOLD DIFF FAIL clk: u_vram0 A: [0-9]* differing cycles" \
    tests/holds/run.sh "$reference" "$build/even_inverted/design.json" "$build/runs" workload

# First weight SRAM's pin flip-flops loaded after a read of the second
mutant weights_crossed 's/\.enable  (wram_pins_load\[0\]),/.enable  (wram_pins_load[1]),/'
expect weights_crossed "^HOLD DIFF FAIL clk: u_vram0 A: [0-9]* differing cycles" \
    tests/holds/run.sh "$reference" "$build/weights_crossed/design.json" "$build/runs" workload

# A record cut short, and a hold group that the table does not know
zcat "$build/runs/candidate/test=workload.clk.gz" | head -1000 | gzip > "$build/short.clk.gz"
cp "$build/runs/candidate/test=workload.hclk.gz" "$build/short.hclk.gz"
expect record_cut_short "no end line" python3 tests/holds/holds.py compare --entries "$build/runs/entries.csv" \
    --registers "$build/runs/registers.csv" --reference "$build/runs/reference/test=workload" --candidate "$build/short"
grep -v '^acs_rival,' flow/power_groups.csv > "$build/no_rival.csv"
expect group_missing "u_acs.rival.* in group acs_other of step none" python3 tests/holds/holds.py registers \
    --reference "$build/runs/reference/flops.json" --candidate "$build/runs/candidate/flops.json" \
    --groups "$build/no_rival.csv" --out "$build/registers.csv"

[ "$failed" -eq 0 ] || { echo "$failed failure tests did not fail as they must"; exit 1; }
echo "every bad candidate and input was refused"
