#!/usr/bin/env bash
# =============================================================================
# handoff_damage.sh : read-back checks on damaged hand-off files
# =============================================================================

# Usage: tests/cases/handoff_damage.sh GOOD_DIR OUT_DIR   (from the repository root)
# Each case links every file of GOOD_DIR into a folder of its own, replaces
# one with a truncated or corrupted copy and runs the check that reads it,
# which must fail.

set -uo pipefail

good=$(realpath "${1:?usage: handoff_damage.sh GOOD_DIR OUT_DIR}")
out=${2:?usage: handoff_damage.sh GOOD_DIR OUT_DIR}
[ -f "$good/MANIFEST" ] || { echo "FAIL: $good holds no hand-off"; exit 1; }

# -----------------------------------------------------------------------------
# Damage
# -----------------------------------------------------------------------------

# First half of the file, cut inside a record
truncate_half() {
  head -c $(($(stat -c %s "$1") / 2)) "$1" > "$2"
}

# Whole records up to the middle: the file still parses
cut_records() {
  awk -v middle=$(($(wc -l < "$1") / 2)) '{ print } NR > middle && /^\*END/ { exit }' "$1" > "$2"
}

# A line of text in place of the line at the middle of the file
corrupt_middle() {
  awk -v middle=$(($(wc -l < "$1") / 2)) 'NR == middle { print "}} garbage {{ ( ; *"; next } { print }' "$1" > "$2"
}

detected=0
missed=0

case_run() {
  local name=$1 damage=$2 file=$3 checks=$4
  local folder=$out/$name
  rm -rf "$folder"
  mkdir -p "$folder/mset_tracker" "$folder/mset_top"
  for item in "$good"/MANIFEST "$good"/ir "$good"/mset_tracker/* "$good"/mset_top/*; do
    ln -s "$item" "$folder/${item#$good/}"
  done
  rm "$folder/$file"
  $damage "$good/$file" "$folder/$file"
  echo "== $name: $damage $file, checks $checks"
  if flow/handoff/readback.sh "$folder" $checks > "$folder/readback.txt" 2>&1; then
    echo "MISSED: $checks passed"
    missed=$((missed + 1))
  else
    grep -E 'FAIL|ERROR|Error|not found|annotates' "$folder/readback.txt" | head -n 4
    detected=$((detected + 1))
  fi
}

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

case_run manifest  corrupt_middle mset_top/mset_top.func.sdc      manifest
case_run lef       truncate_half  mset_tracker/mset_tracker.lef    link
case_run liberty   corrupt_middle mset_tracker/mset_tracker_typ.lib link
case_run top_lib   truncate_half  mset_top/mset_top_fast.lib       views
case_run top_lef   truncate_half  mset_top/mset_top.lef            views
case_run spef      corrupt_middle mset_top/mset_top_typ.spef       spef
case_run spef_cut  truncate_half  mset_tracker/mset_tracker_slow.spef spef

# A SPEF cut between records still parses; the net count finds it.
case_run spef_records cut_records mset_top/mset_top_slow.spef spef
case_run gds       truncate_half  mset_top/mset_top.gds            gds
case_run def       truncate_half  mset_top/mset_top.def            def
case_run sdc       corrupt_middle mset_tracker/mset_tracker.shift.sdc sdc

echo "$detected passed, $missed failed"
[ $missed -eq 0 ]
