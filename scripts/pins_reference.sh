#!/usr/bin/env bash
# Usage: scripts/pins_reference.sh TAG OUT_DIR; builds TAG through global placement in OUT_DIR and writes the abstract
# LEF of that database to OUT_DIR/oban_rcd_TAG.lef, whose pins and size the views check can compare
set -euo pipefail
cd "$(dirname "$0")/.."

tag="${1:?usage: pins_reference.sh TAG OUT_DIR}"
out="$(realpath -m "${2:?usage: pins_reference.sh TAG OUT_DIR}")"
cores="${FLOW_CORES:-4}"
git rev-parse --verify --quiet "$tag^{commit}" > /dev/null || { echo "pins_reference: no commit $tag" >&2; exit 1; }

# SOURCE
# The pins are placed in the floorplan and fixed from then on, and global placement is the last stage that could
# move them, so the tag is built that far.
rm -rf "$out/src"
mkdir -p "$out/src"
git archive "$tag" | tar -x -C "$out/src"
results="$out/src/build/flow/results/asap7/oban_rcd/base"
make -C "$out/src" --no-print-directory FLOW_CORES="$cores" "build/flow/results/asap7/oban_rcd/base/3_3_place_gp.odb" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log" >&2; echo "pins_reference: the build of $tag failed" >&2; exit 1; }

# ABSTRACT
cat > "$out/write_lef.tcl" <<'TCL'
read_db $::env(REFERENCE_ODB)
write_abstract_lef $::env(REFERENCE_LEF)
TCL
REFERENCE_ODB="$results/3_3_place_gp.odb" REFERENCE_LEF="$out/oban_rcd_$tag.lef" \
  openroad -no_init -no_splash -exit "$out/write_lef.tcl" > "$out/write_lef.log" 2>&1
[ -s "$out/oban_rcd_$tag.lef" ] || { echo "pins_reference: no LEF written, see $out/write_lef.log" >&2; exit 1; }
echo "pins_reference: $out/oban_rcd_$tag.lef from $tag ($(git rev-parse --short "$tag^{commit}"))"
