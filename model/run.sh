#!/usr/bin/env bash
# Usage: model/run.sh [OUT_DIR], from the repository root
set -uo pipefail

out="${1:-build/model}"
mkdir -p "$out"
command -v rumur >/dev/null || { echo "model: rumur is missing (apt-get install rumur)" >&2; exit 1; }

failed=0
for model in ring_lock window_pipe; do
  rumur --deadlock-detection stuck --threads 4 --output "$out/$model.c" "model/$model.m" || { failed=1; continue; }
  cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread || { failed=1; continue; }
  "$out/$model" > "$out/$model.log"
  status=$?
  grep -A2 'error trace' "$out/$model.log"
  tail -n 6 "$out/$model.log"
  if [ "$status" -ne 0 ]; then
    echo "model $model: FAIL (exit $status)"
    failed=1
  else
    echo "model $model: pass"
  fi
done
exit "$failed"
