#!/usr/bin/env bash
# ECO source copy

set -euo pipefail

cd "$(dirname "$0")/.."
ECO_BUILD=${ECO_BUILD:-build/eco}
PATCH=${ECO_PATCH:-eco/retire_stalls.patch}
src=$ECO_BUILD/src

fail() {
  echo "eco-src: FAIL, $*"
  exit 1
}

[[ -f $PATCH ]] || fail "missing $PATCH"

# Copy the release's sources
echo "eco-src: copying the release sources to $src"
rm -rf "$src"
mkdir -p "$src/flow"
cp -r rtl constraints tb tests model sim design.json "$src/"
cp -r flow/synth "$src/flow/"

# Apply the patch, refusing fuzz and offsets
echo "eco-src: applying $PATCH"
if [[ ! -s $PATCH ]]; then
  echo "eco-src: $PATCH is empty, the copy stays the release"
elif ! patch -p1 -d "$src" --forward --batch --fuzz=0 --no-backup-if-mismatch -i "$(realpath "$PATCH")" >"$ECO_BUILD/patch.log" 2>&1; then
  cat "$ECO_BUILD/patch.log"
  fail "$PATCH does not apply cleanly"
elif grep -qiE 'offset|fuzz|hunk .*(failed|ignored)' "$ECO_BUILD/patch.log"; then
  cat "$ECO_BUILD/patch.log"
  fail "$PATCH applies only with offsets or fuzz"
fi
[[ -f $ECO_BUILD/patch.log ]] && sed 's/^/  /' "$ECO_BUILD/patch.log"
echo "eco-src: done, $(find "$src" -type f | wc -l) files in $src"
