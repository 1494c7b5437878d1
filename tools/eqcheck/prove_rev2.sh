#!/usr/bin/env bash
# Equivalence proofs of revision 2's power changes against the revision before them
set -Eeuo pipefail

usage() {
    echo "usage: $0 gating|hold|paired|speed GOLDEN CANDIDATE OUT" >&2
    echo "  GOLDEN, CANDIDATE: a design.json, or a file that lists the RTL sources in order" >&2
    exit 2
}
[ $# -eq 4 ] || usage
mode=$1
case $mode in
    gating | hold | paired | speed) ;;
    *) usage ;;
esac
# A step that fails is no answer, never a difference, so it exits 2
trap 'echo "UNDECIDED $mode: the step at line $LINENO of $0 failed" >&2; exit 2' ERR

here=$(cd "$(dirname "$0")" && pwd)

# Speed grade: register by register first, and where the registers do not pair, at the outputs and
# SRAM pins from reset with the SRAM read model
if [ "$mode" = speed ]; then
    out=$(realpath -m "$4")
    mkdir -p "$out"
    status=0
    "$0" paired "$2" "$3" "$out/paired" || status=$?
    if [ "$status" -eq 0 ]; then
        echo "PASS speed: registers paired one to one, see $out/paired/summary.txt"
        exit 0
    fi
    echo "speed: no proof with the registers paired (exit $status), so the outputs and SRAM pins from reset"
    status=0
    "$0" hold "$2" "$3" "$out/reset" || status=$?
    word=$(case $status in 0) echo PASS ;; 1) echo FAIL ;; *) echo UNDECIDED ;; esac)
    echo "$word speed: at the outputs and SRAM pins from reset with the SRAM read model (exit $status)," \
        "see $out/reset/summary.txt"
    exit "$status"
fi

threads=${THREADS:-8}
if [ "$threads" -gt 8 ]; then
    threads=8
fi
budget=${BUDGET:-3600}

# Libraries, as the Makefile names them
corner=slow_1p08V_125C
if [ -z "${LIBS:-}" ]; then
    kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
    LIBS="${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib"
    for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
        LIBS="$LIBS $kit/sg13g2_sram/lib/${macro}_$corner.lib"
    done
fi
for lib in $LIBS; do
    [ -f "$lib" ] || { echo "prove_rev2: no library $lib" >&2; exit 2; }
done

# Output folder. The checker refuses a path through a link, so everything below uses the real path.
out=$(realpath -m "$4")
mkdir -p "$out"
rm -rf "$out/in" "$out/synth" "$out/golden" "$out/candidate"
rm -f "$out"/{job.yaml,report.json,eqcheck.log,eqcheck.out,difference.vcd,reference.log,findings.txt,summary.txt}
mkdir -p "$out/in" "$out/synth"

# Sources: relative names are taken from the current folder, as make runs in the project's root
read_design() {
    python3 - "$1" "$2" "${TOP:-vamos_mud}" <<'PYTHON'
import json, os, sys
source, prefix, top = sys.argv[1:4]
if source.endswith(".json"):
    design = json.load(open(source))
    top, files, includes = design["top"], design["files"], design.get("inc", [])
else:
    files = [word for line in open(source) if not line.lstrip().startswith("#") for word in line.split()]
    includes = []
files = [os.path.realpath(name) for name in files]
includes = [os.path.realpath(name) for name in includes]
missing = [name for name in files + includes if not os.path.exists(name)]
if not files or missing:
    sys.exit(f"prove_rev2: {source} lists no sources or missing ones: {' '.join(missing)}")
os.makedirs(prefix, exist_ok=True)
open(f"{prefix}/top", "w").write(top + "\n")
open(f"{prefix}/files", "w").write("\n".join(files) + "\n")
open(f"{prefix}/includes", "w").write("".join(name + "\n" for name in includes))
PYTHON
}
read_design "$2" "$out/golden"
read_design "$3" "$out/candidate"

# The hold proof reads the SRAMs through the read model, in copies of the sources of both designs
if [ "$mode" = hold ]; then
    for side in golden candidate; do
        python3 "$here/read_model.py" "$here/sram_read_model.sv" "$out/$side/files" "$out/$side/src" \
            > "$out/$side/read_model"
    done
fi

top=$(cat "$out/golden/top")
if [ "$(cat "$out/candidate/top")" != "$top" ]; then
    echo "prove_rev2: the golden's top $top is not the candidate's" >&2
    exit 2
fi
mapfile -t golden_files < "$out/golden/files"
sha256sum "${golden_files[@]}" > "$out/golden/sha256"
mapfile -t golden_includes < "$out/golden/includes"
mapfile -t candidate_files < "$out/candidate/files"
sha256sum "${candidate_files[@]}" > "$out/candidate/sha256"
mapfile -t candidate_includes < "$out/candidate/includes"

