#!/usr/bin/env bash
# Four-state reset check of the RTL in Poppy: tests/xcheck/xcheck_tb.sv on design.json's files.
# Usage: tools/xcheck.sh [FILE.sv ...]
# A file given here takes the place of the design file of the same name, or is added to the list.
set -u -o pipefail

cd "$(dirname "$0")/.."
build=build/xcheck
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
time_limit=600

fail() {
    echo "XCHECK FAIL: $*" >&2
    exit 1
}

command -v poppy > /dev/null || fail "poppy is not on PATH"
mkdir -p "$build" || fail "cannot make $build"

# File list: RTL, then the kit's cell and SRAM models, then the bench
python3 - "$kit" "$@" > "$build/files.f" <<'EOF' || fail "no file list from design.json"
import json
import os
import sys

kit = sys.argv[1]
overrides = sys.argv[2:]
design = json.load(open("design.json"))

files = list(design["files"])
for path in overrides:
    names = [os.path.basename(file) for file in files]
    name = os.path.basename(path)
    if name in names:
        files[names.index(name)] = path
    else:
        files.append(path)

files += [f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v", f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
files += [f"{kit}/sg13g2_sram/verilog/{macro}.v" for macro in design["macros"]]
files += [f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
files.append("tests/xcheck/xcheck_tb.sv")

missing = [file for file in files if not os.path.isfile(file)]
if missing:
    sys.exit("missing: " + " ".join(missing))
print("\n".join(files))
EOF

# Four states are Poppy's default. The RTL files set no time unit, so they get the bench's.
log=$build/xcheck.log
timeout --kill-after=10 $time_limit \
    poppy sim -f "$build/files.f" --top xcheck_tb --timescale 1ns/1ps --threads 4 --build-threads 4 \
    > "$log" 2>&1
status=$?
cat "$log"

# Verdict: a clean exit, the bench's pass line, and no error or failure anywhere in the log
[ $status -eq 124 ] && fail "time-out after $time_limit s"
[ $status -ne 0 ] && fail "simulator exit status $status"
grep -q '^XCHECK PASS' "$log" || fail "no pass line in $log"
if grep -E -i -q 'error|fatal|fail' "$log"; then
    fail "errors in $log"
fi
echo "xcheck: passed, log in $log"
