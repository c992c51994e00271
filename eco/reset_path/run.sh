#!/usr/bin/env bash
# =============================================================================
# run.sh : core reset path ECO on a routed top, then flat timing
# =============================================================================

set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: eco/reset_path/run.sh TOP_WORK_COPY OUT" >&2
  echo "TOP_WORK_COPY is a copy of build/mset_top after make gds-top at commit 13790a0." >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)

make -j 1 --no-print-directory -f ${FLOW_HOME:-/opt/orfs/flow}/Makefile \
  DESIGN_CONFIG=$root/flow/mset_top/config.mk WORK_HOME=$work PROJECT_ROOT=$root \
  TRACKER_VIEWS=$root/build/mset_tracker/results/ihp-sg13g2/mset_tracker/base \
  ECO_OUT=$out run RUN_SCRIPT=$root/eco/reset_path/reset_path.tcl RUN_LOG_NAME_STEM=eco_reset_path \
  CORNERS="slow fast typ"

"$root/flow/check/flat_timing.sh" --top-netlist "$out/top_eco.v" \
  --top-spef "$out/top_eco_CORNER.spef"
