#!/usr/bin/env bash
# Usage: tests/scan/run.sh [ODB [CHAIN_LIST]]; SCAN_BUILD sets the work folder (default build/scan)
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
results="$root/build/flow/results/asap7/oban_rcd/base"
odb="$(realpath -m "${1:-$results/3_place.odb}")"
chains="$(realpath -m "${2:-$results/scan_chains.txt}")"
work="$(realpath -m "${SCAN_BUILD:-$root/build/scan}")"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"

fail() {
  echo "scan: $*" >&2
  echo "scan: 0 passed, 1 failed (cannot run)"
  exit 1
}

for file in "$odb" "$chains" "$root/models/fakeram7_256x256.v" "$root/models/fakeregfile_128x64.v"; do
  [ -f "$file" ] || fail "$file is missing"
done
[ -d "$kit" ] || fail "no cell models in $kit"
for tool in openroad iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work"
start=$SECONDS

# NETLIST
cat > "$work/write_netlist.tcl" <<'TCL'
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
TCL
rm -f "$work/netlist.v"
SCAN_ODB="$odb" SCAN_NETLIST="$work/netlist.v" \
  openroad -exit -no_init -no_splash -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || fail "openroad could not write the netlist, see $work/write_netlist.log"
[ -s "$work/netlist.v" ] || fail "openroad wrote no netlist"

# BENCH
python3 "$root/tests/scan/scan_bench.py" "$work/netlist.v" "$chains" "$kit" "$work" || fail "bench setup failed"
expected=$(grep -c '^# chain [0-9]' "$chains")

# COMPILE
# The kit's models are read from their installed path, and cell_aliases.v maps every LVT and SLVT cell onto them.
iverilog -g2012 -o "$work/scan.vvp" -s scan_tb -I "$work" \
  "$root/tests/scan/scan_tb.sv" "$work/netlist.v" "$work/cell_aliases.v" \
  "$root/models/fakeram7_256x256.v" "$root/models/fakeregfile_128x64.v" \
  "$kit"/asap7sc7p5t_*_RVT_*.v > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log" >&2; fail "iverilog failed, see $work/compile.log"; }

# SIMULATE
timeout 1800 vvp -n "$work/scan.vvp" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -20 "$work/sim.log" >&2; fail "vvp ended with status $status, see $work/sim.log"; }
grep -q '^scan_tb: done' "$work/sim.log" || fail "simulation did not finish, see $work/sim.log"

# RESULT
grep '^chain [0-9]' "$work/sim.log"
passed=$(grep -c '^chain [0-9].*: pass' "$work/sim.log")
failed=$(grep -c '^chain [0-9].*: FAIL' "$work/sim.log")
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "scan: $expected chains listed but $((passed + failed)) reported" >&2
  failed=$((expected - passed))
fi
echo "scan: $((SECONDS - start)) s"
echo "scan: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
