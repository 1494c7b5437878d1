#!/usr/bin/env bash
# The layout tool on one of the block's or the speed grade's scripts, with the compact level's
# settings laid over the speed grade's by flow/compact/stage.tcl.
# Usage: RESULTS_DIR=DIR THREADS=N tools/layout_overlay_compact.sh SCRIPT
set -euo pipefail
[ $# -eq 1 ] || { echo "usage: RESULTS_DIR=DIR THREADS=N $0 SCRIPT" >&2; exit 2; }
[ -f "$1" ] || { echo "$0: no script $1" >&2; exit 2; }
STAGE_SCRIPT=$1 exec laypnr -no_splash -exit -threads "${THREADS:?THREADS is not set}" flow/compact/stage.tcl
