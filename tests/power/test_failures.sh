#!/bin/sh
# The power probe and the power breakdown must fail on bad input.
# Usage: tests/power/test_failures.sh DESIGN_JSON SIGNOFF_RUN BUILD
#   SIGNOFF_RUN: the sign-off folder whose power/instances.tsv and activity/activity.tcl are read
set -eu
cd "$(dirname "$0")/../.."

[ $# -eq 3 ] || { echo "usage: tests/power/test_failures.sh DESIGN_JSON SIGNOFF_RUN BUILD"; exit 2; }
design=$1
signoff=$2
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
        echo "PASS $name: $(grep -m1 -- "$pattern" "$log" | cut -c1-150)"
    fi
}

# Probe on signals that vamos_mud does not have, below it and at its top
head -1 flow/power_groups.csv > "$build/bad_groups.csv"
echo "est_ring,u_est,clk,u_est.ring_i[*,u_est.ring_spin,,,gating" >> "$build/bad_groups.csv"
expect probe_missing_signal "ring_spin" tests/power/run.sh "$design" "$build/probe" enable "$build/bad_groups.csv"
head -1 flow/power_groups.csv > "$build/bad_top.csv"
echo "bmu_bank,u_bmu,clk,u_bmu.bank[*,trellis_enabled,,,gating" >> "$build/bad_top.csv"
expect probe_missing_top_signal "trellis_enabled" tests/power/run.sh "$design" "$build/probe" enable "$build/bad_top.csv"

# Probe counts cut short
printf 'clock,index,group,signal,expression,delayed\nclk,0,est_ring,enable,u_est.ring_turn,0\nclk,1,est_word,enable,u_est.word_arrival,0\n' > "$build/signals.csv"
printf '0 6720 47776\n' > "$build/counts.clk"
expect probe_short_counts "1 counts for 2 signals" \
    python3 tests/power/probe.py collect --signals "$build/signals.csv" --counts "$build/counts" --out "$build/cycles.csv"

# Breakdown on a missing file and on a row it cannot read
liberty=/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
expect breakdown_missing_file "no such file" \
    python3 flow/power_breakdown.py --instances "$build/none.tsv" --activity "$signoff/activity/activity.tcl" \
    --netlist build/vamos_mud_rev2/final.v --liberty "$liberty" "$build/breakdown"
head -3 "$signoff/power/instances.tsv" > "$build/bad_instances.tsv"
printf 'u_est.ring_turn$_DFF_P_\tsg13g2_sdfrbpq_1\t5.5e-6\tn/a\t6.7e-10\t5.5e-6\n' >> "$build/bad_instances.tsv"
expect breakdown_unparsed_row "unparsed row" \
    python3 flow/power_breakdown.py --instances "$build/bad_instances.tsv" --activity "$signoff/activity/activity.tcl" \
    --netlist build/vamos_mud_rev2/final.v --liberty "$liberty" "$build/breakdown"

[ "$failed" -eq 0 ] || { echo "$failed failure tests did not fail as they must"; exit 1; }
echo "every bad input was refused"
