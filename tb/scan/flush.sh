#!/usr/bin/env bash
# =============================================================================
# flush.sh : scan shift simulation through every chain of a level
# =============================================================================

set -euo pipefail

usage() {
  echo "usage: tb/scan/flush.sh [--self-test] mset_tracker NETLIST" >&2
  echo "       tb/scan/flush.sh [--self-test] mset_top NETLIST PARTITION_NETLIST" >&2
  echo "NETLIST is a Verilog netlist or an OpenROAD database (.odb)." >&2
  exit 2
}

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
level=${1:-}
case "$level" in
  mset_tracker) [ $# -eq 2 ] || usage ;;
  mset_top)     [ $# -eq 3 ] || usage ;;
  *)            usage ;;
esac

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${BUILD:-$root/build}/scan/$level")
timeout=${SCAN_TIMEOUT:-600}
jobs=${SCAN_JOBS:-4}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

[ "$jobs" -ge 1 ] || fail "SCAN_JOBS must be 1 or more"
for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "tool $tool is missing"
done
for model in "$kit/sg13g2_stdcell.v" "$kit/sg13g2_udp.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"; do
  [ -f "$model" ] || fail "cell model $model is missing"
done
mkdir -p "$out"
rm -rf "$out/flush" "$out/clean" "$out/enable_low" "$out/crossed_links"

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# A database is written out as Verilog first.
netlist() {
  local path=$1 name=$2
  [ -f "$path" ] || fail "netlist $path is missing"
  converted=$(realpath "$path")
  case "$path" in
    *.odb)
      command -v openroad > /dev/null || fail "tool openroad is missing"
      printf 'read_db %s\nwrite_verilog %s\n' "$(realpath "$path")" "$out/$name.v" > "$out/$name.tcl"
      timeout "$timeout" openroad -no_init -no_splash -exit -threads 4 "$out/$name.tcl" > "$out/$name.log" 2>&1 \
        || fail "openroad could not write $path as Verilog (see $out/$name.log)"
      converted=$out/$name.v ;;
  esac
}

netlist "$2" "$level"
design=$converted
partition=""
if [ "$level" = mset_top ]; then
  netlist "$3" mset_tracker
  partition=$converted
fi

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# The kit's flops update Q with no delay, so in a zero-delay netlist a flop
# behind a few more clock buffers would already see its neighbour's new
# value. A delay of 0.1 ns on Q and Q_N puts every capture ahead of every
# update. The clock gate is taken from the project's own model. The macros
# use the kit's functional models, because the project's own, with their
# planted faults, need string methods that Icarus lacks.
awk '/^module sg13g2_slgcp_1 /{skip=1} !skip{print} skip && /^endmodule/{skip=0}' "$kit/sg13g2_stdcell.v" \
  | sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' > "$out/cells.v"
models=("$out/cells.v" "$kit/sg13g2_udp.v" "$root/tb/cells/sg13g2_slgcp_1.v"
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
grep -q 'buf #(0.1) (Q, ' "$out/cells.v" || fail "no flop output found in $kit/sg13g2_stdcell.v"

# -----------------------------------------------------------------------------
# Trace and shift
# -----------------------------------------------------------------------------

flush() {
  local design=$1 partition=$2 work=$3
  local partition_option=()
  mkdir -p "$work"
  [ -n "$partition" ] && partition_option=(--partition "mset_tracker=$partition")
  local status=0
  timeout "$timeout" python3 "$root/tb/scan/scan_chains.py" --top "$level" "${partition_option[@]}" \
    --models "${models[@]}" --out "$work" "$design" || status=$?
  [ $status -eq 124 ] && { echo "SCAN FAIL trace timed out after $timeout s"; return 1; }
  [ $status -eq 0 ] || return 1
  local chains
  chains=$(wc -l < "$work/scan_chains.hex")
  iverilog -g2012 -o "$work/flush.vvp" -s scan_flush_tb -DFUNCTIONAL -DSCAN_CHAINS="$chains" -I "$work" \
    "${models[@]}" "$design" $partition "$root/tb/scan/scan_flush_tb.sv" > "$work/compile.log" 2>&1 \
    || { tail -n 20 "$work/compile.log"; echo "SCAN FAIL iverilog could not compile the bench"; return 1; }

  # One run for each of up to SCAN_JOBS groups, side by side
  local runs run result=0 pids=()
  runs=$(awk '{print $3}' "$work/scan_chains.hex" | sort -u | wc -l)
  [ "$runs" -gt "$jobs" ] && runs=$jobs
  for ((run = 0; run < runs; run++)); do
    (cd "$work" && exec timeout "$timeout" vvp -n flush.vvp +run=$run +runs=$runs > run$run.log 2>&1) &
    pids+=($!)
  done
  for ((run = 0; run < runs; run++)); do
    status=0
    wait "${pids[$run]}" || status=$?
    grep -E '^SCAN' "$work/run$run.log" || true
    if [ $status -eq 124 ]; then
      echo "SCAN FAIL run $((run + 1)) timed out after $timeout s"; result=1
    elif [ $status -ne 0 ]; then
      tail -n 20 "$work/run$run.log"; echo "SCAN FAIL run $((run + 1)): vvp exited with $status"; result=1
    elif ! grep -q '^SCAN PASS' "$work/run$run.log" || grep -q '^SCAN FAIL' "$work/run$run.log"; then
      result=1
    fi
  done
  return $result
}

if [ $self_test -eq 0 ]; then
  start=$SECONDS
  if flush "$design" "$partition" "$out/flush"; then
    echo "scan flush of $level passed in $((SECONDS - start)) s"
    exit 0
  fi
  echo "scan flush of $level failed in $((SECONDS - start)) s"
  exit 1
fi

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

# The clean netlist must pass and each broken copy must fail, each for its own
# reason: one flop's scan enable tied low, which the trace cannot see, and the
# links of two chains crossed, which the trace must refuse.
flush "$design" "$partition" "$out/clean" || fail "self-test: the clean netlist failed"

python3 "$root/tb/scan/break_chain.py" "$design" "$out/clean/scan_chains.json" "$out" \
  || fail "self-test: could not write the broken netlists"
for fault in enable_low crossed_links; do
  echo "--- self-test: $(head -n 1 "$out/$fault.txt")"
  if flush "$out/$fault.v" "$partition" "$out/$fault" | tee "$out/$fault.out"; then
    fail "self-test: $fault passed"
  fi
  expect=$(sed -n 2p "$out/$fault.txt")
  grep -q "$expect" "$out/$fault.out" || fail "self-test: $fault did not fail with '$expect'"
done
echo "SCAN SELF-TEST PASS"
