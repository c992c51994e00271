#!/usr/bin/env bash
# =============================================================================
# ir_instances.sh : IR drop of every partition instance under the virus
# =============================================================================

set -euo pipefail

results=build/mset_tracker/results/ihp-sg13g2/mset_tracker/base
top_results=build/mset_top/results/ihp-sg13g2/mset_top/base
tracker_odb=$results/6_final.odb
tracker_spef=$results/6_final.spef
top_odb=$top_results/6_final.odb
top_spef=$top_results/6_final.spef
scale=1.25
limit_pct=2.0
out=build/check/ir_instances
saif=""
window=""
threads=4

usage() {
  cat <<EOF
usage: flow/check/ir_instances.sh [options]    (from the repository root)
  --tracker-odb FILE   partition database            ($tracker_odb)
  --tracker-spef FILE  its parasitics, or none        ($tracker_spef)
  --top-odb FILE       top database                   ($top_odb)
  --top-spef FILE      its parasitics, or none        ($top_spef)
  --scale X            power scale                    ($scale)
  --limit-pct P        limit per rail, % of supply    ($limit_pct)
  --out DIR            output folder                  ($out)
  --saif FILE          activity of an earlier run; no simulation
  --window FROM TO     power window in ns; skips the run that finds it
EOF
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --tracker-odb)  tracker_odb=$2; shift 2 ;;
    --tracker-spef) tracker_spef=$2; shift 2 ;;
    --top-odb)      top_odb=$2; shift 2 ;;
    --top-spef)     top_spef=$2; shift 2 ;;
    --scale)        scale=$2; shift 2 ;;
    --limit-pct)    limit_pct=$2; shift 2 ;;
    --out)          out=$2; shift 2 ;;
    --saif)         saif=$2; shift 2 ;;
    --window)       window="$2 $3"; shift 3 ;;
    *)              usage ;;
  esac
done

for file in "$tracker_odb" "$top_odb"; do
  [ -f "$file" ] || { echo "IR FAIL: $file is missing"; exit 1; }
done
[ "$tracker_spef" = none ] && tracker_spef=""
[ "$top_spef" = none ] && top_spef=""
for file in $tracker_spef $top_spef; do
  [ -f "$file" ] || { echo "IR FAIL: $file is missing (give none to estimate)"; exit 1; }
done

mkdir -p "$out"
log=$out/log
mkdir -p "$log"

# -----------------------------------------------------------------------------
# Libraries and settings
# -----------------------------------------------------------------------------

libs=$PDK_ROOT/ihp-sg13g2/libs.ref
export PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2
export IR_OUT=$out
export IR_SUPPLY=1.2
export IR_SCALE=$scale
export IR_LIMIT_PCT=$limit_pct
# Standard cells from the flow's platform, as sign-off reads them. The top
# needs no view of the partition: its instances leave the top's grid.
tracker_libs="$PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  $libs/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
top_libs="$tracker_libs
  $libs/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"

# Full duty from the typical Liberty: the clock-pin energy of one write and one
# read a cycle (2P, 42.32 + 36.01 pJ) and of a write-through, the costliest
# access of the single port (1P, 47.61 pJ), at 120 MHz
export IR_MACRO_FULL_MW="RM_IHPSG13_2P_512x32_c2_bm_bist 9.40 RM_IHPSG13_1P_512x32_c2_bm_bist 5.71"

openroad_stage() {
  local stage=$1 name=$2
  shift 2
  echo "== $stage $name"
  env IR_STAGE=$stage "$@" openroad -no_init -no_splash -threads 1 -exit \
    flow/check/ir_instances.tcl > "$log/$stage$name.log" 2>&1 || {
      if grep -q '^Static IR drop' "$log/$stage$name.log"; then
        sed -n '/^Static IR drop/,$p' "$log/$stage$name.log"
      else
        grep -h '^IR \|ERROR\|Error' "$log/$stage$name.log" | tail -n 20
      fi
      echo "IR FAIL: stage $stage$name, see $log/$stage$name.log"
      exit 1
    }
  grep -h '^IR ' "$log/$stage$name.log" || true
}

