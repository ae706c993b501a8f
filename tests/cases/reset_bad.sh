#!/usr/bin/env bash
# =============================================================================
# reset_bad.sh : lane receive RTL with the write pointer reset removed
# =============================================================================
set -euo pipefail

output=$1
source_file=rtl/kkr_lane_rx.sv

# wr_gray is the control register that the top's lane health reads
mkdir -p "$(dirname "$output")"
grep -v "^ *wr_gray *<= 3'd0;" "$source_file" > "$output"
removed=$(( $(wc -l < "$source_file") - $(wc -l < "$output") ))
if [ "$removed" -ne 1 ]; then
  echo "reset_bad.sh: expected to remove one reset of wr_gray, removed $removed lines" >&2
  exit 1
fi
diff "$source_file" "$output" || true
