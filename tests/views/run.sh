#!/usr/bin/env bash
# Usage: tests/views/run.sh VIEWS_DIR OUT_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."

views="$(realpath "${1:?usage: run.sh VIEWS_DIR OUT_DIR}")"
out="$(realpath -m "${2:?usage: run.sh VIEWS_DIR OUT_DIR}")"
files=(oban_rcd.gds oban_rcd.lef oban_rcd_slow.lib oban_rcd_fast.lib oban_rcd.v oban_rcd.spef oban_rcd_func.sdc
  oban_rcd_shift.sdc)
for file in "${files[@]}"; do
  if [ ! -s "$views/$file" ]; then
    echo "FAIL $views/$file is missing or empty" >&2
    exit 1
  fi
done

# A bad copy links every view but the one that it replaces.
copy() {
  local name="$1" replaced="$2"
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  for file in "${files[@]}"; do
    if [ "$file" != "$replaced" ]; then
      ln -s "$views/$file" "$out/$name/$file"
    fi
  done
}

# SLOW MODEL AS FAST
copy slow_as_fast oban_rcd_fast.lib
sed '1s/^library (oban_rcd_slow)/library (oban_rcd_fast)/' "$views/oban_rcd_slow.lib" \
  > "$out/slow_as_fast/oban_rcd_fast.lib"
if ! head -1 "$out/slow_as_fast/oban_rcd_fast.lib" | grep -q '^library (oban_rcd_fast)'; then
  echo "FAIL the slow model does not begin with its library name, so it was not renamed" >&2
  exit 1
fi

# PIN ON ANOTHER EDGE
# hit_valid is mirrored from the west edge to the east edge, on the same layer.
copy pin_moved oban_rcd.lef
awk '
  /^  SIZE / { width = $2 }
  /^  PIN hit_valid$/ { inside = 1 }
  inside && $1 == "RECT" { $0 = sprintf("        RECT  %g %s %g %s ;", width - $4, $3, width - $2, $5); moved++ }
  /^  END hit_valid$/ { inside = 0 }
  { print }
  END { if (moved == 0) exit 1 }
' "$views/oban_rcd.lef" > "$out/pin_moved/oban_rcd.lef"
if [ $? -ne 0 ] || cmp -s "$views/oban_rcd.lef" "$out/pin_moved/oban_rcd.lef"; then
  echo "FAIL hit_valid was not found in $views/oban_rcd.lef, so no pin was moved" >&2
  exit 1
fi

# The same moved pin, judged for the reference abstract's pins
copy pin_moved_reference oban_rcd.lef
cp "$out/pin_moved/oban_rcd.lef" "$out/pin_moved_reference/oban_rcd.lef"

# CHECKS
# Each copy must fail, and fail on the fault put into it.
failed=0
for case in "slow_as_fast:^FAIL fast hold, outputs" "pin_moved:^FAIL LEF pin hit_valid is on east M" \
  "pin_moved_reference:^FAIL reference: pin hit_valid differs"; do
  name="${case%%:*}"
  expected="${case#*:}"
  log="$out/$name.log"
  echo "=== $name"
  if make --no-print-directory views-check VIEWS_DIR="$out/$name" VIEWS_CHECK_WORK="$out/$name.check" \
    > "$log" 2>&1; then
    echo "FAIL the check passed $name"
    failed=1
  elif ! grep -E -q "$expected" "$log"; then
    echo "FAIL the check failed $name, but on no line that matches '$expected'"
    grep '^FAIL' "$log" | head -5
    failed=1
  else
    grep -E "$expected" "$log" | head -3
    echo "... $(grep -c '^FAIL' "$log") FAIL lines in all ($log)"
    echo "=== $name failed as it must"
  fi
done
exit $failed
