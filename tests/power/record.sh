#!/bin/sh
# Power record of revision 2 from one sign-off run: breakdown, gate counts and release 1.2's load counts.
# Usage: tests/power/record.sh SIGNOFF_DIR NETLIST OUT
#   DESIGN      release 1.3's description, build/vamos_mud_rev2/design.json by default (make rev2-source)
#   DESIGN_R12  release 1.2's, build/vamos_mud_rev2/step_r12/design.json by default
#   BEFORE      an earlier breakdown folder (release 1.2's) for before-and-after columns, optional
#   LIBERTY     the standard-cell Liberty file that the sign-off's power check read
# Writes OUT/breakdown/breakdown.txt with every table, the same tables as CSV beside it, and the
# probes' counts in OUT/probe_r12/cycles.csv and OUT/probe_r13/cycles.csv.
set -eu
cd "$(dirname "$0")/../.."

[ $# -eq 3 ] || { echo "usage: tests/power/record.sh SIGNOFF_DIR NETLIST OUT"; exit 2; }
signoff=$1
netlist=$2
out=$3
design=${DESIGN:-build/vamos_mud_rev2/design.json}
design_r12=${DESIGN_R12:-build/vamos_mud_rev2/step_r12/design.json}
liberty=${LIBERTY:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib}

# Inputs
missing=0
for file in "$signoff/report.json" "$signoff/power/instances.tsv" "$signoff/power/power.tcl" \
            "$signoff/activity/activity.tcl" "$netlist" "$design" "$design_r12" "$liberty"; do
    [ -f "$file" ] || { echo "$file: no such file"; missing=1; }
done
macros=$(ls "$signoff"/power/macro*.lib 2> /dev/null || true)
[ -n "$macros" ] || { echo "$signoff/power: no macro Liberty files"; missing=1; }
if [ -n "${BEFORE:-}" ]; then
    for file in "$BEFORE/units.csv" "$BEFORE/groups.csv"; do
        [ -f "$file" ] || { echo "$file: no such file"; missing=1; }
    done
fi
[ "$missing" -eq 0 ] || { echo "power record: inputs missing"; exit 1; }
grep -qF "\"$liberty\"" "$signoff/power/power.tcl" || { echo "power record: the power check did not read $liberty"; exit 1; }

# The gate counts must come from the RTL that was laid out and signed off
python3 tests/power/probe.py match --design "$design" --report "$signoff/report.json"

mkdir -p "$out"
tests/power/run.sh "$design_r12" "$out/probe_r12" enable,used
tests/power/run.sh "$design" "$out/probe_r13" gate

set -- --gated --cycles "$out/probe_r12/cycles.csv" --cycles "$out/probe_r13/cycles.csv"
for macro in $macros; do
    set -- "$@" --macro-liberty "$macro"
done
if [ -n "${BEFORE:-}" ]; then
    set -- "$@" --before "$BEFORE"
fi
python3 flow/power_breakdown.py "$@" --instances "$signoff/power/instances.tsv" \
    --activity "$signoff/activity/activity.tcl" --report "$signoff/report.json" \
    --netlist "$netlist" --liberty "$liberty" "$out/breakdown" > "$out/breakdown.log" 2>&1 || {
    tail -5 "$out/breakdown.log"
    echo "power record: breakdown failed, see $out/breakdown.log"
    exit 1
}
echo "power record in $out/breakdown: breakdown.txt, units.csv, groups.csv, gates.csv, gate_power.csv, clock.csv, spares.csv"
