#!/usr/bin/env bash
# Working-buffer assertion checks
set -u -o pipefail

# One line a check: name, top-level bench arguments, and the message of the assertion that must fire. The patch
# is tests/cases/NAME_bad.patch. The edges test is short, and it takes the units of two small pictures with
# partial units through the passes while each next unit's input meets the output. The sao test has a full unit
# at the right picture edge below a CTU row, and in the workload test the output stage's reads of chroma_above
# meet the pass. A broken store choice that starts the passes without a free store also takes a busy one in the
# same cycle, whose assertion comes first, so the error limit lets the second message print too.
edges="+test=edges +seed=1"
checks=(
  "eight_cycle|$edges|not written back seven cycles after its read"
  "two_word|$edges|not written back eight cycles after its read"
  "pass_next|$edges|access differs from the one announced on pass_next"
  "empty_cells|$edges|more than 16 empty cells in a row"
  "port_group_a|$edges|engines meet on working-buffer group A"
  "port_group_b|$edges|engines meet on working-buffer group B"
  "port_luma_above|+test=sao|pass and output stage meet on luma_above"
  "port_chroma_above|+test=workload|pass and output stage meet on chroma_above"
  "store_busy|$edges|store taken while busy"
  "store_missing|$edges +verilator+error+limit+2|passes start without a free store of each kind they write"
  "store_release|+test=sao|store released while free"
  "short_line|$edges|pass reads and writes above-row set"
  "hold_entry|$edges|from both sets at once"
  "hold_gather|$edges|pass uses hold register 1 while it gathers a luma word"
  "luma_gather|$edges|luma gather register refilled before its word is written"
  "chroma_gather|$edges|completed again before it is written"
  "right_piece|+test=sao|right-edge part taken before the last one is written"
  "right_cr_piece|+test=sao|right-edge Cr part taken before the last one is written"
  "pack_full|$edges|packing stage fills a complete word"
)

build="${ASSERTION_BUILD:-build/assertion_checks}"
threads="${ASSERTION_THREADS:-4}"
only="${1:-}"
names="unbroken"
for check in "${checks[@]}"; do
  names="$names ${check%%|*}"
done
if [ -n "$only" ] && [[ " $names " != *" $only "* ]]; then
  echo "assertion checks: FAIL, no check named $only (checks: $names)"
  exit 1
fi
mkdir -p "$build"

# Read the file lists and the timescale of the top-level bench
design() {
  python3 -c "import json; d = json.load(open('design.json')); print($1)" \
    || { echo "assertion checks: FAIL, cannot read $1 from design.json" >&2; exit 1; }
}
rtl_files=$(design '" ".join(d["files"])') || exit 1
bench_files=$(design '" ".join(d["bench"]["files"])') || exit 1
bench_top=$(design 'd["bench"]["top"]') || exit 1
timescale=$(design 'd["bench"]["timescale"]') || exit 1

# Copy rtl/, apply a patch to the copy and build the bench on it. Compile the C++ without optimization: that
# takes the build from about four minutes to under two, and the short runs still end in seconds.
build_copy() {
  local name="$1" patch="$2"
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
  if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module "$bench_top" --Mdir "$folder/obj" -o bench \
      tb/cells/*.sv tb/macros/*.sv ${rtl_files//rtl\//$folder/rtl/} $bench_files > "$folder/build.log" 2>&1; then
    tail -20 "$folder/build.log"
    echo "assertion checks: $name: FAIL, the bench does not build"
    return 1
  fi
  echo "assertion checks: $name: built in $((SECONDS - start)) s"
}

# Run the bench of a copy once, its log in the variable log and its exit status in run_status
run_copy() {
  local name="$1" args="$2" number="$3"
  log="$build/$name/run$number.log"
  echo "assertion checks: $name: running $args, log $log"
  local start=$SECONDS
  timeout 300 "$build/$name/obj/bench" $args > "$log" 2>&1
  run_status=$?
  if [ "$run_status" -eq 124 ]; then
    echo "assertion checks: $name: FAIL, the run timed out"
    return 1
  fi
  echo "assertion checks: $name: ran in $((SECONDS - start)) s, exit status $run_status"
}

failed=0
failures=""
run_status=0
log=""

# Run each broken copy: its own assertion must fire
for check in "${checks[@]}"; do
  IFS='|' read -r name args message <<< "$check"
  [ -n "$only" ] && [ "$only" != "$name" ] && continue
  if ! build_copy "$name" "tests/cases/${name}_bad.patch" || ! run_copy "$name" "$args" 1; then
    failed=1
    failures="$failures $name"
    continue
  fi
  first="$(grep -m1 'Assertion failed' "$log")"
  fired="$(grep 'Assertion failed' "$log" | grep -m1 -F "$message")"
  if [ -z "$fired" ]; then
    tail -5 "$log"
    echo "assertion checks: $name: FAIL, no assertion with \"$message\" fired${first:+, the first was: $first}"
    failed=1
    failures="$failures $name"
    continue
  fi
  echo "assertion checks: $name: fired: $fired"
  [ "$first" != "$fired" ] && echo "assertion checks: $name: fired before it: $first"
  if [ "$run_status" -eq 0 ]; then
    echo "assertion checks: $name: FAIL, the assertion fired but the run did not stop"
    failed=1
    failures="$failures $name"
    continue
  fi
  echo "assertion checks: $name: PASS"
done

# Run the unbroken copy with every argument set of the checks: each run must pass and no assertion may fire
if [ -z "$only" ] || [ "$only" = "unbroken" ]; then
  sets=()
  for check in "${checks[@]}"; do
    IFS='|' read -r name args message <<< "$check"
    args="${args% +verilator+error+limit+*}"
    known=0
    for set in "${sets[@]}"; do
      [ "$set" = "$args" ] && known=1
    done
    [ "$known" -eq 1 ] || sets+=("$args")
  done
  if build_copy unbroken ""; then
    number=0
    for args in "${sets[@]}"; do
      number=$((number + 1))
      if ! run_copy unbroken "$args" "$number"; then
        failed=1
        failures="$failures unbroken"
        continue
      fi
      verdict="$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)"
      if [ "$run_status" -eq 0 ] && ! grep -q 'Assertion failed' "$log" && [ "$verdict" = "BENCH PASS" ]; then
        echo "assertion checks: unbroken: $args: $verdict, no assertion fired"
      else
        tail -5 "$log"
        echo "assertion checks: unbroken: $args: FAIL, exit status $run_status: $(grep -m1 'Assertion failed' "$log" || echo "$verdict")"
        failed=1
        failures="$failures unbroken"
      fi
    done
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
