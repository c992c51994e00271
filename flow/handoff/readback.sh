#!/usr/bin/env bash
# =============================================================================
# readback.sh : hand-off files read back by the tools that take them
# =============================================================================

set -uo pipefail

usage() {
  echo "usage: flow/handoff/readback.sh DIR [CHECK...]    (from the repository root)"
  echo "  checks: manifest link views spef gds def sdc (default: all)"
  exit 2
}

[ $# -ge 1 ] || usage
dir=$1
shift
checks=${*:-manifest link views spef gds def sdc}
[ -d "$dir" ] || { echo "READBACK FAIL: $dir is missing"; exit 1; }

here=$(dirname "$0")
log=$dir/readback
mkdir -p "$log"
python=${PYTHON_EXE:-/opt/eda/bin/python3}

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram
kit_lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
  $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"

declare -A cell_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A sram_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)

kit_libs() {
  local corner=$1
  echo "$platform/lib/sg13g2_stdcell_${cell_corner[$corner]}.lib" \
    "$sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_${sram_corner[$corner]}.lib" \
    "$sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_${sram_corner[$corner]}.lib"
}

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

passed=0
failed=0

# A step passes on its own PASS line and exit code, with no error in its log.
# Warnings that a name was not found in the netlist count as errors too.
run_step() {
  local name=$1 tool=$2 inputs=$3
  shift 3
  local file=$log/$name.log
  for input in $inputs; do
    if [ ! -f "$input" ]; then
      echo "READBACK FAIL: $name: $input is missing"
      failed=$((failed + 1))
      return
    fi
  done
  case $tool in
    openroad) env "$@" openroad -no_init -no_splash -threads 1 -exit "$here/readback.tcl" > "$file" 2>&1 ;;
    sta)      env "$@" sta -no_init -no_splash -exit "$here/readback.tcl" > "$file" 2>&1 ;;
  esac
  local status=$?
  local errors
  errors=$(grep -E '^\[?ERROR|^Error|not found' "$file" | head -n 3)
  if [ $status -eq 0 ] && [ -z "$errors" ] && grep -q '^READBACK PASS' "$file"; then
    echo "$name: $(sed -n 's/^READBACK PASS: //p' "$file")"
    sed -n 's/^READBACK NOTE: /  note: /p' "$file"
    passed=$((passed + 1))
  else
    echo "READBACK FAIL: $name (exit $status), see $file"
    grep '^READBACK FAIL' "$file" | head -n 3
    [ -n "$errors" ] && echo "$errors"
    failed=$((failed + 1))
  fi
}

top=$dir/mset_top
tracker=$dir/mset_tracker

# Nets with routing in a DEF, which the extraction must annotate one for one
routed_nets() {
  awk '/^NETS / { inside = 1; next }
       /^END NETS/ { count += routed; inside = 0 }
       inside && /^ *- / { count += routed; routed = 0 }
       inside && /ROUTED|FIXED|COVER/ { routed = 1 }
       END { print count + 0 }' "$1"
}

for check in $checks; do
  echo "== $check"
  case $check in
    manifest)
      if "$python" "$here/manifest.py" --root "$dir" --verify > "$log/manifest.log" 2>&1; then
        tail -n 1 "$log/manifest.log"
        passed=$((passed + 1))
      else
        grep -m 5 FAIL "$log/manifest.log"
        failed=$((failed + 1))
      fi
      ;;

    link)
      for corner in slow typ fast; do
        lef=$tracker/mset_tracker.lef
        lib=$tracker/mset_tracker_$corner.lib
        run_step link_$corner openroad "$lef $lib $top/mset_top.v" \
          RB_STEP=link RB_LEFS="$kit_lefs $lef" RB_LIBS="$(kit_libs $corner) $lib" RB_NETLIST=$top/mset_top.v
      done
      ;;

    views)
      libs="$top/mset_top_slow.lib $top/mset_top_typ.lib $top/mset_top_fast.lib"
      run_step views openroad "$top/mset_top.lef $libs" \
        RB_STEP=views RB_LEFS="$kit_lefs $tracker/mset_tracker.lef $top/mset_top.lef" RB_LIBS="$libs"
      ;;

    spef)
      tracker_routed=$([ -f $tracker/mset_tracker.def ] && routed_nets $tracker/mset_tracker.def)
      top_routed=$([ -f $top/mset_top.def ] && routed_nets $top/mset_top.def)
      for corner in slow typ fast; do
        spef=$tracker/mset_tracker_$corner.spef
        run_step spef_tracker_$corner sta "$tracker/mset_tracker.v $tracker/mset_tracker.def $spef" \
          RB_STEP=spef RB_DESIGN=mset_tracker RB_LIBS="$(kit_libs $corner)" \
          RB_NETLIST=$tracker/mset_tracker.v RB_SPEF=$spef RB_ROUTED=$tracker_routed
        lib=$tracker/mset_tracker_$corner.lib
        spef=$top/mset_top_$corner.spef
        run_step spef_top_$corner sta "$lib $top/mset_top.v $top/mset_top.def $spef" \
          RB_STEP=spef RB_DESIGN=mset_top RB_LIBS="$(kit_libs $corner) $lib" \
          RB_NETLIST=$top/mset_top.v RB_SPEF=$spef RB_ROUTED=$top_routed
      done
      ;;

    gds)
      for level in tracker top; do
        if [ $level = tracker ]; then
          arguments="$tracker/mset_tracker.gds mset_tracker"
        else
          arguments="$top/mset_top.gds mset_top mset_tracker 4"
        fi
        if "$python" "$here/readback_gds.py" $arguments > "$log/gds_$level.log" 2>&1 \
            && grep -q '^READBACK PASS' "$log/gds_$level.log"; then
          echo "gds_$level: $(sed -n 's/^READBACK PASS: //p' "$log/gds_$level.log")"
          passed=$((passed + 1))
        else
          echo "READBACK FAIL: gds_$level, see $log/gds_$level.log"
          grep -m 3 'FAIL\|Error' "$log/gds_$level.log"
          failed=$((failed + 1))
        fi
      done
      ;;

    def)
      run_step def_tracker openroad "$tracker/mset_tracker.def" \
        RB_STEP=def RB_DESIGN=mset_tracker RB_LEFS="$kit_lefs" RB_DEF=$tracker/mset_tracker.def
      run_step def_top openroad "$tracker/mset_tracker.lef $top/mset_top.def" \
        RB_STEP=def RB_DESIGN=mset_top RB_LEFS="$kit_lefs $tracker/mset_tracker.lef" RB_DEF=$top/mset_top.def
      ;;

    sdc)
      for mode in ${HANDOFF_MODES:-func mbist shift capture}; do
        sdc=$tracker/mset_tracker.$mode.sdc
        run_step sdc_tracker_$mode sta "$tracker/mset_tracker.v $sdc" \
          RB_STEP=sdc RB_DESIGN=mset_tracker RB_LIBS="$(kit_libs slow)" \
          RB_NETLIST=$tracker/mset_tracker.v RB_SDC=$sdc
        lib=$tracker/mset_tracker_slow.lib
        sdc=$top/mset_top.$mode.sdc
        run_step sdc_top_$mode sta "$lib $top/mset_top.v $sdc" \
          RB_STEP=sdc RB_DESIGN=mset_top RB_LIBS="$(kit_libs slow) $lib" \
          RB_NETLIST=$top/mset_top.v RB_SDC=$sdc
      done
      ;;

    *)
      echo "READBACK FAIL: unknown check $check"
      failed=$((failed + 1))
      ;;
  esac
done

echo "readback: $passed passed, $failed failed"
[ $failed -eq 0 ]
