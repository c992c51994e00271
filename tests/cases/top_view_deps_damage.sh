#!/usr/bin/env bash
# =============================================================================
# top_view_deps_damage.sh : the view check fails where the routed repair's
#                           typical view is no prerequisite of its stage
# =============================================================================
#
# With TOP_ROUTE_VIEWS emptied, make gds-top no longer builds the partition's
# typical view, which eco_post.tcl reads: flow/check/top_view_deps.sh must
# fail and name that view. The undamaged tree must pass.

set -uo pipefail
cd "$(dirname "$0")/../.."

out=$(flow/check/top_view_deps.sh 2>&1)
if [ $? -ne 0 ]; then
  echo "$out"
  echo "top_view_deps_damage: FAIL, the undamaged tree does not pass"
  exit 1
fi

out=$(flow/check/top_view_deps.sh TOP_ROUTE_VIEWS= 2>&1)
status=$?
echo "$out"
if [ $status -eq 0 ]; then
  echo "top_view_deps_damage: FAIL, the damaged tree passes"
  exit 1
fi
if ! grep -q '^VIEWS NOT BUILT by gds-top, but read by the top.s flow: mset_tracker_typ.lib$' <<<"$out"; then
  echo "top_view_deps_damage: FAIL, the typical view is not named"
  exit 1
fi
echo "top_view_deps_damage: PASS, the damaged tree fails on mset_tracker_typ.lib only"
