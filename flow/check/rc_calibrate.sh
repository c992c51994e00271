#!/usr/bin/env bash
# =============================================================================
# rc_calibrate.sh : fit the flow's wire RC to sign-off's SPEF
# =============================================================================

set -euo pipefail

usage="usage: flow/check/rc_calibrate.sh RUN ODB CORNER=SPEF... (e.g. slow=build/signoff/mset_tracker/parasitics/slow_1p08V_125C.spef)"
if [ $# -lt 3 ]; then
  echo "$usage" >&2
  exit 2
fi
run=$1
odb=$2
shift 2
[ -f "$odb" ] || { echo "rc_calibrate: no database $odb" >&2; exit 1; }

spefs=""
for pair in "$@"; do
  corner=${pair%%=*}
  spef=${pair#*=}
  [ "$corner" != "$pair" ] || { echo "$usage" >&2; exit 2; }
  [ -f "$spef" ] || { echo "rc_calibrate: no SPEF $spef for corner $corner" >&2; exit 1; }
  spefs="$spefs $corner $(realpath "$spef")"
done

flow_home=${FLOW_HOME:-/opt/orfs/flow}
pdk_root=${PDK_ROOT:-/opt/pdk}
platform=$flow_home/platforms/ihp-sg13g2
sram=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib
work=$(realpath -m "${RC_WORK:-build/rc_cal}")
out=$(realpath -m "${RC_OUT:-flow/common/layer_rc.tcl}")
mkdir -p "$work"
rm -f "$work/routed.tsv" "$work/steiner.spef" "$work/rc_fit.txt"

# Slow views only: the Liberty serves to build the timing graph for the
# placement estimate, and delays are not used.
RC_ODB=$(realpath "$odb") RC_RUN=$run RC_SPEFS="$spefs" RC_OUT=$out RC_WORK=$work \
  RC_LEF=$platform/lef/sg13g2_tech.lef \
  RC_LIBS="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
  openroad -no_init -threads 1 -exit "$(dirname "$0")/rc_calibrate.tcl" > "$work/rc_calibrate.log" 2>&1 \
  || { tail -5 "$work/rc_calibrate.log" >&2; echo "rc_calibrate: openroad failed, see $work/rc_calibrate.log" >&2; exit 1; }

[ -s "$work/rc_fit.txt" ] || { echo "rc_calibrate: no fit report" >&2; exit 1; }
cat "$work/rc_fit.txt"
echo "wrote $out"
