#!/usr/bin/env bash
# =============================================================================
# view_hold.sh : the partition's views read no top hold endpoint better than
#                flat timing of both netlists does
# =============================================================================
#
# The top's flow and sign-off time the partitions by their Liberty views.
# Hold at each top endpoint fed from a partition is timed twice in
# functional mode at both corners, on sign-off's netlists and parasitics:
# flat (flow/check/flat_timing.sh --dump) and with the partitions by their
# views (--view-lib); flow/check/view_vs_flat.py fails if the view reads any
# such endpoint better than flat.
#
# usage: flow/check/view_hold.sh [VIEW_LIB] [OUT]   (from the repository root)
#        VIEW_LIB holds CORNER for slow or fast; the default is the
#        partition's views in the build folder.

set -uo pipefail
view_lib=${1:-build/mset_tracker/results/ihp-sg13g2/mset_tracker/base/mset_tracker_CORNER.lib}
out=${2:-build/check/view_hold}
mkdir -p "$out"
status=0
flow/check/flat_timing.sh --modes func --dump "$out/flat" --out "$out/flat_reports"
flat=$?
flow/check/flat_timing.sh --modes func --view-lib "$view_lib" --dump "$out/view" --out "$out/view_reports"
view=$?
# Flat timing's verdict is the flat-timing step's; here it must have run.
if [ $flat -gt 1 ] || [ $view -ne 3 ]; then
  echo "VIEW FAIL: timing did not run (flat exit $flat, views exit $view, 3 expected)"
  exit 1
fi
for corner in slow fast; do
  echo "corner $corner, mode func:"
  python3 flow/check/view_vs_flat.py "$out/view.func.$corner" "$out/flat.func.$corner" || status=1
done
exit $status