# Golden reference, without the scan outputs that only the stitched netlist drives
lib_options=()
for lib in $LIBS; do
    lib_options+=(--lib "$lib")
done
include_options=()
for folder in "${golden_includes[@]}"; do
    include_options+=(-I "$folder")
done
gatesyn ref --top "$top" "${lib_options[@]}" "${include_options[@]}" --remove-port scan_out \
    --findings "$out/findings.txt" -o "$out/in/ref.v" "${golden_files[@]}" > "$out/reference.log" 2>&1 \
    || { echo "UNDECIDED $mode: gatesyn ref failed, see $out/reference.log"; exit 2; }

# The golden's register cells by name, for the summary
python3 "$here/register_list.py" --cells "$out/in/ref.v" > "$out/golden/registers"

# Candidate netlist. Where the proof pairs registers, the netlist keeps every register of the golden.
like=""
if [ "$mode" = gating ] || [ "$mode" = paired ]; then
    like=$out/synth/golden_registers.txt
    python3 "$here/register_list.py" "$out/in/ref.v" > "$like"
fi
PROOF_SYNTH_DIR=$out/synth PROOF_STAGES=$out/in/stages PROOF_THREADS=$threads PROOF_TOP=$top \
PROOF_FILES="${candidate_files[*]}" PROOF_INCLUDES="${candidate_includes[*]}" PROOF_LIBS="$LIBS" \
PROOF_LIKE=$like gatesyn "$here/candidate.tcl" > "$out/synth/synth.log" 2>&1 \
    || { echo "UNDECIDED $mode: candidate synthesis failed, see $out/synth/synth.log"; exit 2; }
python3 "$here/drop_port.py" scan_out "$out/synth/candidate.v" "$out/in/net.v"

# Job
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$(echo $LIBS | sed 's/ /, /g')|g" -e "s|@THREADS@|$threads|g" \
    -e "s|@BUDGET@|$budget|g" "$here/$mode.yaml.in" > "$out/job.yaml"

# Only exit 0 passes; 1 is a difference and anything else is no answer
start=$SECONDS
status=0
cd "$out"
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
cd - > /dev/null
seconds=$((SECONDS - start))

summary=0
python3 - "$mode" "$out" "$status" "$seconds" > "$out/summary.txt" <<'PYTHON' || summary=$?
import json, sys
mode, out, status, seconds = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
names = dict(line.split() for line in open(f"{out}/golden/registers"))


def golden(point):
    bit, colon, pin = point.partition(":")
    return names.get(bit, bit) + colon + pin


try:
    report = json.load(open(f"{out}/report.json"))
except (OSError, ValueError) as error:
    print(f"UNDECIDED {mode}: eqcheck exit {status} in {seconds} s, no report ({error})")
    sys.exit()
word = {0: "PASS", 1: "FAIL"}.get(status, "UNDECIDED")
print(f"{word} {mode}: eqcheck exit {status} in {seconds} s, {report['verdict']}")
if report.get("claim"):
    print(f"  claim: {report['claim']}")
if report.get("why"):
    print(f"  why: {report['why']}")
registers = report.get("registers") or {}
if registers:
    print(f"  registers paired: {registers['paired']}, without a partner (golden, candidate): "
          f"{registers['unpaired'][0]}, {registers['unpaired'][1]}, stored as the complement: {registers.get('turned_count', 0)}")
opened = report.get("opened")
if opened:
    print(f"  clock gates taken as enables (golden, candidate): {len(opened[0])}, {len(opened[1])}")
try:
    modelled = [open(f"{out}/{side}/read_model").read().strip() for side in ("golden", "candidate")]
    print(f"  macro instances in the sources read through the SRAM read model (golden, candidate): "
          f"{modelled[0]}, {modelled[1]}")
except OSError:
    pass
counted = report.get("counted") or {}
if counted:
    print(f"  compared: {counted['outputs_compared']} outputs, {counted['box_pins_compared']} box pins")
for difference in report.get("comparison", {}).get("differences", []):
    print(f"  difference: {json.dumps(difference)}")
diagnosis = report.get("diagnosis") or {}
if diagnosis.get("failing_found"):
    print(f"  points that differ: {diagnosis['failing_found']}, undecided: {diagnosis.get('undecided', 0)}")
for item in diagnosis.get("failing", []):
    print(f"  differs: {golden(item['golden'])} / {item['candidate']}, values {item['values']}")
for item in diagnosis.get("suspects", []):
    print(f"  suspect: {item['cell']} ({item['type']}) {item.get('should_be', '')}".rstrip())
PYTHON
cat "$out/summary.txt"
if [ "$summary" -ne 0 ]; then
    echo "UNDECIDED $mode: eqcheck exit $status, but its report could not be read"
    exit 2
fi

case $status in
    0) exit 0 ;;
    1) exit 1 ;;
    *) exit 2 ;;
esac
