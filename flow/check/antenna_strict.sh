#!/usr/bin/env bash
# =============================================================================
# antenna_strict.sh : antenna ratios with diodes joined layer by layer
# =============================================================================

# Usage: flow/check/antenna_strict.sh GDS TOPCELL OUT_DIR
#
# The kit's antenna deck decides whether a gate is protected from the whole
# net, so a driver or diode that only a higher metal joins protects the
# lower layers too. This run takes a copy of that deck, made here at run
# time, in which a drain or diode counts at a layer only if the metal up to
# that layer joins it. The GDS holds the partitions' and SRAMs' own metal
# and gates, which the router's check reads only as abstracts.

set -uo pipefail

gds=${1:?usage: antenna_strict.sh GDS TOPCELL OUT_DIR}
top=${2:?usage: antenna_strict.sh GDS TOPCELL OUT_DIR}
out=${3:?usage: antenna_strict.sh GDS TOPCELL OUT_DIR}
here=$(dirname "$(realpath "$0")")
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

[ -s "$gds" ] || { echo "ANTENNA FAIL: no GDS at $gds"; exit 1; }
[ -s "$decks/antenna.drc" ] || { echo "ANTENNA FAIL: no antenna deck in $decks"; exit 1; }
mkdir -p "$out"
out=$(realpath "$out")   # the deck puts a relative report path under the input's folder

# Strict copy of the deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"

# Each of the three edits must have taken, or the copy is the stock deck
edits=$(grep -c "put('has_diode', 0)" "$out/strict.drc")
joined=$(grep -c '"d" => diode, var =>' "$out/strict.drc")
ratio=$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc")
if [ "$edits" != 1 ] || [ "$joined" != 1 ] || [ "$ratio" != 1 ]; then
  echo "ANTENNA FAIL: the deck's copy lacks an edit (diode flag $edits, diode layer $joined, ratio $ratio)"
  exit 1
fi

# One thread, since the deck's net evaluation does not tile
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads=1 > "$out/klayout.log" 2>&1
code=$?
echo "klayout exit $code after $(( $(date +%s) - start )) s"
if [ $code != 0 ] || [ ! -s "$out/antenna.lyrdb" ]; then
  tail -n 5 "$out/klayout.log"
  echo "ANTENNA FAIL: the deck did not run to its report"
  exit 1
fi

python3 "$here/antenna_report.py" "$out/antenna.lyrdb" "$out/klayout.log"
