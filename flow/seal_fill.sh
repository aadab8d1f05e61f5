#!/usr/bin/env bash
# ==============================================================================
# seal_fill.sh : seal ring and fill for the final GDS
# ==============================================================================

set -euo pipefail

merged_gds=$1
final_gds=$2
work=$3
final_def=$(dirname "$merged_gds")/6_final.def
mkdir -p "$work"

# Die size from the database
read -r units width height < <(awk '
  /^UNITS DISTANCE MICRONS/ { units = $4 }
  /^DIEAREA/ { print units, ($7 - $3) / units, ($8 - $4) / units; exit }' "$final_def")
echo "die ${width} x ${height} um"

# The kit's seal ring PCell, sized to the die. Its script takes the width
# for the vertical extent, so the two are passed swapped.
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
klayout -n sg13g2 -zz -r "$KLAYOUT_PATH/tech/scripts/sealring.py" \
  -rd width="$height" -rd height="$width" -rd output="$work/sealring.gds"

klayout -b -r flow/seal_fill.py \
  -rd layout="$merged_gds" -rd seal="$work/sealring.gds" -rd output="$final_gds" \
  -rd die="$width $height"
