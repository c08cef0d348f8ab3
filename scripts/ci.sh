#!/usr/bin/env bash
# Landing checks
set -u -o pipefail

passed=0
failed=0
failures=""

# run one step and count it
step() {
  local name="$1"
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: step $name FAILED in $((SECONDS - start)) s"
  fi
}

# read a sign-off verdict: OPEN and PARTIAL pass, FAIL and ERROR do not
signoff_step() {
  local name="$1"
  local log="build/ci/$name.log"
  shift
  mkdir -p build/ci
  signoff run signoff/keelson_ilf.toml --out "build/signoff/ci_$name" "$@" 2>&1 | tee "$log"
  local rc=${PIPESTATUS[0]}
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log" && [ "$rc" -eq 0 ]
}

step unit make unit
step signoff-function signoff_step function --only "${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}"
step flow make ci-flow
step signoff-early signoff_step early --early build/place/keelson_ilf.def

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