# -----------------------------------------------------------------------------
# Virus activity on the netlists of both databases
# -----------------------------------------------------------------------------

if [ -z "$saif" ]; then
  sim=$out/sim
  mkdir -p "$sim"
  for level in mset_tracker mset_top; do
    odb=$([ $level = mset_tracker ] && echo "$tracker_odb" || echo "$top_odb")
    echo "read_db $odb; write_verilog $sim/$level.v" > "$sim/netlist_$level.tcl"
    openroad -no_init -no_splash -exit "$sim/netlist_$level.tcl" > "$log/netlist_$level.log" 2>&1 || {
      tail -n 5 "$log/netlist_$level.log"
      echo "IR FAIL: no netlist from $odb"
      exit 1
    }
  done

  # The kit's cell models take their inputs through the timing checks'
  # delayed copies, which Verilator leaves undriven; they are tied to the pins.
  cells=$libs/sg13g2_stdcell/verilog
  awk '/^[ \t]*wire delayed_/ {
         line = $0; sub(/^[ \t]*wire[ \t]+/, "", line); sub(/;.*$/, "", line)
         count = split(line, names, /,[ \t]*/)
         for (i = 1; i <= count; i++) { pin = names[i]; sub(/^delayed_/, "", pin); printf "\twire %s = %s;\n", names[i], pin }
         next }
       { print }' "$cells/sg13g2_stdcell.v" > "$sim/cells.v"

  # The bench runs as it is; this main opens the activity file over the power
  # window only.
  cat > "$sim/main.cpp" <<'EOF'
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vbench.h"

