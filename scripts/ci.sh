#!/usr/bin/env bash
# Landing checks
set -u -o pipefail

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# run one step, its output in a log of its own and on the console behind the step's name
step() {
  local name="$1"
  shift
  echo "ci: step $name started: $*"
  local start=$SECONDS
  "$@" 2>&1 | tee "$logs/$name.log" | sed -u "s/^/$name | /"
  local status=${PIPESTATUS[0]}
  local seconds=$((SECONDS - start))
  if [ "$status" -eq 0 ]; then
    echo "passed $seconds" > "$logs/$name.result"
    echo "ci: step $name passed in $seconds s"
  else
    echo "FAILED $seconds" > "$logs/$name.result"
    echo "ci: step $name FAILED in $seconds s"
  fi
  return "$status"
}

# read a sign-off verdict: OPEN and PARTIAL pass, FAIL and ERROR do not
signoff_step() {
  local name="$1"
  local log="$logs/$name.signoff.log"
  shift
  signoff run signoff/keelson_ilf.toml --out "build/signoff/ci_$name" "$@" 2>&1 | tee "$log"
  local rc=${PIPESTATUS[0]}
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log" && [ "$rc" -eq 0 ]
}

# record a step that could not start
not_run() {
  echo "ci: step $1 FAILED, not run: $2"
  echo "not run: $2" > "$logs/$1.log"
  echo "FAILED 0" > "$logs/$1.result"
}

# Run three chains side by side, each within a pinned thread count: the unit benches on four threads (two
# builds of two), sign-off's function checks on their own, and the flow on four to placement. The floorplan
# check with equivalence and the early check of the placed DEF then run beside each other.
export UNIT_JOBS=2 UNIT_THREADS=2
start=$SECONDS
step unit scripts/unit_benches.sh &
step signoff-function signoff_step function --only "${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}" &
{
  if step flow make --no-print-directory synth place; then
    step flow-checks make --no-print-directory check-floorplan equiv &
    step signoff-early signoff_step early --early build/place/keelson_ilf.def &
    wait
  else
    not_run flow-checks "the flow did not finish, so there is no placed design"
    not_run signoff-early "the flow did not finish, so there is no placed DEF"
  fi
} &
wait

# Print each step's log whole, then the verdicts
steps="unit signoff-function flow flow-checks signoff-early"
for name in $steps; do
  echo
  echo "ci: log of step $name ($logs/$name.log)"
  cat "$logs/$name.log" 2>/dev/null || echo "no log"
done

echo
passed=0
failed=0
failures=""
for name in $steps; do
  result="$(cat "$logs/$name.result" 2>/dev/null || echo "FAILED 0")"
  set -- $result
  echo "ci: step $name $1 in $2 s"
  if [ "$1" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done
echo "ci: all steps took $((SECONDS - start)) s"
echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
