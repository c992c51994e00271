#!/usr/bin/env bash
# =============================================================================
# break_scan_link.sh : floorplan check on a partition with a cut scan link
# =============================================================================

set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 DATABASE.odb SCRATCH_DIR" >&2
  exit 2
fi
source_odb=$(realpath "$1")
scratch=$(realpath -m "$2")
root=$(cd "$(dirname "$0")/../.." && pwd)
openroad=${OPENROAD_EXE:-/opt/orfs/tools/install/OpenROAD/bin/openroad}
mkdir -p "$scratch"

# Broken copy
BREAK_IN=$source_odb BREAK_OUT=$scratch/broken.odb \
  "$openroad" -exit -no_init -threads 2 -no_splash "$root/tests/cases/break_scan_link.tcl"

# The check must fail on the scan chains and on nothing else.
status=0
make --no-print-directory -C "$root" check-floorplan NUM_CORES=2 TRACKER="$scratch/flow" \
  CHECK_ODB="$scratch/broken.odb" 2>&1 | tee "$scratch/check.log" || status=$?
if [ "$status" -eq 0 ]; then
  echo "break_scan_link: the check passed a cut scan link"
  exit 1
fi
if ! grep -q '^FAIL scan_chains' "$scratch/check.log" || [ "$(grep -c '^FAIL' "$scratch/check.log")" -ne 1 ]; then
  echo "break_scan_link: the check did not fail on the scan chains alone"
  exit 1
fi
echo "break_scan_link: the check failed on the cut scan link"
