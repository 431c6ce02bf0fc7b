#!/usr/bin/env bash
# =============================================================================
# run.sh : build and check the protocol models with Rumur
# =============================================================================
#
# Usage: model/murphi/run.sh [fault]
# Without an argument both models are checked as written and must pass.
# With "fault" every fault setting of each model, and the literal reading
# of the list-order rule, are checked as well, and each of those runs must
# end in a counterexample.

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
threads=2
mkdir -p "$out"

# -----------------------------------------------------------------------------
# One check: model, fault setting, expected outcome
# -----------------------------------------------------------------------------
failures=0

check() {
  local model=$1 setting=$2 value=$3 expect=$4 message=${5:-}
  local name=${model}_${setting,,}_${value}
  local source=$out/$name.m

  sed -E "s/^(  ${setting} +): [a-z0-9]+;/\1: ${value};/" "$here/$model.m" > "$source"
  grep -Eq "^  ${setting} +: ${value};" "$source" || {
    echo "FAIL $name: setting not found"; failures=$((failures + 1)); return; }

  rumur --threads $threads --deadlock-detection stuck --colour off \
        --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1 &&
  cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
        > "$out/$name.cc.log" 2>&1 || {
    echo "FAIL $name: verifier did not build"; failures=$((failures + 1)); return; }

  local start=$SECONDS
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1)

  if [ $status -eq 124 ]; then
    echo "FAIL $name: time-out after 300 s"; failures=$((failures + 1)); return
  fi
  if [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "PASS $name: ${states:-?} in ${seconds} s"
  elif [ "$expect" = fail ] && [ $status -ne 0 ] &&
       grep -A2 'error trace for the error' "$out/$name.log" | grep -qF "$message"; then
    echo "PASS $name (counterexample as expected): $(grep -A2 'error trace for the error' "$out/$name.log" | sed -n '3s/^[[:space:]]*//p' | sed 's/^.*: //') in ${seconds} s"
  else
    echo "FAIL $name: expected $expect, exit status $status, see $out/$name.log"
    failures=$((failures + 1))
  fi
}

# -----------------------------------------------------------------------------
# Models as written
# -----------------------------------------------------------------------------
check sch_message FAULT 0 pass
check sch_switch_pipeline FAULT 0 pass

# -----------------------------------------------------------------------------
# Fault settings
# -----------------------------------------------------------------------------
if [ "${1:-}" = fault ]; then
  check sch_message FAULT 1 fail 'one holder per atomic tag'
  check sch_message FAULT 2 fail 'grant out of switch-in order'
  check sch_message FAULT 3 fail 'deadlock'
  check sch_message ARRIVAL_OWES true fail 'ahead in its list is owed'
  check sch_switch_pipeline FAULT 1 fail 'link read before it was written'
  check sch_switch_pipeline FAULT 2 fail 'head/tail word read disagrees with its list'
  check sch_switch_pipeline FAULT 3 fail 'grant re-test pending'
  check sch_switch_pipeline FAULT 4 fail 'list word matches the list'
  check sch_switch_pipeline FAULT 5 fail 'bank word read while its copy differs'
fi

[ $failures -eq 0 ]
