#!/usr/bin/env bash
# Sign-off of every level: the base and ECO revisions, revision 2, its 156 MHz speed grade and the
# speed grade's compact level, each layout to GDS, the sign-off command on each configuration, then every check of our own. Each step runs whatever the others gave; the summary lists each
# failure and whether signoff/pending lists it.
# Usage: flow/signoff_all.sh [SIGNOFF_FLAGS ...]   (--record renews runs/signoff.csv)
set -u -o pipefail
cd "$(dirname "$0")/.."

summary=build/signoff/summary.txt
logs=build/signoff/logs
mkdir -p "$logs"
: > "$summary.new"
make_flags=${MAKE_FLAGS:-}

# A step passes when its command exits 0; its log keeps the output
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1 && ! { [ "${name%%-*}" = signoff ] && ! grep -q '^SIGNOFF PASS' "$logs/$name.log"; }; then
        echo "PASS $name $((SECONDS - start)) s" | tee -a "$summary.new"
    else
        echo "FAIL $name $((SECONDS - start)) s, see $logs/$name.log" | tee -a "$summary.new"
    fi
}

# The sign-off command passes only with SIGNOFF PASS; SIGNOFF OPEN counts as a failure that its
# own pending rows hold
signoff_run() {
    signoff run "$@"
    local status=$?
    echo "exit $status"
    [ "$status" -eq 0 ] || return 1
}

# A script that is missing fails its step
script() {
    [ -x "$1" ] || [ -f "$1" ] || { echo "missing script $1"; return 1; }
    bash "$@"
}

# Layouts of every level
step base-layout make $make_flags gds build/vamos_mud/final.v build/vamos_mud/placed.odb
step eco-layout make $make_flags eco-layout
step rev2-layout make $make_flags rev2-gds
step speed-layout make $make_flags speed-gds
step compact-layout make $make_flags compact-gds

# The sign-off command, two whole runs at a time beside our own checks, since one run's main
# process holds about 6.5 GB and its DRC jobs up to 2.7 GB each; the compact level and revision 2
# first, three runs in one line and two in the other
{
    step signoff-compact signoff_run signoff/vamos_mud_rev2_156_compact.toml "$@"
    step signoff-speed signoff_run signoff/vamos_mud_rev2_156.toml "$@"
    step signoff-base signoff_run signoff/vamos_mud.toml "$@"
} &
signoff_runs_first=$!
{
    step signoff-rev2 signoff_run signoff/vamos_mud_rev2.toml "$@"
    step signoff-eco signoff_run signoff/vamos_mud_eco.toml "$@"
} &
signoff_runs_second=$!

# Checks of our own on the base
step check-floorplan make $make_flags check-floorplan
step check-clock-tree make $make_flags check-clock-tree
step test-checks make $make_flags test-checks
step test-check-spares make $make_flags test-check-spares
step clock-latency make $make_flags clock-latency-base
step equivalence make $make_flags equivalence-final
step scan script tests/scan/run.sh build/vamos_mud/final.v build/scan/base
step xcheck script tools/xcheck.sh
step stall make $make_flags stall
step test-stall make $make_flags test-stall

# Checks of our own on the ECO revision
step check-eco make $make_flags check-eco
step test-check-eco make $make_flags test-check-eco
step check-base-layers make $make_flags check-base-layers
step test-check-base-layers make $make_flags test-check-base-layers
step check-digests make $make_flags check-digests
step test-check-digests make $make_flags test-check-digests
step eco-check-clock-tree make $make_flags check-clock-tree-eco
step eco-equivalence make $make_flags eco-equivalence
step eco-scan make $make_flags eco-scan
step eco-xcheck script tools/xcheck.sh build/vamos_mud_eco/src/rtl/vamos_soft.sv
step eco-trace make $make_flags eco-trace
step eco-trace-netlist make $make_flags eco-trace-netlist
step eco-clock-latency make $make_flags clock-latency-eco

# Checks of our own on revision 2
step rev2-check-floorplan make $make_flags rev2-check-floorplan
step rev2-check-clock-tree make $make_flags rev2-check-clock-tree
step test-rev2-reserve-clock make $make_flags test-rev2-reserve-clock
step rev2-equivalence make $make_flags rev2-equivalence-final
step rev2-gating-proof make $make_flags rev2-gating-proof
step test-rev2-gating-proof make $make_flags test-rev2-gating-proof
step rev2-hold-proof make $make_flags rev2-hold-proof
step test-rev2-hold-proof make $make_flags test-rev2-hold-proof
step rev2-hold-diff make $make_flags rev2-hold-diff
step test-rev2-hold-diff make $make_flags test-rev2-hold-diff
step rev2-scan make $make_flags rev2-scan
step rev2-xcheck make $make_flags rev2-xcheck
step rev2-trace make $make_flags rev2-trace
step rev2-trace-netlist make $make_flags rev2-trace-netlist
step test-rev2-trace-netlist make $make_flags test-rev2-trace-netlist
step rev2-clock-latency make $make_flags clock-latency-rev2

