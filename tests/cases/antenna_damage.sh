#!/usr/bin/env bash
# =============================================================================
# antenna_damage.sh : strict antenna check on a damaged GDS
# =============================================================================

# Usage: tests/cases/antenna_damage.sh GOOD.gds TOPCELL OUT_DIR   (from the repository root)
# antenna_damage.py adds a gate whose Metal2 line a driver joins only
# through Metal3. The check must fail, and fail on that gate at Metal2.
# With the driver joined through Metal2, the same gate must not be named.

set -uo pipefail

good=${1:?usage: antenna_damage.sh GOOD.gds TOPCELL OUT_DIR}
top=${2:?usage: antenna_damage.sh GOOD.gds TOPCELL OUT_DIR}
out=${3:?usage: antenna_damage.sh GOOD.gds TOPCELL OUT_DIR}
mkdir -p "$out"

victim=$("${PYTHON_EXE:-python3}" tests/cases/antenna_damage.py "$good" "$top" "$out/damaged.gds" | awk '/^VICTIM/ {print $2, $3}')
[ -n "$victim" ] || { echo "FAIL: no damaged copy of $good"; exit 1; }
read -r x0 y0 <<< "$victim"

flow/check/antenna_strict.sh "$out/damaged.gds" "$top" "$out/check" > "$out/check.log" 2>&1
code=$?
cat "$out/check.log" | grep -v '^WITHIN'

# The gate's lines: first rule Ant.b_Metal2, ratio about 993, inside the victim
hits=$(awk -v x0="$x0" -v y0="$y0" '$1 == "FAIL" && $2 == "Ant.b_Metal2" && $4 > 900 {
         gsub(/[(),]/, " "); x = $(NF - 1); y = $NF
         if (x >= x0 && x <= x0 + 1.44 && y >= y0 && y <= y0 + 3.78) n++ }
       END { print n + 0 }' "$out/check.log")
if [ $code = 0 ] || [ "$hits" = 0 ]; then
  echo "FAIL: the check exited $code and named the damaged gate $hits times"
  exit 1
fi
echo "the check failed, naming the damaged gate at $x0 $y0 ($hits gate shapes)"

# Driver joined through Metal2: the gate is protected
"${PYTHON_EXE:-python3}" tests/cases/antenna_damage.py "$good" "$top" "$out/joined.gds" metal2 > /dev/null || exit 1
flow/check/antenna_strict.sh "$out/joined.gds" "$top" "$out/joined" > "$out/joined.log" 2>&1
named=$(awk -v x0="$x0" -v y0="$y0" '$1 == "FAIL" {
          gsub(/[(),]/, " "); x = $(NF - 1); y = $NF
          if (x >= x0 && x <= x0 + 1.44 && y >= y0 && y <= y0 + 3.78) n++ }
        END { print n + 0 }' "$out/joined.log")
grep -q '^ANTENNA items' "$out/joined.log" || { tail -n 3 "$out/joined.log"; echo "FAIL: no verdict on the joined copy"; exit 1; }
if [ "$named" != 0 ]; then
  echo "FAIL: the gate joined through Metal2 is named $named times"
  exit 1
fi
echo "the gate joined through Metal2 is not named"
echo "PASS"
