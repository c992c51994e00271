#!/usr/bin/env bash
# =============================================================================
# view_arcs.sh : the partition view's clock-to-output arcs against its netlist
# =============================================================================
#
# A measurement, not a verdict: for each output of the routed partition, the
# view's clock-to-output delay at a load, against the earliest arrival that
# the partition netlist gives on the same extraction at that load, with the
# clock port driven ideally or at a given slew. Flat timing of both levels
# (flow/check/flat_timing.sh) judges; this shows how far the view is from
# the netlist, and in which direction, without the top. Exits 1 if it cannot
# run or read its results.
#
# usage: flow/check/view_arcs.sh [CORNER] [LOADS] [CLOCK_SLEWS]   (from the repository root)
#        defaults: fast, "0 0.02 0.06" pF, "ideal 0.08" ns

set -uo pipefail
corner=${1:-fast}
loads=${2:-0 0.02 0.06}
slews=${3:-ideal 0.08}
base=build/mset_tracker/results/ihp-sg13g2/mset_tracker/base
out=build/check/view_arcs
here=flow/check/view_arcs
case $corner in
  slow) cells=sg13g2_stdcell_slow_1p08V_125C; sram=slow_1p08V_125C ;;
  fast) cells=sg13g2_stdcell_fast_1p32V_m40C; sram=fast_1p32V_m55C ;;
  typ)  cells=sg13g2_stdcell_typ_1p20V_25C;  sram=typ_1p20V_25C ;;
  *) echo "view_arcs: unknown corner $corner"; exit 1 ;;
esac
libs="${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/$cells.lib ${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram.lib"
for file in $libs $base/6_final.v $base/mset_tracker_$corner.spef $base/mset_tracker_$corner.lib; do
  [ -f "$file" ] || { echo "view_arcs: $file is missing"; exit 1; }
done
mkdir -p $out
status=0
for slew in $slews; do
  for load in $loads; do
    tag=$corner.$load.$slew
    env VA_LIBS="$libs" VA_NETLIST=$base/6_final.v VA_SPEF=$base/mset_tracker_$corner.spef \
      VA_SDC=constraints/mset_tracker.func.sdc VA_CLOCK_SLEW=$slew VA_LOAD=$load VA_OUT=$out/$tag.txt \
      sta -no_init -no_splash -exit $here/arrivals.tcl > $out/$tag.log 2>&1 || { echo "view_arcs: sta failed, $out/$tag.log"; status=1; continue; }
    echo "corner $corner, clock slew at the pin $slew:"
    python3 $here/compare.py $base/mset_tracker_$corner.lib $out/$tag.txt $load || status=1
  done
done
exit $status
