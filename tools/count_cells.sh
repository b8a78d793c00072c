#!/usr/bin/env bash
# Cells, flops and area of gatesyn runs, without buffers, which layout removes and rebuilds
set -euo pipefail
printf '%-40s %8s %8s %12s %12s\n' run cells flops "area um2" "cell um2"
for cells in "$@"; do
  awk -v run="$(basename "$(dirname "$cells")")" '
    $2 ~ /^[0-9.]+$/ && $3 ~ /^(sg13g2_|RM_)/ {
      if ($3 ~ /^sg13g2_buf_/) next
      count += $1; area += $2
      if ($3 ~ /^sg13g2_s?df/) flops += $1
      if ($3 !~ /^RM_/) cell_area += $2
    }
    END { printf "%-40s %8d %8d %12.0f %12.0f\n", run, count, flops, area, cell_area }' "$cells"
done
