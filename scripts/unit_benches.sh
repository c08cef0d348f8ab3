#!/usr/bin/env bash
# Unit benches
set -u -o pipefail

# Build folder, and the one bench to run (all when empty)
build="${UNIT_BUILD:-build/unit}"
only="${1:-}"
cases="$build/cases"
mkdir -p "$build"
cells="$(ls tb/cells/*.sv)"

# Benches built side by side, and the compile threads of each
jobs="${UNIT_JOBS:-2}"
threads="${UNIT_THREADS:-2}"

# Compile the C++ without optimization. At the default level one bench takes up to four minutes to compile,
# while every run takes seconds at either level.
compile_options="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# Generate the case files of the benches that read them, from the planning model, into the build folder.
# Each line: the bench that reads the file, then the command.
generators=(
  "pass_walk|scripts/pass_walk_cases.py --width 384 --height 384 --attributes zero --seed 1 --out $cases/walk_384x384_zero.txt"
  "pass_walk|scripts/pass_walk_cases.py --width 320 --height 224 --attributes zero --seed 1 --out $cases/walk_320x224_zero.txt"
  "pass_walk|scripts/pass_walk_cases.py --width 320 --height 224 --attributes random --seed 2 --out $cases/walk_320x224_random.txt"
  "pass_walk|scripts/pass_walk_cases.py --width 208 --height 136 --attributes zero --seed 1 --out $cases/walk_208x136_zero.txt"
  "writeback|scripts/writeback_cases.py --size 384x384 --out $cases"
  "writeback|scripts/writeback_cases.py --size 320x224 --size 176x88 --out $cases"
  "scheduler|tb/unit/scheduler_plan.py --out $cases/scheduler_plan.txt 384x384 128x128 320x224 64x64 128x384 384x128 64x192 192x136 320x224"
)

# which case set a bench needs
needs_cases() {
  case "$1" in
    pass_walk) echo pass_walk ;;
    pack | above_gather) echo writeback ;;
    scheduler) echo scheduler ;;
  esac
}