// commandArgsPlusMatch returns a buffer that its next call overwrites
static std::string plus_value(VerilatedContext* context, const char* name) {
  const std::string match = context->commandArgsPlusMatch(name);
  return match.empty() ? "" : match.substr(std::strlen(name) + 1);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vbench>(context.get(), "");
  const std::string file = plus_value(context.get(), "saif_file=");
  const uint64_t from = std::strtoull(plus_value(context.get(), "saif_from_ps=").c_str(), nullptr, 10);
  const uint64_t to = std::strtoull(plus_value(context.get(), "saif_to_ps=").c_str(), nullptr, 10);
  VerilatedSaifC trace;
  bool tracing = false;
  bool done = file.empty();
  while (!context->gotFinish()) {
    if (!done && !tracing && context->time() >= from) {
      top->trace(&trace, 99);
      trace.dumpvars(0, "mset_tb.dut");
      trace.open(file.c_str());
      tracing = true;
    }
    top->eval();
    if (tracing) trace.dump(context->time());
    if (!top->eventsPending()) break;
    const uint64_t next = top->nextTimeSlot();
    if (tracing && next > to) {
      trace.dump(to);
      trace.close();
      tracing = false;
      done = true;
    }
    context->time(next);
  }
  if (tracing) trace.close();
  top->final();
  return 0;
}
EOF

  # Synthesis names most cells and nets with a leading '_', which Verilator
  # leaves out of traces unless told.
  echo "== verilator"
  verilator --cc --exe --build --timing --trace-saif --trace-underscore -j $threads --output-split 20000 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
    --timescale 1ns/1ps --prefix Vbench --top-module mset_tb -Mdir "$sim/obj" \
    "$cells/sg13g2_udp.v" "$sim/cells.v" \
    tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    "$sim/mset_tracker.v" "$sim/mset_top.v" tb/mset_tb.sv "$sim/main.cpp" \
    > "$log/verilator.log" 2>&1 || { tail -n 30 "$log/verilator.log"; echo "IR FAIL: bench build"; exit 1; }

  bench_run() {
    local name=$1
    shift
    "$sim/obj/Vbench" +test=virus +period_ns=8.333 "$@" > "$log/$name.log" 2>&1 || true
    if [ "$(grep -v '^- ' "$log/$name.log" | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log/$name.log"; then
      echo "IR FAIL: the virus fails on the netlists, see $log/$name.log"
      exit 1
    fi
    grep '^FIGURE' "$log/$name.log"
  }

  # The bench prints its power window at the end, so a first run finds it
  if [ -z "$window" ]; then
    echo "== virus, window"
    bench_run window
    window="$(awk '/^FIGURE power_from_ns/ {print $3}' "$log/window.log") $(awk '/^FIGURE power_to_ns/ {print $3}' "$log/window.log")"
  fi
  read -r from_ns to_ns <<< "$window"
  echo "== virus, activity from $from_ns to $to_ns ns"
  bench_run activity +saif_from_ps=${from_ns}000 +saif_to_ps=${to_ns}000 +saif_file=$sim/virus_raw.saif

  # Verilator counts the time before the window as low and the duration
  # from zero, so both are taken back to the window. The SAIF reader takes
  # no '/' inside a name, where the top's hierarchical names take '.', and no
  # name that starts with '$' (Verilator's unnamed primitives).
  sed -E ':next; s#^([[:space:]]*\((INSTANCE )?[^ /()]*)/#\1.#; t next' "$sim/virus_raw.saif" |
    awk -v from=${from_ns}000 -v to=${to_ns}000 '
      /^\(DURATION / { printf "(DURATION %d)\n", to - from; next }
      /^[ \t]*\(INSTANCE \$/ { sub(/INSTANCE \$/, "INSTANCE _") }
      match($0, /\(T0 [0-9]+\)/) {
        low = substr($0, RSTART + 4, RLENGTH - 5) - from
        if (low < 0) { print "negative low time: " $0 > "/dev/stderr"; exit 1 }
        $0 = substr($0, 1, RSTART + 3) sprintf("%d", low) substr($0, RSTART + RLENGTH - 1)
      }
      { print }' > "$sim/virus.saif" || { echo "IR FAIL: the activity file does not convert"; exit 1; }
  saif=$sim/virus.saif
fi
[ -f "$saif" ] || { echo "IR FAIL: $saif is missing"; exit 1; }
export IR_SAIF=$saif

# -----------------------------------------------------------------------------
# Analysis
# -----------------------------------------------------------------------------

openroad_stage geometry "" IR_TOP_ODB="$top_odb"

openroad_stage power _tracker IR_LIBS="$tracker_libs" IR_ODB="$tracker_odb" \
  IR_SPEF="$tracker_spef" IR_SDC=constraints/mset_tracker.func.sdc \
  IR_SCOPES="mset_tb/dut/u_tracker0 mset_tb/dut/u_tracker1 mset_tb/dut/u_tracker2 mset_tb/dut/u_tracker3"
openroad_stage power _top IR_LIBS="$top_libs" IR_ODB="$top_odb" \
  IR_SPEF="$top_spef" IR_SDC=constraints/mset_top.func.sdc IR_SCOPES=mset_tb/dut

# The four instances run side by side, one thread each
pids=""
for index in 0 1 2 3; do
  openroad_stage partition _u_tracker$index IR_LIBS="$tracker_libs" IR_ODB="$tracker_odb" \
    IR_SPEF="$tracker_spef" IR_SDC=constraints/mset_tracker.func.sdc \
    IR_INSTANCE=u_tracker$index IR_SCOPE=mset_tb/dut/u_tracker$index &
  pids="$pids $!"
done
for pid in $pids; do
  wait $pid || exit 1
done

openroad_stage top "" IR_LIBS="$top_libs" IR_ODB="$top_odb" IR_SPEF="$top_spef" \
  IR_SDC=constraints/mset_top.func.sdc IR_SCOPE=mset_tb/dut
sed -n '/^Static IR drop/,$p' "$log/top.log"
