#!/usr/bin/env bash
# Release 1.1 cases patch
# Usage: scripts/eco_cases.sh [--check]
set -euo pipefail
cd "$(dirname "$0")/.."
work=build/eco/cases
patch_file=eco/cases.patch
check=0
if [ "${1:-}" = "--check" ]; then
  check=1
fi

# Patch a copy of the sources with the RTL and model patches alone
bash scripts/eco_src.sh "$work/src" eco/rtl.patch eco/model.patch

# Write the cases with the patched generator
rm -rf "$work/new"
mkdir -p "$work/new"
python3 "$work/src/model/gen_cases.py" --root "$work/src" --out "$PWD/$work/new"

# Compare each case with release 1.0's
: > "$work/cases.patch"
for file in "$work"/new/*.hex; do
  name=$(basename "$file")
  if [ ! -f "tests/cases/$name" ]; then
    echo "eco_cases: $name is not a release 1.0 case" >&2
    exit 1
  fi
  status=0
  diff -u --label "a/tests/cases/$name" --label "b/tests/cases/$name" "tests/cases/$name" "$file" \
    >> "$work/cases.patch" || status=$?
  if [ "$status" -gt 1 ]; then
    exit "$status"
  fi
  if [ "$status" -eq 1 ]; then
    echo "eco_cases: $name changed"
  fi
done
for file in tests/cases/*.hex; do
  if [ ! -f "$work/new/$(basename "$file")" ]; then
    echo "eco_cases: the generator no longer writes $(basename "$file")" >&2
    exit 1
  fi
done

# Install the patch, or compare it with the committed one
if [ "$check" -eq 1 ]; then
  if cmp -s "$work/cases.patch" "$patch_file"; then
    echo "eco_cases: $patch_file matches the patched generator"
  else
    echo "eco_cases: $patch_file differs from what the patched generator writes" >&2
    exit 1
  fi
else
  cp "$work/cases.patch" "$patch_file"
  echo "eco_cases: wrote $patch_file"
fi