# run the generators of the needed case sets, as many at once as the benches' threads
generate_cases() {
  local wanted="$1" set command pid status=0 running=0 number=0
  rm -rf "$cases"
  mkdir -p "$cases"
  declare -A set_of
  failed_sets=""
  for line in "${generators[@]}"; do
    set="${line%%|*}"
    command="${line#*|}"
    [[ " $wanted " == *" $set "* ]] || continue
    if [ "$running" -ge $((jobs * threads)) ]; then
      wait -n -p pid
      status=$?
      [ "$status" -eq 0 ] || failed_sets="$failed_sets ${set_of[$pid]}"
      running=$((running - 1))
    fi
    number=$((number + 1))
    echo "unit: generating cases: $command"
    python3 $command > "$cases/generate$number.log" 2>&1 &
    set_of[$!]="$set"
    running=$((running + 1))
  done
  while [ "$running" -gt 0 ]; do
    wait -n -p pid
    status=$?
    [ "$status" -eq 0 ] || failed_sets="$failed_sets ${set_of[$pid]}"
    running=$((running - 1))
  done
  cat "$cases"/*.log 2>/dev/null | sed 's/^/unit: /'
  if [ -n "$failed_sets" ]; then
    echo "unit: case generation FAILED for:$failed_sets"
    return 1
  fi
  echo "unit: cases written to $cases"
}

# Build one bench and run it with each argument set. A set of the form "ARGS => TEXT" is a broken mode: the run
# must fail and its log must hold TEXT, the bench's own report of the fault.
run_bench() {
  local name="$1" top="$2" files="$3" options="$4"
  shift 4
  local start=$SECONDS
  local set
  set="$(needs_cases "$name")"
  if [ -n "$set" ] && [[ " $failed_sets " == *" $set "* ]]; then
    echo "unit: $name FAILED, its cases were not generated"
    return 1
  fi
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
      -MAKEFLAGS "$compile_options" --top-module "$top" $options --Mdir "$build/$name" -o "$name" $files \
      > "$build/$name.build.log" 2>&1; then
    tail -20 "$build/$name.build.log"
    echo "unit: $name FAILED to build, log $build/$name.build.log"
    return 1
  fi
  echo "unit: $name built in $((SECONDS - start)) s"
  local status=0 number=0 args expect log last rc shown
  for set in "$@"; do
    number=$((number + 1))
    args="${set%% => *}"
    expect=""
    [[ "$set" == *" => "* ]] && expect="${set#* => }"
    shown="${args//$cases\//}"
    shown="${shown:-without arguments}"
    log="$build/$name.run$number.log"
    start=$SECONDS
    timeout 300 "$build/$name/$name" $args > "$log" 2>&1
    rc=$?
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    if [ "$rc" -eq 124 ]; then
      echo "unit: $name $shown FAILED, timed out after $((SECONDS - start)) s, log $log"
      status=1
    elif [ -z "$expect" ]; then
      if [ "$rc" -ne 0 ] || grep -q 'FAIL' "$log" || ! echo "$last" | grep -q 'PASS'; then
        echo "unit: $name $shown FAILED in $((SECONDS - start)) s, exit status $rc: $last"
        status=1
      else
        echo "unit: $name $shown passed in $((SECONDS - start)) s"
      fi
    elif echo "$last" | grep -q 'PASS'; then
      echo "unit: $name $shown FAILED: this broken mode passed in $((SECONDS - start)) s, but it must fail"
      status=1
    elif ! grep -q -F -- "$expect" "$log"; then
      echo "unit: $name $shown FAILED: this broken mode stopped without \"$expect\": $last"
      status=1
    else
      echo "unit: $name $shown failed as it must in $((SECONDS - start)) s: $(grep -m1 -F -- "$expect" "$log" | cut -c1-160)"
    fi
  done
  return $status
}

# report the next bench to finish
failed=0
running=0
declare -A bench_of
finish_one() {
  local pid status
  wait -n -p pid
  status=$?
  cat "$build/${bench_of[$pid]}.report"
  [ "$status" -eq 0 ] || failed=1
  running=$((running - 1))
}

# start one bench once a slot is free, its report in a file of its own
start_bench() {
  local name="$1"
  [ -n "$only" ] && [ "$only" != "$name" ] && return 0
  [ "$running" -lt "$jobs" ] || finish_one
  echo "unit: building $name"
  run_bench "$@" > "$build/$name.report" 2>&1 &
  bench_of[$!]="$name"
  running=$((running + 1))
}

# Generate the cases first, only those of the chosen bench
start=$SECONDS
failed_sets=""
wanted="pass_walk writeback scheduler"
[ -n "$only" ] && wanted="$(needs_cases "$only")"
if [ -n "$wanted" ]; then
  generate_cases "$wanted" || failed=1
  echo "unit: case generation took $((SECONDS - start)) s"
fi

# Check that the top stops at elaboration on a luma line count other than 8
guard_run=0
if [ -z "$only" ] || [ "$only" = luma_lines ]; then
  guard_run=1
  LUMA_LINES_BUILD="$build/luma_lines" scripts/luma_lines_check.sh 2>&1 | sed 's/^/unit: /'
  [ "${PIPESTATUS[0]}" -eq 0 ] || failed=1
fi

# Working-buffer files
buffer_pkgs="rtl/ilf_pkg.sv rtl/ilf_buf_pkg.sv rtl/ilf_clock_gate.sv"
filters="rtl/ilf_filter_pkg.sv rtl/ilf_edge_decision.sv rtl/ilf_luma_line.sv rtl/ilf_luma_filter.sv rtl/ilf_chroma_filter.sv"

# Start the longest builds first. The output stage's loops are unrolled only eight deep, which takes its C++
# build from about ten minutes to one.
start_bench buf_sao buf_sao_tb "$cells $buffer_pkgs model/ilf_model_pkg.sv rtl/ilf_sao.sv rtl/ilf_buf_sao.sv tb/unit/buf_sao_tb.sv" "--unroll-count 8" \
  "+seed=1" \
  "+seed=2 +grant=30 +ready=40" \
  "+seed=1 +broken=1 => , expected" \
  "+seed=1 +broken=2 => , expected"
start_bench apb apb_tb "$cells rtl/ilf_pkg.sv rtl/ilf_clock_gate.sv rtl/ilf_sync.sv rtl/ilf_reset_sync.sv rtl/ilf_apb_bridge.sv rtl/ilf_registers.sv tb/unit/apb_tb.sv" "" "+seed=1"
start_bench luma4 luma_filter_tb "$cells rtl/ilf_pkg.sv rtl/ilf_filter_pkg.sv model/ilf_model_pkg.sv rtl/ilf_clock_gate.sv rtl/ilf_edge_decision.sv rtl/ilf_luma_line.sv rtl/ilf_luma_filter.sv tb/unit/luma_filter_tb.sv" "-GLUMA_LINES=4" "+seed=1 +operations=20000"
start_bench luma8 luma_filter_tb "$cells rtl/ilf_pkg.sv rtl/ilf_filter_pkg.sv model/ilf_model_pkg.sv rtl/ilf_clock_gate.sv rtl/ilf_edge_decision.sv rtl/ilf_luma_line.sv rtl/ilf_luma_filter.sv tb/unit/luma_filter_tb.sv" "-GLUMA_LINES=8" "+seed=2 +operations=20000"
start_bench bs boundary_strength_tb "$cells rtl/ilf_pkg.sv rtl/ilf_bs_pkg.sv rtl/ilf_bs_compare.sv rtl/ilf_bs_rules.sv rtl/ilf_boundary_strength.sv rtl/ilf_clock_gate.sv rtl/ilf_sram_2048x39.sv tb/macros/fakeram7_2048x39.sv model/ilf_model_pkg.sv tb/unit/boundary_strength_tb.sv" "" "+test=mixed +seed=1" "+test=wide +seed=1"
start_bench pass_walk pass_walk_tb "$cells $buffer_pkgs $filters rtl/ilf_buf_pass.sv tb/unit/pass_walk_tb.sv" "" \
  "+cases=$cases/walk_384x384_zero.txt" \
  "+cases=$cases/walk_320x224_random.txt +mode=address" \
  "+cases=$cases/walk_320x224_zero.txt +hold=25 +seed=3" \
  "+cases=$cases/walk_208x136_zero.txt +hold=40 +seed=4" \
  "+cases=$cases/walk_320x224_zero.txt +broken=500 => written data differs from the data read"
start_bench chroma chroma_filter_tb "$cells rtl/ilf_pkg.sv rtl/ilf_filter_pkg.sv model/ilf_model_pkg.sv rtl/ilf_clock_gate.sv rtl/ilf_chroma_filter.sv tb/unit/chroma_filter_tb.sv" "" "+seed=1 +operations=20000"
start_bench pack pack_tb "$cells $buffer_pkgs rtl/ilf_buf_pack.sv rtl/ilf_buf_above.sv tb/unit/pack_tb.sv" "" \
  "+case0=$cases/writeback_384x384.txt +case1=$cases/writeback_320x224.txt +case2=$cases/writeback_176x88.txt +seed=1" \
  "+case0=$cases/writeback_320x224.txt +grant=15 +seed=2" \
  "+case0=$cases/writeback_320x224.txt +break=1 => FAIL row-store word"
start_bench above_gather above_gather_tb "$cells $buffer_pkgs rtl/ilf_buf_above.sv tb/unit/above_gather_tb.sv" "" \
  "+case0=$cases/writeback_384x384.txt +case1=$cases/writeback_320x224.txt +case2=$cases/writeback_176x88.txt +seed=1" \
  "+case0=$cases/writeback_320x224.txt +break=1 => FAIL unit" \
  "+case0=$cases/writeback_384x384.txt +misuse=1 => pass uses hold register 1 while it gathers a luma word"
start_bench sao sao_tb "$cells rtl/ilf_pkg.sv model/ilf_model_pkg.sv rtl/ilf_clock_gate.sv rtl/ilf_sao.sv tb/unit/sao_tb.sv" "" "+seed=1"
start_bench scheduler scheduler_tb "$cells $buffer_pkgs rtl/ilf_edge_scheduler.sv tb/unit/scheduler_tb.sv" "" \
  "+plan=$cases/scheduler_plan.txt +seed=1" \
  "+plan=$cases/scheduler_plan.txt +seed=2 +stalls" \
  "+plan=$cases/scheduler_plan.txt +seed=1 +broken => starts before the input of unit"
start_bench model model_selftest "rtl/ilf_pkg.sv model/ilf_model_pkg.sv tb/unit/model_selftest.sv" "" ""
start_bench reset_sync reset_sync_tb "$cells rtl/ilf_reset_sync.sv tb/unit/reset_sync_tb.sv" "" ""

# Collect the rest
while [ "$running" -gt 0 ]; do
  finish_one
done

if [ -n "$only" ] && [ -z "${bench_of[*]:-}" ] && [ "$guard_run" -eq 0 ]; then
  echo "unit: FAILED, no bench named $only"
  failed=1
fi
echo "unit: all steps took $((SECONDS - start)) s"
[ "$failed" -eq 0 ] && echo "unit: all benches passed" || echo "unit: some benches FAILED"
exit $failed
