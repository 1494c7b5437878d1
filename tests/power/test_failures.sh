#!/bin/sh
# The power probe, the power breakdown and the power record must fail on bad input.
# Usage: tests/power/test_failures.sh DESIGN_JSON SIGNOFF_RUN BUILD
#   DESIGN_JSON: release 1.3's description, the RTL that SIGNOFF_RUN signed off
#   SIGNOFF_RUN: a sign-off folder of release 1.3's revision 2, with its power check and layout/final.v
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
netlist=$signoff/layout/final.v
expect breakdown_missing_file "no such file" \
    python3 flow/power_breakdown.py --instances "$build/none.tsv" --activity "$signoff/activity/activity.tcl" \
    --netlist "$netlist" --liberty "$liberty" "$build/breakdown"
head -3 "$signoff/power/instances.tsv" > "$build/bad_instances.tsv"
printf 'u_est.ring_turn$_DFF_P_\tsg13g2_sdfrbpq_1\t5.5e-6\tn/a\t6.7e-10\t5.5e-6\n' >> "$build/bad_instances.tsv"
expect breakdown_unparsed_row "unparsed row" \
    python3 flow/power_breakdown.py --instances "$build/bad_instances.tsv" --activity "$signoff/activity/activity.tcl" \
    --netlist "$netlist" --liberty "$liberty" "$build/breakdown"

# Breakdown of the gated netlist with a group below another gate than its row names, and with the
# weight SRAMs' load flags left out of every group
breakdown() {
    python3 flow/power_breakdown.py --instances "$signoff/power/instances.tsv" --activity "$signoff/activity/activity.tcl" \
        --netlist "$netlist" --liberty "$liberty" --macro-liberty "$signoff/power/macro0.lib" \
        --macro-liberty "$signoff/power/macro1.lib" "$@" "$build/breakdown"
}
sed '/^acs_rival,/ s/,u_cg_select,hold$/,u_cg_even,hold/' flow/power_groups.csv > "$build/wrong_gate.csv"
expect breakdown_wrong_gate "acs_rival (table: u_cg_even) has 208 below u_cg_select" breakdown --gated --groups "$build/wrong_gate.csv"
sed 's/^top_control,other,clk,u_rst_core\.\* wram_pins_load\[\*,/top_control,other,clk,u_rst_core.*,/' flow/power_groups.csv > "$build/no_group.csv"
expect breakdown_flop_in_no_group "flip-flops are in no group, e.g. wram_pins_load" breakdown --groups "$build/no_group.csv"
printf 'group,signal,clock,expression,cycles_high,total_cycles\nest_ring,enable,clk,u_est.ring_turn,6720,47776\n' > "$build/cycles.csv"
expect breakdown_counts_twice "given twice" breakdown --cycles "$build/cycles.csv" --cycles "$build/cycles.csv"

# Record on a missing sign-off folder, and on RTL that differs from the signed-off RTL by one line
expect record_missing_input "no such file" \
    env DESIGN="$design" DESIGN_R12="$design" tests/power/record.sh "$build/no_signoff" "$netlist" "$build/record"
rm -rf "$build/changed"
mkdir -p "$build/changed"
python3 - "$design" "$build/changed" <<'END'
import json, os, shutil, sys
design = json.load(open(sys.argv[1]))
files = []
for path in design["files"]:
    copy = os.path.join(sys.argv[2], "src", path.split("/src/")[-1])
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    shutil.copy(path, copy)
    files.append(copy)
with open(files[-1], "a") as handle:
    handle.write("// changed\n")
design["files"] = files
json.dump(design, open(os.path.join(sys.argv[2], "design.json"), "w"), indent=2)
END
expect record_other_rtl "differs from the rtl/vamos_mud.sv that the sign-off read" \
    env DESIGN="$build/changed/design.json" DESIGN_R12="$design" tests/power/record.sh "$signoff" "$netlist" "$build/record"

[ "$failed" -eq 0 ] || { echo "$failed failure tests did not fail as they must"; exit 1; }
echo "every bad input was refused"
