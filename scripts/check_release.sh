#!/usr/bin/env bash
# Usage: scripts/check_release.sh PLATFORM_DIR NETLIST_OR_DATABASE...
set -uo pipefail

abstract=fakeram_256x64
platform="${1:?usage: check_release.sh PLATFORM_DIR NETLIST...}"
shift
failed=0

fail() {
  echo "FAIL $*"
  failed=1
}

# PLATFORM COPY
if [ ! -d "$platform/lef" ] || [ ! -d "$platform/lib" ]; then
  fail "$platform is not a platform copy"
fi
found=$(find "$platform" -name "*$abstract*")
[ -z "$found" ] || fail "the platform copy holds $(echo $found)"
found=$(grep -rlI "$abstract" "$platform")
[ -z "$found" ] || fail "the platform copy names $abstract in $(echo $found)"
while IFS= read -r -d '' file; do
  if zgrep -q "$abstract" "$file"; then
    fail "the platform copy names $abstract in $file"
  fi
done < <(find "$platform" -name "*.gz" -print0)

# PROJECT INPUTS
# The two scripts that remove the abstract and look for it name it by necessity, and are not read by the flow.
sources=(flow constraints scripts rtl models design.json)
existing=()
for source in "${sources[@]}"; do
  [ -e "$source" ] && existing+=("$source")
done
[ ${#existing[@]} -gt 0 ] || fail "no flow input found; run from the project root"
found=$(grep -rlI "$abstract" "${existing[@]}" | grep -v -x -e scripts/make_platform.sh -e scripts/check_release.sh)
[ -z "$found" ] || fail "$abstract is named in $(echo $found)"

# NETLISTS AND DATABASES
[ $# -gt 0 ] || fail "no netlist given"
for file in "$@"; do
  if [ ! -s "$file" ]; then
    fail "$file is missing or empty"
  elif grep -a -q "$abstract" "$file"; then
    fail "$file names $abstract"
  fi
done

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS no $abstract in the platform copy, the flow's inputs or $# netlists and databases"
