#!/usr/bin/env bash
# Usage: scripts/run_tests.sh
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# FUNCTION
step function make mutants

# FLOW THROUGH GLOBAL PLACEMENT
step flow make flow-ci
step early make early
step restitch tests/scan/restitch.sh build/flow/results/asap7/oban_rcd/base/3_3_place_gp.odb \
  build/flow/results/asap7/oban_rcd/base/scan_chains.txt
step release make release-check

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
