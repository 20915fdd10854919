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

# FUNCTION, beside the flow steps: the two share no files, and each takes 8 threads. Its output is held in a log
# and printed when it ends; a missing status file counts as a failure.
mkdir -p build
function_log=build/run_tests_function.log
function_status=build/run_tests_function.status
rm -f "$function_log" "$function_status"
( step function make mutants; echo "$failed" > "$function_status" ) > "$function_log" 2>&1 &
function_pid=$!

# FLOW THROUGH GLOBAL PLACEMENT
step flow make flow-ci
step early make early
step restitch tests/scan/restitch.sh build/flow/results/asap7/oban_rcd/base/3_3_place_gp.odb \
  build/flow/results/asap7/oban_rcd/base/scan_chains.txt
step release make release-check

wait "$function_pid"
cat "$function_log"
if [ "$(cat "$function_status" 2>/dev/null)" = 0 ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  failures+=("function")
fi

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
