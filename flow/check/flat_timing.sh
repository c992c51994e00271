#!/usr/bin/env bash
# =============================================================================
# flat_timing.sh : flat setup and hold across the hierarchy
# =============================================================================

set -uo pipefail

top_netlist=build/signoff/mset_top/layout/final.v
tracker_netlist=build/signoff/mset_tracker/layout/final.v
# CORNER stands for the corner's name: slow_1p08V_125C or fast_1p32V_m40C
top_spef=build/signoff/mset_top/parasitics/CORNER.spef
tracker_spef=build/signoff/mset_tracker/parasitics/CORNER.spef
modes="func mbist shift capture"
corners="slow fast"
clocks=propagated
dry_run=0
view_lib=""
dump=""
out=build/check/flat_timing

usage() {
  cat <<EOF
usage: flow/check/flat_timing.sh [options]    (from the repository root)
  --top-netlist FILE    top netlist                  ($top_netlist)
  --tracker-netlist FILE partition netlist           ($tracker_netlist)
  --top-spef FILE       top parasitics, CORNER is replaced   ($top_spef)
  --tracker-spef FILE   partition parasitics, read once for each instance ($tracker_spef)
  --modes "LIST"        ($modes)
  --corners "LIST"      ($corners)
  --ideal-clocks        clocks stay ideal, for netlists without a clock tree
  --dry-run             no parasitics; reports are marked DRY RUN, exit 3 at best
  --view-lib FILE       partitions timed by this Liberty view (CORNER is replaced by
                        slow or fast), as the top's sign-off
                        times them; a comparison, never a pass (exit 3 at best)
  --dump FILE           hold endpoints within 0.3 ns with their startpoints, into
                        FILE.MODE.CORNER (flow/check/view_vs_flat.py compares two)
  --out DIR             reports                      ($out)
EOF
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist)     top_netlist=$2; shift 2 ;;
    --tracker-netlist) tracker_netlist=$2; shift 2 ;;
    --top-spef)        top_spef=$2; shift 2 ;;
    --tracker-spef)    tracker_spef=$2; shift 2 ;;
    --modes)           modes=$2; shift 2 ;;
    --corners)         corners=$2; shift 2 ;;
    --ideal-clocks)    clocks=ideal; shift ;;
    --dry-run)         dry_run=1; shift ;;
    --view-lib)        view_lib=$2; shift 2 ;;
    --dump)            dump=$2; shift 2 ;;
    --out)             out=$2; shift 2 ;;
    *)                 usage ;;
  esac
done

mkdir -p "$out"
failed=0
for corner in $corners; do
  case $corner in
    slow) corner_name=slow_1p08V_125C ;;
    fast) corner_name=fast_1p32V_m40C ;;
    *)    echo "FLAT FAIL: unknown corner $corner"; exit 1 ;;
  esac
  top_corner_spef=${top_spef//CORNER/$corner_name}
  tracker_corner_spef=${tracker_spef//CORNER/$corner_name}
  if [ $dry_run = 1 ]; then
    top_corner_spef=""
    tracker_corner_spef=""
  fi
  corner_view_lib=${view_lib//CORNER/$corner}
  [ -n "$view_lib" ] && tracker_corner_spef=""
  for file in "$top_netlist" "$tracker_netlist" $top_corner_spef $tracker_corner_spef $corner_view_lib; do
    if [ ! -f "$file" ]; then
      echo "FLAT FAIL: $file is missing"
      exit 1
    fi
  done

  for mode in $modes; do
    report=$out/$mode.$corner.rpt
    env FT_CORNER=$corner FT_CORNER_NAME=$corner_name FT_MODE=$mode FT_CLOCKS=$clocks \
      FT_INSTANCES="u_tracker0 u_tracker1 u_tracker2 u_tracker3" FT_OUT="$out" \
      FT_CELL_LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib" \
      FT_TOP_NETLIST="$top_netlist" FT_TRACKER_NETLIST="$tracker_netlist" \
      FT_TOP_SPEF="$top_corner_spef" FT_TRACKER_SPEF="$tracker_corner_spef" \
      FT_VIEW_LIB="$corner_view_lib" FT_DUMP="${dump:+$dump.$mode.$corner}" \
      sta -no_init -no_splash -exit flow/check/flat_timing.tcl > "$report" 2>&1
    status=$?
    grep -h '^FLAT' "$report" | awk '!seen[$0]++'
    if [ -n "$view_lib" ]; then
      [ $status -eq 3 ] || { tail -n 5 "$report"; failed=1; }
      continue
    fi
    if [ $status -ne 0 ] || ! grep -q '^FLAT PASS\|^FLAT DRY RUN:' "$report"; then
      grep -q '^FLAT' "$report" || tail -n 5 "$report"
      failed=1
    fi
  done
done

if [ $failed = 1 ]; then
  echo "FLAT FAIL: see $out"
  exit 1
fi

if [ -n "$view_lib" ]; then
  echo "FLAT NOT FLAT: partitions timed by $view_lib; a comparison, not a sign-off result"
  exit 3
fi

# A dry run never passes: without parasitics it judges nothing that sign-off
# needs.
if [ $dry_run = 1 ]; then
  echo "FLAT DRY RUN: no negative slack, but no parasitics were read; not a sign-off result"
  exit 3
fi
echo "FLAT PASS"
