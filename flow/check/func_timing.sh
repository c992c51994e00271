#!/usr/bin/env bash
# =============================================================================
# func_timing.sh : functional-mode slack of a flow database, by unit
# =============================================================================

set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 4 ]; then
  echo "usage: flow/check/func_timing.sh ODB SDC [CTS 0|1] [OUT]" >&2
  exit 2
fi
[ -f "$1" ] || { echo "func_timing: no database $1" >&2; exit 1; }
[ -f "$2" ] || { echo "func_timing: no constraints $2" >&2; exit 1; }

out=${4:-build/check/func_timing.txt}
mkdir -p "$(dirname "$out")"
rm -f "$out"

FUNC_ODB=$1 FUNC_SDC=$2 FUNC_CTS=${3:-0} FUNC_OUT=$out \
  PDK_ROOT=${PDK_ROOT:-/opt/pdk} FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
  openroad -no_init -threads 4 -exit "$(dirname "$0")/func_timing.tcl" 2>&1 | grep -E '^(tns|wns|worst slack)'
[ -s "$out" ] || { echo "func_timing: no endpoint report" >&2; exit 1; }

# Failing endpoints by unit: count and worst slack
echo "failing endpoints by unit (count, worst slack in ns):"
awk '$NF == "(VIOLATED)" {
  name = $1
  gsub(/\\/, "", name)
  sub(/\.[^.]*$/, "", name)
  count[name]++
  if (!(name in worst) || $(NF - 1) < worst[name]) worst[name] = $(NF - 1)
} END {
  for (name in count) printf "%6d %8.2f %s\n", count[name], worst[name], name
}' "$out" | sort -k2 -n
