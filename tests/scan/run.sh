#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist in Verilator.
# Usage: tests/scan/run.sh NETLIST [BUILD_DIR]   (BUILD_DIR defaults to build/scan)
set -eu -o pipefail

fail() {
    echo "SCAN FAIL: $*" >&2
    exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: tests/scan/run.sh NETLIST [BUILD_DIR]"
[ -f "$1" ] || fail "no netlist $1"
netlist=$(realpath "$1")
cd "$(dirname "$0")/../.."
build=${2:-build/scan}
case $build in
    build/?*) ;;
    *) fail "the build folder must lie under build/, not $build" ;;
esac

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
threads=4
build_limit=3600
run_limit=600

for tool in python3 verilator timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in "$cells" "$primitives"; do
    [ -f "$file" ] || fail "no $file"
done
rm -rf "$build"
mkdir -p "$build"

# The flow may rewrite the netlist meanwhile, so both steps read one copy
cp "$netlist" "$build/netlist.v"
netlist=$build/netlist.v

# Chain order from the netlist
python3 tests/scan/chains.py "$netlist" --cells "$cells" --expect-gate u_cg_trellis --out "$build" \
    2>&1 | tee "$build/chains.log" || fail "chain tracing, see $build/chains.log"
echo "scan: chain order in $build/chains.txt"

# Models: the cells with their delayed signals tied, the SRAMs that the netlist holds
python3 tests/scan/cell_models.py "$cells" "$build/cells.v" || fail "cell model copy"
models=("$primitives" "$build/cells.v")
macros=$(grep -o -w 'RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u) || true
if [ -n "$macros" ]; then
    for macro in $macros; do
        models+=("$kit/sg13g2_sram/verilog/$macro.v")
    done
    models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
             "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
fi
for file in "${models[@]}"; do
    [ -f "$file" ] || fail "no model $file"
done

# Build. write_verilog leaves unconnected pins out, hence PINMISSING; the SRAM models keep
# their specify blocks, hence SPECIFYIGN.
start=$SECONDS
timeout $build_limit verilator --binary --timing -j $threads --top scan_tb -Mdir "$build/obj" \
    -Wno-TIMESCALEMOD -Wno-PINMISSING -Wno-WIDTHTRUNC -Wno-SPECIFYIGN \
    --x-initial unique --x-assign unique -I"$build" \
    tests/scan/scan_tb.sv "$netlist" "${models[@]}" \
    > "$build/build.log" 2>&1 || fail "build, see $build/build.log"
echo "scan: built in $((SECONDS - start)) s"

# Shift from a random start state
start=$SECONDS
status=0
timeout $run_limit "$build/obj/Vscan_tb" +verilator+rand+reset+2 +verilator+seed+1 \
    > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
echo "scan: ran in $((SECONDS - start)) s"
[ $status -eq 124 ] && fail "time-out after $run_limit s"
[ $status -eq 0 ] || fail "simulation exit status $status"
grep -q '^SCAN PASS' "$build/run.log" || fail "no pass line in $build/run.log"
if grep -q -i 'fail\|error' "$build/run.log"; then
    fail "errors in $build/run.log"
fi
