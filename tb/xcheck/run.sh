#!/usr/bin/env bash
# =============================================================================
# run.sh : four-state reset check of the top, RTL and netlist
# =============================================================================

set -euo pipefail

usage() {
  echo "usage: tb/xcheck/run.sh [--self-test] [TOP_NETLIST PARTITION_NETLIST]" >&2
  echo "Netlists are Verilog or OpenROAD databases (.odb); without them only the RTL runs." >&2
  exit 2
}

fail() {
  echo "XCHECK FAIL $*"
  exit 1
}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
[ $# -eq 0 ] || [ $# -eq 2 ] || usage

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${BUILD:-$root/build}/xcheck")
timeout=${XCHECK_TIMEOUT:-600}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "tool $tool is missing"
done
mkdir -p "$out"
rm -rf "$out/rtl" "$out/netlist" "$out/rtl_unreset" "$out/netlist_unreset"

# The project's macro models plant faults with string methods that Icarus
# lacks, so the kit's functional models stand in; the clock gate is the
# project's own.
models=("$root/tb/cells/sg13g2_slgcp_1.v"
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for model in "${models[@]}" "$kit/sg13g2_stdcell.v" "$kit/sg13g2_udp.v"; do
  [ -f "$model" ] || fail "model $model is missing"
done
rtl=($(ls "$root"/rtl/common/*.sv "$root"/rtl/tracker/*.sv "$root"/rtl/top/*.sv))

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# A run passes on XCHECK PASS with no assertion failing after the release.
# Assertions that fail on unknown state before the reset are expected.
simulate() {
  local name=$1 defines=$2
  shift 2
  local work=$out/$name status=0
  mkdir -p "$work"
  iverilog -g2012 -DFUNCTIONAL $defines -o "$work/xcheck.vvp" -s xcheck_tb "${models[@]}" "$@" \
    "$root/tb/xcheck/xcheck_tb.sv" > "$work/compile.log" 2>&1 \
    || { grep -i error "$work/compile.log" | head -n 20; echo "XCHECK FAIL $name: iverilog could not compile"; return 1; }
  (cd "$work" && timeout "$timeout" vvp -n xcheck.vvp > sim.log 2>&1) || status=$?
  awk '/^XCHECK RELEASE/ { released = 1 }
       released && /^ERROR/ && ++errors <= 5 { print }
       /^XCHECK/ { print }
       END { if (errors) print "XCHECK " errors " assertion failures after the release" }' "$work/sim.log" \
    | sed "s/^/$name: /"
  if [ $status -eq 124 ]; then
    echo "XCHECK FAIL $name: timed out after $timeout s"; return 1
  elif [ $status -ne 0 ]; then
    tail -n 20 "$work/sim.log"; echo "XCHECK FAIL $name: vvp exited with $status"; return 1
  fi
  grep -q '^XCHECK PASS' "$work/sim.log" || return 1
  if awk '/^XCHECK RELEASE/ { released = 1 } released && /^ERROR/ { found = 1 } END { exit !found }' "$work/sim.log"; then
    echo "XCHECK FAIL $name: assertions failed after the release"; return 1
  fi
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

netlist() {
  local path=$1 name=$2
  [ -f "$path" ] || fail "netlist $path is missing"
  converted=$(realpath "$path")
  case "$path" in
    *.odb)
      command -v openroad > /dev/null || fail "tool openroad is missing"
      printf 'read_db %s\nwrite_verilog %s\n' "$converted" "$out/$name.v" > "$out/$name.tcl"
      timeout "$timeout" openroad -no_init -no_splash -exit -threads 4 "$out/$name.tcl" > "$out/$name.log" 2>&1 \
        || fail "openroad could not write $path as Verilog (see $out/$name.log)"
      converted=$out/$name.v ;;
  esac
}

gates=()
if [ $# -eq 2 ]; then
  netlist "$1" mset_top
  top=$converted
  netlist "$2" mset_tracker
  partition=$converted

  # Flops update Q 0.1 ns after the edge, so that zero-delay clock buffers
  # cannot race the data; the project's clock gate replaces the kit's.
  awk '/^module sg13g2_slgcp_1 /{skip=1} !skip{print} skip && /^endmodule/{skip=0}' "$kit/sg13g2_stdcell.v" \
    | sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' > "$out/cells.v"
  gates=("$out/cells.v" "$kit/sg13g2_udp.v")
fi

start=$SECONDS
result=0
simulate rtl "" "${rtl[@]}" || result=1
if [ ${#gates[@]} -gt 0 ]; then
  simulate netlist "" "${gates[@]}" "$top" "$partition" || result=1
fi

if [ $self_test -eq 0 ]; then
  if [ $result -eq 0 ]; then
    echo "xcheck passed in $((SECONDS - start)) s"
  else
    echo "xcheck failed in $((SECONDS - start)) s"
  fi
  exit $result
fi

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

# With the input distribution kept out of reset, by a force in the RTL run
# and by its flops' reset pins tied high in a netlist copy, its unknown line
# requests must reach the checked outputs.
[ $result -eq 0 ] || fail "self-test: the clean design failed"
echo "--- self-test: input distribution held out of reset"
if simulate rtl_unreset "-DXCHECK_UNRESET" "${rtl[@]}" | tee "$out/rtl_unreset.out"; then
  fail "self-test: the RTL without its reset passed"
fi
grep -q 'XCHECK UNKNOWN' "$out/rtl_unreset.out" || fail "self-test: no unknown output reported in the RTL"

if [ ${#gates[@]} -gt 0 ]; then
  python3 - "$top" "$out/mset_top_unreset.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
pattern = r"(\\u_input_dist/\S+\s+\([^;]*?\.RESET_B\()[^()]*(\))"
text, count = re.subn(pattern, r"\g<1>1'b1\g<2>", text)
if count == 0:
    sys.exit("no flop of u_input_dist with a reset pin")
print(f"{count} reset pins of u_input_dist tied high")
open(sys.argv[2], "w").write(text)
EOF
  if simulate netlist_unreset "" "${gates[@]}" "$out/mset_top_unreset.v" "$partition" | tee "$out/netlist_unreset.out"; then
    fail "self-test: the netlist without its reset passed"
  fi
  grep -q 'XCHECK UNKNOWN' "$out/netlist_unreset.out" || fail "self-test: no unknown output reported in the netlist"
fi
echo "XCHECK SELF-TEST PASS"
