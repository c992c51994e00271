#!/usr/bin/env bash
# =============================================================================
# top_view_deps.sh : every partition view that the top's flow reads is built
#                    by make gds-top from an empty build folder
# =============================================================================
#
# The top's flow reads the partition's views from TRACKER_VIEWS: the files
# that flow/mset_top/config.mk names there (abstract, GDS, Liberty at each
# corner) and those that the top's scripts open there. Each must be a target
# that make remakes for gds-top when the build folder is empty; a view that
# only another target happens to build leaves gds-top stopping in the stage
# that reads it. make runs with -n, and the flow's own make calls are
# replaced by ':', so nothing is built; the check takes a second.
#
# usage: flow/check/top_view_deps.sh [--config FILE] [--makefile FILE] [VAR=VALUE ...]
#        (from the repository root; VAR=VALUE goes to make, as in the
#        damaged case tests/cases/top_view_deps_damage.sh)

set -uo pipefail

config=flow/mset_top/config.mk
makefile=Makefile
make_vars=()
while [ $# -gt 0 ]; do
  case $1 in
    --config)   config=$2; shift 2 ;;
    --makefile) makefile=$2; shift 2 ;;
    *=*)        make_vars+=("$1"); shift ;;
    *) echo "usage: $0 [--config FILE] [--makefile FILE] [VAR=VALUE ...]"; exit 2 ;;
  esac
done

fail() {
  echo "VIEWS FAIL: $*"
  exit 1
}

[ -f "$config" ] || fail "$config is missing"
[ -f "$makefile" ] || fail "$makefile is missing"

# Views named in the top's configuration and opened by its scripts
views=$( { grep -o '\$(TRACKER_VIEWS)/[A-Za-z0-9_.]*' "$config";
           grep -ho '\$::env(TRACKER_VIEWS)/[A-Za-z0-9_.]*' flow/mset_top/*.tcl; } |
         sed 's|.*/||' | sort -u)
[ -n "$views" ] || fail "no view under TRACKER_VIEWS found in $config or flow/mset_top/*.tcl"

empty=$(mktemp -d)
trap 'rm -rf "$empty"' EXIT
trace=$empty.trace
make -n --debug=b -f "$makefile" BUILD="$empty" TOP_ORFS=: TRACKER_ORFS=: "${make_vars[@]}" gds-top > "$trace" 2>&1
status=$?
trap 'rm -rf "$empty" "$trace"' EXIT
[ $status -eq 0 ] || { tail -n 5 "$trace"; fail "make -n gds-top exits $status"; }

remade=$(sed -n "s/^ *Must remake target '\(.*\)'\.$/\1/p" "$trace" | sort -u)
top_gds="$empty/mset_top/results/ihp-sg13g2/mset_top/base/6_final.gds"
grep -qxF "$top_gds" <<<"$remade" || fail "make -n gds-top does not remake $top_gds; the trace is not read"

base="$empty/mset_tracker/results/ihp-sg13g2/mset_tracker/base"
missing=0
count=0
for view in $views; do
  count=$((count + 1))
  if grep -qxF "$base/$view" <<<"$remade"; then
    echo "VIEWS built by gds-top: $view"
  else
    echo "VIEWS NOT BUILT by gds-top, but read by the top's flow: $view"
    missing=$((missing + 1))
  fi
done

[ $missing -eq 0 ] || fail "$missing of $count partition views that the top reads are not built by make gds-top"
echo "VIEWS PASS: all $count partition views that the top reads are built by make gds-top"
