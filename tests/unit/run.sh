#!/usr/bin/env bash
# Usage: tests/unit/run.sh [OUT_DIR], from the repository root
set -uo pipefail

out="${1:-build/unit}"
mkdir -p "$out"
cells=$(tests/lib/kit_cells.sh "$out/cells") || exit 1
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
models=(models/fakeregfile_128x64.v models/fakeram7_256x256.v)
seeds=(1 2 3)

passed=0
failed=0
for bench in tests/unit/*_tb.sv; do
  top=$(basename "$bench" .sv)
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module "$top" -Mdir "$out/$top" $cells "${models[@]}" "${rtl[@]}" "$bench" > "$out/$top.build.log" 2>&1; then
    echo "unit $top: build FAILED, see $out/$top.build.log"
    failed=$((failed + 1))
    continue
  fi
  for seed in "${seeds[@]}"; do
    log="$out/$top.seed$seed.log"
    timeout 120 "$out/$top/V$top" +seed="$seed" > "$log" 2>&1
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
      echo "unit $top seed $seed: pass"
      passed=$((passed + 1))
    else
      echo "unit $top seed $seed: FAIL, see $log"
      failed=$((failed + 1))
    fi
  done
done
echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
