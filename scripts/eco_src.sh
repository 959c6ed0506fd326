#!/usr/bin/env bash
# Release 1.1 sources: a copy of the frozen RTL, bench, model and cases with the patches of eco/ applied
# Usage: scripts/eco_src.sh OUT PATCH...
# Each patch applies with patch -p1 at the copy's root; a patch that does not apply whole fails the copy.
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1
shift
rm -rf "$out"
mkdir -p "$out/tests"
cp -r rtl tb model "$out/"
cp -r tests/cases "$out/tests/"
for patch in "$@"; do
  echo "eco_src: applying $patch"
  patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d "$out" < "$patch"
done
echo "eco_src: wrote $out from $# patches"
