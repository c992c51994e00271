#!/usr/bin/env bash
# =============================================================================
# outline_check.sh : outline check of one level's database
# =============================================================================

set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 DATABASE.odb" >&2
  exit 2
fi
if [ ! -r "$1" ]; then
  echo "ERROR cannot read $1"
  echo FAIL
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)

# Utilization plan and ceiling from the partition's flow settings
settings=$here/../mset_tracker/config.mk
plan=$(sed -n 's/^export UTILIZATION *= *\([0-9.]*\) *$/\1/p' "$settings")
ceiling=$(sed -n 's/^export UTILIZATION_MAX *= *\([0-9.]*\) *$/\1/p' "$settings")
if [ -z "$plan" ] || [ -z "$ceiling" ]; then
  echo "ERROR no UTILIZATION or UTILIZATION_MAX in $settings"
  echo FAIL
  exit 2
fi

# The verdict line decides, so that a run which stops early without an
# error status still fails.
log=$(mktemp)
trap 'rm -f "$log"' EXIT
OUTLINE_ODB=$(realpath "$1") OUTLINE_UTILIZATION=$plan OUTLINE_UTILIZATION_MAX=$ceiling \
  openroad -no_init -no_splash -exit -threads 1 "$here/outline_check.tcl" 2>&1 | tee "$log"
tail -n 1 "$log" | grep -qx PASS
