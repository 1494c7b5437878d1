#!/usr/bin/env bash
# The layout tool on one of the block's scripts, with a level's own settings laid over the block's
# by flow/rev2_156/stage.tcl. Usage: RESULTS_DIR=DIR THREADS=N tools/layout_overlay.sh SCRIPT
set -euo pipefail
[ $# -eq 1 ] || { echo "usage: RESULTS_DIR=DIR THREADS=N $0 SCRIPT" >&2; exit 2; }
[ -f "$1" ] || { echo "$0: no script $1" >&2; exit 2; }
STAGE_SCRIPT=$1 exec laypnr -no_splash -exit -threads "${THREADS:?THREADS is not set}" flow/rev2_156/stage.tcl
