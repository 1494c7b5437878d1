#!/usr/bin/env bash
# The gating proof must not pass a clock gate whose enable differs from the old one
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 GOLDEN CANDIDATE OUT  (as for prove_rev2.sh gating)" >&2
    exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
out=$(realpath -m "$3")
rm -rf "$out/bad" "$out/proof"
mkdir -p "$out/bad"

# Copy of the candidate's sources with the ring's gate also open in the clear cycles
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
est=$out/bad/vamos_est.sv
before=$(grep -c '\.enable  (ring_turn),' "$est" || true)
sed -i 's/\.enable  (ring_turn),/.enable  (ring_turn || ring_clear),/' "$est"
after=$(grep -c '\.enable  (ring_turn || ring_clear),' "$est" || true)
if [ "$before" -ne 1 ] || [ "$after" -ne 1 ]; then
    echo "test_prove_rev2: FAIL, u_cg_ring's enable was not found once in $est"
    exit 1
fi

status=0
"$here/prove_rev2.sh" gating "$1" "$out/bad/sources.txt" "$out/proof" || status=$?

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
    echo "test_prove_rev2: PASS, no pass on u_cg_ring enabled by ring_turn || ring_clear" \
        "(prove_rev2 exit $status), the ring's registers differ and u_cg_ring is a suspect"
else
    echo "test_prove_rev2: FAIL on u_cg_ring enabled by ring_turn || ring_clear:" \
        "prove_rev2 exit $status, ring registers and gate named: $([ "$named" -eq 0 ] && echo yes || echo no)"
    exit 1
fi
