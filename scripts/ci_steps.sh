#!/usr/bin/env bash
# Continuous integration steps

set -uo pipefail

ci=build/ci
logs=$ci/logs
results=$ci/results.txt
function_jobs=4
flow_threads=10

# read options
while [ $# -gt 0 ]; do
  case $1 in
    --function-jobs) function_jobs=$2; shift 2 ;;
    --flow-threads) flow_threads=$2; shift 2 ;;
    *) echo "usage: $0 [--function-jobs N] [--flow-threads N]"; exit 2 ;;
  esac
done
mkdir -p "$logs"
rm -f "$ci/summary.txt" "$results"
flow_broken=""
started=$SECONDS

# Print a result and append it to the list. The function checks run in a subshell, so the
# list is the only count that both halves share.
record() {
  echo "$1"
  echo "$1" >> "$results"
}

# Run one step, keep its log and record the result
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    tail -n 1 "$logs/$name.log"
    record "PASS $name ($((SECONDS - start)) s, log in $logs/$name.log)"
    return 0
  fi
  tail -n 40 "$logs/$name.log"
  record "FAIL $name ($((SECONDS - start)) s, log in $logs/$name.log)"
  return 1
}

# Run a flow step only while every earlier one passed, because each reads the one before
after_flow() {
  if [ -n "$flow_broken" ]; then
    record "FAIL $1 (not run, $flow_broken failed first)"
    return 1
  fi
  step "$@"
}

flow_step() {
  after_flow "$@" || flow_broken=${flow_broken:-$1}
}

# Run the floorplan check on a globally placed database, whose chains are not stitched yet
floorplan_check() {
  ODB=$1 FLOORPLAN_ODB=build/flow/2_floorplan.odb PLACEMENT=global \
    openroad -threads "$flow_threads" -exit scripts/check_floorplan.tcl
}

# Show the floorplan check failing on a copy with a macro flipped, a flop in the keep-out,
# the die stretched to 1.45:1 and one clock gate hung behind another
floorplan_check_bad() {
  ODB=build/flow/4_gpl.odb OUT=$ci/floorplan_bad.odb \
    openroad -threads "$flow_threads" -exit tests/cases/check_floorplan/break_floorplan.tcl || return 1
  if floorplan_check $ci/floorplan_bad.odb > $ci/floorplan_bad.log 2>&1; then
    cat $ci/floorplan_bad.log
    echo "floorplan check: passed a broken floorplan"
    return 1
  fi
  grep -E "MISS|FLOORPLAN" $ci/floorplan_bad.log
  for item in "die aspect" "in the keep-out" "window macro 1" "behind another gate"; do
    if ! grep -q "MISS  .*$item" $ci/floorplan_bad.log; then
      echo "floorplan check: no miss for $item on the broken copy"
      return 1
    fi
  done
  echo "floorplan check: failed on the broken copy, as it must"
}

# Check the model, RTL and testbench on their own threads, beside the flow
function_steps=(model function xprop xprop_bad scan_bad slvt_bad mutant_equivalence mutant_equivalence_bad hold_floor_cases)

function_checks() {
  step model python3 -m pytest -q model
  step function signoff run signoff/sarnen_me.toml --only lock,design,bench,mutants,coverage \
    -j "$function_jobs" --out $ci/function
  step xprop make check-xprop
  step xprop_bad make check-xprop-bad
  step scan_bad make check-scan-bad
  step slvt_bad make check-slvt-bad
  step mutant_equivalence make check-mutant-equivalence
  step mutant_equivalence_bad make check-mutant-equivalence-bad
  step hold_floor_cases make hold-floor-cases
}

echo "ci: function checks on $function_jobs threads beside the flow on $flow_threads threads"
function_checks &
function_pid=$!

# Run the flow through global placement only. Detailed placement and everything after it
# belong to make signoff.
flow_step synthesis make THREADS="$flow_threads" synth
flow_step floorplan make THREADS="$flow_threads" floorplan
flow_step pdn make THREADS="$flow_threads" pdn
flow_step global_place make THREADS="$flow_threads" global-place

# checks on the globally placed design
after_flow check_floorplan floorplan_check build/flow/4_gpl.odb
after_flow check_floorplan_bad floorplan_check_bad
after_flow early signoff run signoff/sarnen_me.toml --early build/flow/4_gpl.odb \
  -j "$flow_threads" --out $ci/early

# Wait for the function checks, and fail every step of theirs that never reported
echo "ci: flow done after $((SECONDS - started)) s, waiting for the function checks"
wait "$function_pid"
for name in "${function_steps[@]}"; do
  if ! grep -q -E "^(PASS|FAIL) $name " "$results"; then
    record "FAIL $name (no result, the function checks stopped early)"
  fi
done

# write the summary
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "ci: done after $((SECONDS - started)) s"
{
  cat "$results"
  echo "$passed passed, $failed failed"
} > "$ci/summary.txt"
tail -n 1 "$ci/summary.txt"
[ "$failed" -eq 0 ]
