#!/usr/bin/env bash
# The proofs of prove_rev2.sh must not pass a candidate that differs from the golden
set -euo pipefail

usage() {
    echo "usage: $0 [gating|hold|speed] GOLDEN CANDIDATE OUT  (gating if left out; as for prove_rev2.sh)" >&2
    exit 2
}
case $# in
    3) proof=gating ;;
    4) proof=$1; shift ;;
    *) usage ;;
esac
case $proof in
    gating | hold | speed) ;;
    *) usage ;;
esac
here=$(cd "$(dirname "$0")" && pwd)
out=$(realpath -m "$3")
rm -rf "$out/bad" "$out/proof"
mkdir -p "$out/bad"

# Copy of the candidate's sources
python3 - "$2" "$out/bad" <<'PYTHON'
import json, os, shutil, sys
source, folder = sys.argv[1:3]
if source.endswith(".json"):
    files = json.load(open(source))["files"]
else:
    files = [word for line in open(source) if not line.lstrip().startswith("#") for word in line.split()]
copies = []
for name in files:
    copy = os.path.join(folder, os.path.basename(name))
    shutil.copyfile(os.path.realpath(name), copy)
    copies.append(copy)
open(os.path.join(folder, "sources.txt"), "w").write("\n".join(copies) + "\n")
PYTHON

# One change in the copy, found exactly once
change() {
    local file=$out/bad/$1 before=$2 after=$3
    if [ "$(grep -cF -- "$before" "$file" || true)" -ne 1 ]; then
        echo "test_prove_rev2: FAIL, '$before' was not found once in $file"
        exit 1
    fi
    python3 -c 'import sys; name, before, after = sys.argv[1:4]; text = open(name).read(); \
        open(name, "w").write(text.replace(before, after))' "$file" "$before" "$after"
}

case $proof in
    gating)
        change vamos_est.sv '.enable  (ring_turn),' '.enable  (ring_turn || ring_clear),'
        bad="u_cg_ring enabled by ring_turn || ring_clear"
        ;;
    hold)
        # Weight SRAM 0's pin flip-flops take the macro's output at the read's own edge, which is
        # still the word of the read before
        change vamos_mud.sv '.enable  (wram_pins_load[0]),' '.enable  (wram_men[0] && wram_ren[0]),'
        bad="u_cg_weights0 opened in the read cycle instead of the cycle after"
        # The good candidate differs first at a survivor bank's data input in an idle cycle, so
        # the bad one has to differ at an output to count
        where='^[a-z_]+(\[[0-9]+\])?$'
        ;;
    speed)
        change vamos_mud.sv 'assign sb_addr[bank] = trl_run && trl_bank == bank ? trl_addr : est_addr;' \
            "assign sb_addr[bank] = (trl_run && trl_bank == bank ? trl_addr : est_addr) ^ 8'd1;"
        bad="bit 0 of the sample banks' read address inverted"
        where='^u_sbuf[01]\..*\.B_ADDR\[0\]$'
        ;;
esac

status=0
"$here/prove_rev2.sh" "$proof" "$1" "$out/bad/sources.txt" "$out/proof" || status=$?

if [ "$proof" = gating ]; then
    # eqcheck 0.14.0 names the ring's registers and gate here but ends with exit 2, not 1. In this
    # design its check of a difference stops at golden bits that the word-level reference reads to
    # no effect (u_est.word_held[15:0]) and, without those, at the registers stored as the
    # complement (u_ahb.hreadyout). So the test asks for no pass, the ring's registers among the
    # points that differ and the gate among the suspects.
    named=0
    python3 - "$out/proof/report.json" <<'PYTHON' || named=$?
import json, sys
diagnosis = json.load(open(sys.argv[1])).get("diagnosis") or {}
failing = [item["candidate"] for item in diagnosis.get("failing", [])]
suspects = [item["cell"] for item in diagnosis.get("suspects", [])]
ring = any(name.startswith(("u_est.ring_i[", "u_est.ring_q[")) for name in failing)
sys.exit(0 if ring and "u_est.u_cg_ring.u_cell" in suspects else 1)
PYTHON
    if [ "$status" -ne 0 ] && [ "$named" -eq 0 ]; then
        echo "test_prove_rev2: PASS, no pass on $bad" \
            "(prove_rev2 exit $status), the ring's registers differ and u_cg_ring is a suspect"
    else
        echo "test_prove_rev2: FAIL on $bad:" \
            "prove_rev2 exit $status, ring registers and gate named: $([ "$named" -eq 0 ] && echo yes || echo no)"
        exit 1
    fi
    exit 0
fi

# The hold and speed proofs must end NOT-EQUIVALENT, first at a point that the change reaches
report=$out/proof/report.json
[ "$proof" = speed ] && report=$out/proof/reset/report.json
first=$(python3 - "$report" <<'PYTHON' || true
import json, sys
differences = json.load(open(sys.argv[1])).get("comparison", {}).get("differences", [])
if differences:
    print(f"{differences[0]['candidate']} in frame {differences[0]['frames']}")
PYTHON
)
if [ "$status" -eq 1 ] && [[ ${first%% in frame *} =~ $where ]]; then
    echo "test_prove_rev2: PASS, $proof proof NOT-EQUIVALENT on $bad, first at $first"
else
    echo "test_prove_rev2: FAIL on $bad: prove_rev2 $proof exit $status, first difference: ${first:-none}"
    exit 1
fi
