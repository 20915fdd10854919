#!/usr/bin/env bash
# Usage: scripts/make_platform.sh OUT_DIR
set -euo pipefail

kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
out="$(realpath -m "${1:?usage: make_platform.sh OUT_DIR}")"
removed=(lef/fakeram_256x64.lef lib/NLDM/fakeram_256x64.lib verilog/fakeram_256x64.v)

# COPY
rm -rf "$out.tmp"
mkdir -p "$(dirname "$out")"
cp -a "$kit" "$out.tmp"

# RELEASE CHANGE
for file in "${removed[@]}"; do
  if [ ! -f "$out.tmp/$file" ]; then
    echo "make_platform: $kit/$file is missing, so the kit is not the expected release" >&2
    exit 1
  fi
  rm "$out.tmp/$file"
done

# CHECK
# Every file but the three above must be unchanged.
patterns=()
for file in "${removed[@]}"; do patterns+=(-e "./$file"); done
kept=$(cd "$kit" && find . -type f | sort | grep -v -F -x "${patterns[@]}")
(cd "$kit" && echo "$kept" | xargs -d '\n' sha256sum) > "$out.tmp.sums"
(cd "$out.tmp" && sha256sum --quiet -c "$out.tmp.sums")
if [ "$(cd "$out.tmp" && find . -type f | wc -l)" -ne "$(echo "$kept" | wc -l)" ]; then
  echo "make_platform: the copy holds files that the kit does not" >&2
  exit 1
fi
rm "$out.tmp.sums"

rm -rf "$out"
mv "$out.tmp" "$out"
printf '%s\n' "${removed[@]}" > "$out.removed"
echo "make_platform: $out, without ${removed[*]}"
