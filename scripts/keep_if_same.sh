#!/bin/bash
# =============================================================================
# keep_if_same.sh : put a new file in place only if its content differs
# =============================================================================
# Usage: keep_if_same.sh NEW TARGET
# The target keeps its date when the new file has the same content, so that
# make redoes nothing that depends on it.
set -euo pipefail
new=$1
target=$2
if [ ! -s "$new" ]; then
  echo "keep_if_same: $new is missing or empty" >&2
  exit 1
fi
if [ -f "$target" ] && cmp -s "$new" "$target"; then
  rm -f "$new"
  echo "keep_if_same: $target unchanged"
else
  mv -f "$new" "$target"
  echo "keep_if_same: $target replaced"
fi
