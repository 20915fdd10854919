#!/usr/bin/env bash
# Usage: tests/scan/restitch.sh [ODB [CHAIN_LIST]]; RESTITCH_BUILD sets the work folder (default build/restitch)
# Runs scripts/scan_restitch.tcl on a placed database outside the flow. The script's own check stops it (FLW 944)
# when a chain flop drives other functional loads afterwards than before; this runner passes only on its report line.
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
results="$root/build/flow/results/asap7/oban_rcd/base"
odb="$(realpath -m "${1:-$results/3_place.odb}")"
chains="$(realpath -m "${2:-$results/scan_chains.txt}")"
work="$(realpath -m "${RESTITCH_BUILD:-$root/build/restitch}")"

fail() {
  echo "restitch: $*" >&2
  echo "restitch: FAIL"
  exit 1
}

for file in "$odb" "$chains"; do
  [ -f "$file" ] || fail "$file is missing"
done
command -v openroad > /dev/null || fail "openroad is not installed"
rm -rf "$work"
mkdir -p "$work"
cp "$chains" "$work/scan_chains.txt"
cat > "$work/restitch.tcl" <<TCL
read_db $odb
source $root/scripts/scan_restitch.tcl
TCL
RESULTS_DIR="$work" openroad -no_init -no_splash -threads 1 -exit "$work/restitch.tcl" > "$work/restitch.log" 2>&1
status=$?
grep -E "FLW-09|Scan restitch: links" "$work/restitch.log"
if [ "$status" -ne 0 ] || ! grep -q "Scan restitch: links between clock leaves" "$work/restitch.log"; then
  fail "see $work/restitch.log"
fi
echo "restitch: PASS"