# Checks of our own on the speed grade
step speed-check-floorplan make $make_flags speed-check-floorplan
step speed-check-clock-tree make $make_flags speed-check-clock-tree
step speed-check-clock-schedule make $make_flags speed-check-clock-schedule
step test-speed-clock-schedule make $make_flags test-speed-clock-schedule
step test-speed-reserve-clock make $make_flags test-speed-reserve-clock
step speed-equivalence make $make_flags speed-equivalence-final
step speed-proof make $make_flags speed-proof
step test-speed-proof make $make_flags test-speed-proof
step speed-scan make $make_flags speed-scan
step speed-xcheck make $make_flags speed-xcheck
step speed-bench make $make_flags speed-bench
step speed-trace make $make_flags speed-trace
step speed-trace-netlist make $make_flags speed-trace-netlist
step test-speed-trace-netlist make $make_flags test-speed-trace-netlist
step speed-clock-latency make $make_flags speed-clock-latency
step picture-gates-speed make $make_flags picture-gates-speed

# Checks of our own on the compact level
step compact-synth-same cmp build/vamos_mud_rev2_156_compact/synth.v build/vamos_mud_rev2_156/synth.v
step compact-pins-table make $make_flags compact-pins-table
step compact-check-floorplan make $make_flags compact-check-floorplan
step test-compact-check-floorplan make $make_flags test-compact-check-floorplan
step compact-check-clock-tree make $make_flags compact-check-clock-tree
step test-compact-clock-places make $make_flags test-compact-clock-places
step compact-check-clock-schedule make $make_flags compact-check-clock-schedule
step test-compact-clock-schedule make $make_flags test-compact-clock-schedule
step test-compact-reserve-clock make $make_flags test-compact-reserve-clock
step compact-equivalence make $make_flags compact-equivalence-final
step compact-scan make $make_flags compact-scan
step compact-trace-netlist make $make_flags compact-trace-netlist
step test-compact-trace-netlist make $make_flags test-compact-trace-netlist
step compact-clock-latency make $make_flags compact-clock-latency
step picture-gates-compact make $make_flags picture-gates-compact

# Hand-off views of every level, each read back
step handoff make $make_flags handoff
step speed-handoff make $make_flags speed-handoff
step compact-handoff make $make_flags compact-handoff
step test-handoff-checks make $make_flags test-handoff-checks

# Pins of every level's final layout and hand-off view against the pin table
step check-pins make $make_flags check-pins
step check-pins-speed make $make_flags check-pins-speed
step check-pins-compact make $make_flags check-pins-compact
step test-check-pins make $make_flags test-check-pins

# Port traces of the base against the first passing RTL
step trace script tests/trace/run.sh compare 1
step trace-tready-high env TREADY=high bash tests/trace/run.sh compare 1
step trace-netlist make $make_flags trace-netlist
step test-trace-netlist make $make_flags test-trace-netlist

# The reference model against its cases and its own claims, one check a step
for check in cases weights maxlog scale ber_right single_path ber_typical; do
    step model-${check//_/-} python3 model/checks.py "$check"
done

# The same model with revision 2's per-burst choice of the sample offsets
for check in single_path ber_typical pairs main_users scale_halves single_user; do
    step model-rev2-${check//_/-} python3 model/checks.py --offsets choice "$check"
done

wait "$signoff_runs_first" "$signoff_runs_second"

# Power records and gate timing, from the sign-off runs
step rev2-power-record make $make_flags rev2-power-record
step speed-power-record make $make_flags speed-power-record
step speed-gate-timing make $make_flags speed-gate-timing
step compact-power-record make $make_flags compact-power-record
step compact-gate-timing make $make_flags compact-gate-timing
step compact-analysis make $make_flags compact-analysis

# Summary: a failed step is open if signoff/pending has a row of its name, or, for the sign-off
# command, if that run ended SIGNOFF OPEN
echo "== summary" | tee -a "$summary.new"
open=0
failed=0
while read -r verdict name rest; do
    [ "$verdict" = FAIL ] || continue
    case $name in
        signoff-*) verdict_line=$(grep -E '^SIGNOFF ' "$logs/$name.log" | tail -1) ;;
        *) verdict_line="" ;;
    esac
    row=$(grep -E "^$name[[:space:]]" signoff/pending | head -1)
    if [ "${verdict_line%% *}" = "SIGNOFF" ] && [[ $verdict_line == "SIGNOFF OPEN"* ]]; then
        echo "FAIL $name, pending: every failed check stands in signoff/pending ($verdict_line)" | tee -a "$summary.new"
        open=$((open + 1))
    elif [ -n "$row" ]; then
        echo "FAIL $name, pending: ${row#"$name"}" | sed 's/pending: */pending: /' | tee -a "$summary.new"
        open=$((open + 1))
    else
        echo "FAIL $name, not pending ${verdict_line:+($verdict_line)}" | tee -a "$summary.new"
        failed=$((failed + 1))
    fi
done < <(grep -E '^(PASS|FAIL) ' "$summary.new")
for name in signoff-base signoff-eco signoff-rev2 signoff-speed signoff-compact; do
    verdict_line=$(grep -E '^SIGNOFF ' "$logs/$name.log" 2>/dev/null | tail -1)
    echo "$name: ${verdict_line:-no verdict line}" | tee -a "$summary.new"
done
mv "$summary.new" "$summary"
if [ "$failed" -gt 0 ]; then
    echo "SIGNOFF SUMMARY FAIL: $failed failed, $open open" | tee -a "$summary"
    exit 1
fi
if [ "$open" -gt 0 ]; then
    echo "SIGNOFF SUMMARY OPEN: $open failures, all pending" | tee -a "$summary"
    exit 0
fi
echo "SIGNOFF SUMMARY PASS: every step passed" | tee -a "$summary"
