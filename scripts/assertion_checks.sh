#!/usr/bin/env bash
# Working-buffer assertion checks
set -u -o pipefail

# One line a check: name, patch in tests/cases, bench arguments, message its assertion prints.
# The unpatched copy runs the same bench arguments and must pass without any of the messages. The edges test
# is short, and it takes the units of two small pictures through the passes while each next unit's input
# meets the output.
checks=(
  "eight_cycle|tests/cases/eight_cycle_bad.patch|+test=edges +seed=1|not written back seven cycles after its read"
  "port_users|tests/cases/port_users_bad.patch|+test=edges +seed=1|engines meet on working-buffer port"
)
unbroken_args="+test=edges +seed=1"

build=build/assertion_checks
only="${1:-}"
names="unbroken"
for check in "${checks[@]}"; do
  names="$names ${check%%|*}"
done
if [ -n "$only" ] && [[ " $names " != *" $only "* ]]; then
  echo "assertion checks: FAIL, no check named $only (checks: $names)"
  exit 1
fi

# Read the file lists and the timescale of the top-level bench
design() {
  python3 -c "import json; d = json.load(open('design.json')); print($1)" \
    || { echo "assertion checks: FAIL, cannot read $1 from design.json" >&2; exit 1; }
}
rtl_files=$(design '" ".join(d["files"])') || exit 1
bench_files=$(design '" ".join(d["bench"]["files"])') || exit 1
bench_top=$(design 'd["bench"]["top"]') || exit 1
timescale=$(design 'd["bench"]["timescale"]') || exit 1

# Copy rtl/, apply a patch to the copy, build the bench on it and run it once.
# Compile the C++ without optimization: that takes the build from about four minutes to under two, and the
# short run still ends in seconds.
build_and_run() {
  local name="$1" patch="$2" args="$3"
  local folder="$build/$name"
  rm -rf "$folder"
  mkdir -p "$folder"
  echo "assertion checks: $name: copying rtl/ to $folder/rtl"
  cp -r rtl "$folder/rtl" || return 1

  # Apply the break exactly, without fuzz
  if [ -n "$patch" ]; then
    echo "assertion checks: $name: applying $patch"
    if [ ! -f "$patch" ]; then
      echo "assertion checks: $name: FAIL, $patch is missing"
      return 1
    fi
    if ! patch -p1 -F0 --batch --forward --no-backup-if-mismatch -d "$folder" < "$patch" > "$folder/patch.log" 2>&1; then
      cat "$folder/patch.log"
      echo "assertion checks: $name: FAIL, the patch does not apply"
      return 1
    fi
  fi

  echo "assertion checks: $name: building the bench, log $folder/build.log"
  local start=$SECONDS
  if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -j 4 \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module "$bench_top" --Mdir "$folder/obj" -o bench \
      tb/cells/*.sv tb/macros/*.sv ${rtl_files//rtl\//$folder/rtl/} $bench_files > "$folder/build.log" 2>&1; then
    tail -20 "$folder/build.log"
    echo "assertion checks: $name: FAIL, the bench does not build"
    return 1
  fi
  echo "assertion checks: $name: built in $((SECONDS - start)) s, running $args, log $folder/run.log"
  timeout 300 "$folder/obj/bench" $args > "$folder/run.log" 2>&1
  run_status=$?
  if [ "$run_status" -eq 124 ]; then
    echo "assertion checks: $name: FAIL, the run timed out"
    return 1
  fi
  return 0
}

failed=0
failures=""
run_status=0

# Run each broken copy: it must stop with its own assertion's message
for check in "${checks[@]}"; do
  IFS='|' read -r name patch args message <<< "$check"
  [ -n "$only" ] && [ "$only" != "$name" ] && continue
  if ! build_and_run "$name" "$patch" "$args"; then
    failed=1
    failures="$failures $name"
    continue
  fi
  log="$build/$name/run.log"
  if ! grep -q -F "$message" "$log"; then
    tail -5 "$log"
    echo "assertion checks: $name: FAIL, no line with \"$message\""
    failed=1
    failures="$failures $name"
  elif [ "$run_status" -eq 0 ]; then
    echo "assertion checks: $name: FAIL, the message appeared but the run passed"
    failed=1
    failures="$failures $name"
  else
    echo "assertion checks: $name: fired: $(grep -m1 -F "$message" "$log")"
    echo "assertion checks: $name: PASS"
  fi
done

# Run the unbroken copy: the bench must pass and no message may appear
if [ -z "$only" ] || [ "$only" = "unbroken" ]; then
  if build_and_run unbroken "" "$unbroken_args"; then
    log="$build/unbroken/run.log"
    seen=""
    for check in "${checks[@]}"; do
      IFS='|' read -r name patch args message <<< "$check"
      grep -q -F "$message" "$log" && seen="$seen $name"
    done
    if [ "$run_status" -eq 0 ] && grep -q '^BENCH PASS' "$log" && [ -z "$seen" ]; then
      echo "assertion checks: unbroken: $(grep -m1 '^BENCH PASS' "$log"), no assertion message"
      echo "assertion checks: unbroken: PASS"
    else
      tail -5 "$log"
      echo "assertion checks: unbroken: FAIL, exit status $run_status, messages of:${seen:- none}"
      failed=1
      failures="$failures unbroken"
    fi
  else
    failed=1
    failures="$failures unbroken"
  fi
fi

if [ "$failed" -eq 0 ]; then
  echo "assertion checks: PASS"
else
  echo "assertion checks: FAIL:$failures"
fi
exit $failed
