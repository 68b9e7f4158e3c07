#!/usr/bin/env bash
# Source copy of release 1.3

set -euo pipefail

cd "$(dirname "$0")/.."
METAL_BUILD=${METAL_BUILD:-build/metal}

fail() {
  echo "metal-src: FAIL, $*"
  exit 1
}

[[ $# -ge 1 ]] || fail "no patch given"
for patch in "$@"; do
  [[ -s $patch ]] || fail "missing or empty $patch"
done

# Copy the release's sources with the first patch, as release 1.1 does
ECO_BUILD=$METAL_BUILD ECO_PATCH=$1 bash eco/src.sh
shift
src=$METAL_BUILD/src

# Apply each later patch on top, refusing fuzz and offsets
for patch in "$@"; do
  echo "metal-src: applying $patch"
  log=$METAL_BUILD/patch_$(basename "$patch").log
  if ! patch -p1 -d "$src" --forward --batch --fuzz=0 --no-backup-if-mismatch -i "$(realpath "$patch")" >"$log" 2>&1; then
    cat "$log"
    fail "$patch does not apply cleanly"
  elif grep -qiE 'offset|fuzz|hunk .*(failed|ignored)' "$log"; then
    cat "$log"
    fail "$patch applies only with offsets or fuzz"
  fi
  sed 's/^/  /' "$log"
done
echo "metal-src: done, $(find "$src" -type f | wc -l) files in $src"
