#!/usr/bin/env bash
# Unit benches
set -u -o pipefail

build=build/unit
mkdir -p "$build"
cells="$(ls tb/cells/*.sv)"
only="${1:-}"

# Benches built side by side, and the compile threads of each
jobs="${UNIT_JOBS:-2}"
threads="${UNIT_THREADS:-2}"

# Compile the C++ without optimization. At the default level one bench takes up to four minutes to compile,
# while every run takes seconds at either level.
compile_options="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# build one bench and run it with each plusargs set
run_bench() {
  local name="$1" top="$2" files="$3" options="$4"
  shift 4
  local start=$SECONDS
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
      -MAKEFLAGS "$compile_options" --top-module "$top" $options --Mdir "$build/$name" -o "$name" $files \
      > "$build/$name.build.log" 2>&1; then
    tail -20 "$build/$name.build.log"
    echo "unit: $name FAILED to build, log $build/$name.build.log"
    return 1
  fi
  echo "unit: $name built in $((SECONDS - start)) s"
  local status=0
  for args in "$@"; do
    local log="$build/$name.$(echo "$args" | tr -c 'a-z0-9=\n' '_').log"
    start=$SECONDS
    timeout 300 "$build/$name/$name" $args > "$log" 2>&1
    local last
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    if grep -q 'FAIL' "$log" || ! echo "$last" | grep -q 'PASS'; then
      echo "unit: $name $args FAILED in $((SECONDS - start)) s: $last"
      status=1
    else
      echo "unit: $name $args passed in $((SECONDS - start)) s"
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

# Start the longest builds first
start_bench apb apb_tb "$cells rtl/ilf_pkg.sv rtl/ilf_clock_gate.sv rtl/ilf_sync.sv rtl/ilf_reset_sync.sv rtl/ilf_apb_bridge.sv rtl/ilf_registers.sv tb/unit/apb_tb.sv" "" "+seed=1"
start_bench luma4 luma_filter_tb "$cells rtl/ilf_pkg.sv rtl/ilf_filter_pkg.sv model/ilf_model_pkg.sv rtl/ilf_clock_gate.sv rtl/ilf_edge_decision.sv rtl/ilf_luma_line.sv rtl/ilf_luma_filter.sv tb/unit/luma_filter_tb.sv" "-GLUMA_LINES=4" "+seed=1 +operations=20000"
start_bench luma8 luma_filter_tb "$cells rtl/ilf_pkg.sv rtl/ilf_filter_pkg.sv model/ilf_model_pkg.sv rtl/ilf_clock_gate.sv rtl/ilf_edge_decision.sv rtl/ilf_luma_line.sv rtl/ilf_luma_filter.sv tb/unit/luma_filter_tb.sv" "-GLUMA_LINES=8" "+seed=2 +operations=20000"
start_bench bs boundary_strength_tb "$cells rtl/ilf_pkg.sv rtl/ilf_bs_pkg.sv rtl/ilf_bs_compare.sv rtl/ilf_bs_rules.sv rtl/ilf_boundary_strength.sv rtl/ilf_clock_gate.sv rtl/ilf_sram_2048x39.sv tb/macros/fakeram7_2048x39.sv model/ilf_model_pkg.sv tb/unit/boundary_strength_tb.sv" "" "+test=mixed +seed=1" "+test=wide +seed=1"
start_bench chroma chroma_filter_tb "$cells rtl/ilf_pkg.sv rtl/ilf_filter_pkg.sv model/ilf_model_pkg.sv rtl/ilf_clock_gate.sv rtl/ilf_chroma_filter.sv tb/unit/chroma_filter_tb.sv" "" "+seed=1 +operations=20000"
start_bench sao sao_tb "$cells rtl/ilf_pkg.sv model/ilf_model_pkg.sv rtl/ilf_clock_gate.sv rtl/ilf_sao.sv tb/unit/sao_tb.sv" "" "+seed=1"
start_bench model model_selftest "rtl/ilf_pkg.sv model/ilf_model_pkg.sv tb/unit/model_selftest.sv" "" ""
start_bench reset_sync reset_sync_tb "$cells rtl/ilf_reset_sync.sv tb/unit/reset_sync_tb.sv" "" ""

# Collect the rest
while [ "$running" -gt 0 ]; do
  finish_one
done

[ "$failed" -eq 0 ] && echo "unit: all benches passed" || echo "unit: some benches FAILED"
exit $failed
