#!/bin/sh
# ============================================================================
# expect_fail.sh : placement checks must reject damaged databases
# ============================================================================

odb=$1
work=$2
sections=$3
here=$(dirname "$0")
mkdir -p "$work"
result=0

# $1 case, $2 database, $3 sections, $4 file of lines that the failure must print
expect_failure() {
    output=$(make --no-print-directory check-place PLACE_CHECK_ODB="$2" \
        PLACE_CHECK_LOG="$work/$1.log" PLACE_CHECK_SECTIONS="$3" 2>&1)
    status=$?
    if [ "$status" -eq 0 ]; then
        printf '%s\n' "$output"
        echo "expect_fail: $1 passed the checks"
        return 1
    fi
    missing=0
    while IFS= read -r line; do
        if printf '%s\n' "$output" | grep -qxF -- "$line"; then
            echo "    $line"
        else
            echo "expect_fail: $1 did not report: $line"
            missing=1
        fi
    done < "$4"
    if [ "$missing" -ne 0 ]; then
        printf '%s\n' "$output" | tail -40
        return 1
    fi
    echo "expect_fail: $1 rejected as expected"
}

# $1 damage
damage() {
    rm -f "$work/$1.odb" "$work/$1.expected"
    if ! ODB_IN="$odb" ODB_OUT="$work/$1.odb" DAMAGE="$1" EXPECTED_FILE="$work/$1.expected" \
            openroad -exit -no_init -threads 1 "$here/damage.tcl" > "$work/$1_damage.log" 2>&1 \
            || [ ! -s "$work/$1.odb" ] || [ ! -s "$work/$1.expected" ]; then
        tail -20 "$work/$1_damage.log"
        echo "expect_fail: the $1 copy was not made"
        return 1
    fi
}

# Misspelled SRAM array supply, then banks overlapping, outside the core,
# off the grids and not fixed
for case in supply macro; do
    if damage $case; then
        expect_failure $case "$work/$case.odb" "$sections" "$work/$case.expected" || result=1
    else
        result=1
    fi
done

# A missing database and a section that does not exist
rm -f "$work/absent.odb"
echo "check_log: the checks did not run to their end" > "$work/absent.expected"
expect_failure absent "$work/absent.odb" "$sections" "$work/absent.expected" || result=1
echo "check_log: sections that did not run: rail" > "$work/section.expected"
expect_failure section "$odb" "macros rail" "$work/section.expected" || result=1

exit $result
