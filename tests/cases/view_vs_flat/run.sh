#!/usr/bin/env bash
# =============================================================================
# run.sh : flow/check/view_vs_flat.py on written dumps
# =============================================================================
#
# flat.txt holds two top endpoints fed from partitions and one top-to-top
# endpoint. view_optimistic.txt reads one of the two 0.01 ns better than
# flat, which must fail; view_pessimistic.txt reads both worse, which must
# pass; a view dump that lacks an endpoint must fail; a dump with an
# unparsed line must fail.

set -uo pipefail
cd "$(dirname "$0")"
check=../../../flow/check/view_vs_flat.py
failed=0
expect() {
  local want=$1; shift
  python3 "$check" "$@" > /tmp/view_vs_flat_case.log 2>&1
  local got=$?
  if { [ "$want" = pass ] && [ $got -ne 0 ]; } || { [ "$want" = fail ] && [ $got -eq 0 ]; }; then
    cat /tmp/view_vs_flat_case.log
    echo "view_vs_flat case: expected $want, exit $got: $*"
    failed=1
  fi
}
expect fail view_optimistic.txt flat.txt
expect pass view_pessimistic.txt flat.txt
head -n 1 view_pessimistic.txt > /tmp/view_vs_flat_short.txt
expect fail /tmp/view_vs_flat_short.txt flat.txt
printf 'u_x/D 0.1\n' > /tmp/view_vs_flat_bad.txt
expect fail /tmp/view_vs_flat_bad.txt flat.txt
[ $failed = 0 ] && echo "view_vs_flat cases: PASS (4 of 4)"
exit $failed
