#!/bin/sh
# ============================================================================
# expect_fail.sh : check_targets must reject the bad floorplan
# ============================================================================

here=$(dirname "$0")
output=$(python3 scripts/check_targets.py \
    --def "$here/bad_floorplan.def" --floorplan "$here/bad_floorplan.def" \
    --config "$here/bad_settings.mk" 2>&1)
status=$?

if [ "$status" -ne 1 ]; then
    echo "$output"
    echo "expect_fail: check_targets exited with $status, not 1"
    exit 1
fi

missing=0
while IFS= read -r line; do
    if ! printf '%s\n' "$output" | grep -qxF "$line"; then
        echo "expect_fail: not reported: $line"
        missing=1
    fi
done < "$here/expected_misses.txt"

if [ "$missing" -ne 0 ]; then
    exit 1
fi
echo "expect_fail: bad floorplan rejected as expected"
