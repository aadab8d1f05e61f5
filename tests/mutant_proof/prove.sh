#!/bin/bash
# ============================================================================
# prove.sh : one mutated copy of the RTL proved against the original
# ============================================================================

# Usage, from the repository root: prove.sh METHOD CASE EXPECT
#   sby    CASE is a task of proof.sby, EXPECT is PASS or FAIL
#   equiv  CASE is proved by equiv.ys and from reset by the task CASE_reset,
#          EXPECT is PROVED or UNPROVEN
set -u

method=$1
name=$2
expect=$3
here=$PWD/tests/mutant_proof
work=$PWD/build/mutant_proof
start=$(date +%s)
mkdir -p "$work"

finish() {
  local seconds=$(( $(date +%s) - start ))
  printf '%-20s %-6s %-9s %-11s %5s s\n' "$name" "$method" "$expect" "$1" "$seconds" >> "$work/summary.txt"
  if [ "$1" != "$expect" ]; then
    echo "prove: $name gave $1, expected $expect"
    exit 1
  fi
  echo "prove: $name $1 as expected, $seconds s"
  exit 0
}

# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------

copy=$work/rtl/$name
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv "$copy"/
if ! patch --quiet --fuzz=0 --no-backup-if-mismatch -p2 -d "$copy" < "$here/$name.patch"; then
  echo "prove: $name.patch does not apply to rtl/"
  finish ERROR
fi

# ----------------------------------------------------------------------------
# SymbiYosys task
# ----------------------------------------------------------------------------

# Prints the status word of the task: PASS, FAIL, UNKNOWN, TIMEOUT or ERROR.
run_task() {
  timeout 1500 sby -f -j 1 -d "$work/$1" "$here/proof.sby" "$1" > "$work/$1.log" 2>&1
  grep -E 'summary: |DONE' "$work/$1.log" | sed 's/^SBY *[0-9:]* //' >&2
  if [ -f "$work/$1/status" ]; then
    awk '{ print $1; exit }' "$work/$1/status"
  else
    echo ERROR
  fi
}

if [ "$method" = sby ]; then
  finish "$(run_task "$name")"
fi

# ----------------------------------------------------------------------------
# Induction over the matched signals
# ----------------------------------------------------------------------------

stage=$work/$name
rm -rf "$stage"
mkdir -p "$stage"
cp -r rtl "$stage/gold"
cp -r "$copy" "$stage/gate"
cp "$here/sources.f" "$stage/gold/"
cp "$here/sources.f" "$stage/gate/"
cp "$here/copy.ys" "$here/../../scripts/scan_flush/clock_gate_cells.v" "$here/phr_observer.sv" "$here/phr_unmatched.txt" "$stage/"

( cd "$stage" && timeout 1200 yosys -q -l equiv.log -s "$here/equiv.ys" > /dev/null 2>&1 )
status=$?
last=$(grep 'Of those cells' "$stage/equiv.log" | tail -n 1)
echo "$last"
if [ "$status" -eq 124 ]; then
  finish TIMEOUT
elif [ "$status" -ne 0 ]; then
  grep -m 1 'ERROR' "$stage/equiv.log"
  finish ERROR
elif ! grep -q 'Equivalence successfully proven!' "$stage/equiv.log"; then
  if echo "$last" | grep -qE 'and [1-9][0-9]* are unproven'; then
    finish UNPROVEN
  fi
  finish ERROR
fi
echo "prove: $name induction closed"
if [ "$expect" = UNPROVEN ]; then
  finish INDUCTIVE
fi

# The induction holds from any cycle in which every matched signal agrees.
# The reset task checks that they agree in the first cycles from reset.
result=$(run_task "${name}_reset")
if [ "$result" = PASS ]; then
  finish PROVED
fi
finish "RESET_$result"
