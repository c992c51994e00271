#!/usr/bin/env bash
# =============================================================================
# run.sh : reset-domain crossing tests of the top
# =============================================================================

set -uo pipefail

usage() {
  echo "usage: tb/rdc/run.sh [TOP_RTL_FOLDER]" >&2
  echo "Files in TOP_RTL_FOLDER replace the files of rtl/top with the same name." >&2
  exit 2
}

[ $# -le 1 ] || usage

root=$(cd "$(dirname "$0")/../.." && pwd)
timeout=${RDC_TIMEOUT:-900}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
tests=(event_seen event_toggle start_seen start_toggle cfg_transfer status_copy bist_in_reset
       cfg_enable_in_reset cfg_fields_in_reset)

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# A failure to build counts every test as failed.
give_up() {
  echo "RDC FAIL $*"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || give_up "tool $tool is missing"
done

top_rtl=()
name=rtl
if [ $# -eq 1 ]; then
  [ -d "$1" ] || give_up "folder $1 is missing"
  replaced=$(cd "$1" && pwd)
  name=$(basename "$replaced")
  found=0
  for file in "$root"/rtl/top/*.sv; do
    if [ -f "$replaced/$(basename "$file")" ]; then
      top_rtl+=("$replaced/$(basename "$file")")
      echo "RDC NOTE $(basename "$file") from $replaced"
      found=1
    else
      top_rtl+=("$file")
    fi
  done
  [ $found -eq 1 ] || give_up "no file of rtl/top in $1"
else
  top_rtl=("$root"/rtl/top/*.sv)
fi

# The project's macro models plant faults with string methods that Icarus
# lacks, so the kit's functional models stand in.
models=("$root/tb/cells/sg13g2_slgcp_1.v"
        "$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || give_up "model $model is missing"
done

# Older top RTL has no synchronizer of the core reset for the status copy, so
# the late resolution of its first stage is emulated only where it exists.
defines=()
for file in "${top_rtl[@]}"; do
  if [ "$(basename "$file")" = cfg_cdc.sv ] && grep -q u_core_run_sync "$file"; then
    defines+=(-DCORE_RUN_SYNC)
  fi
done

out=$(realpath -m "${BUILD:-$root/build}/rdc/$name")
rm -rf "$out"
mkdir -p "$out"

iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -o "$out/rdc.vvp" -s rdc_tb "${models[@]}" \
  "$root"/rtl/common/*.sv "$root"/rtl/tracker/*.sv "${top_rtl[@]}" "$root/tb/rdc/rdc_tb.sv" \
  > "$out/compile.log" 2>&1 \
  || { grep -i ': error' "$out/compile.log" | head -n 20; give_up "iverilog could not compile (see $out/compile.log)"; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A test passes when its last RDC line is RDC PASS and no line says RDC FAIL.
run_test() {
  local test=$1 log=$out/$1.log status=0
  (cd "$out" && timeout "$timeout" vvp -n rdc.vvp +test="$test" > "$log" 2>&1) || status=$?
  {
    if [ $status -eq 0 ] && [ "$(grep '^RDC' "$log" | tail -n 1)" = "RDC PASS" ] && ! grep -q 'RDC FAIL' "$log"; then
      echo "PASS  $test"
    else
      echo "FAIL  $test"
      grep 'RDC FAIL' "$log" | head -n 5 | sed 's/^/      /'
      [ $status -eq 124 ] && echo "      timed out after $timeout s"
    fi
    grep 'RDC NOTE' "$log" | grep -v 'RDC NOTE test' | head -n 8 | sed 's/^/      /'
  } > "$out/$test.result"
}

export out timeout
export -f run_test
printf '%s\n' "${tests[@]}" | xargs -P "${RDC_JOBS:-4}" -I {} bash -c 'run_test {}'

passed=0
for test in "${tests[@]}"; do
  if [ -f "$out/$test.result" ]; then
    cat "$out/$test.result"
    grep -q '^PASS ' "$out/$test.result" && passed=$((passed + 1))
  else
    echo "FAIL  $test (no result)"
  fi
done
failed=$((${#tests[@]} - passed))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
