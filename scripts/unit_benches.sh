#!/usr/bin/env bash
# Unit benches
set -u -o pipefail

build=build/unit
mkdir -p "$build"
cells="$(ls tb/cells/*.sv)"
only="${1:-}"

# build one bench and run it with each plusargs set
run_bench() {
  local name="$1" top="$2" files="$3" options="$4"
  shift 4
  [ -n "$only" ] && [ "$only" != "$name" ] && return 0
  echo "unit: building $name"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module "$top" $options --Mdir "$build/$name" -o "$name" $files > "$build/$name.build.log" 2>&1; then
    tail -20 "$build/$name.build.log"
    echo "unit: $name FAILED to build"
    return 1
  fi
  local status=0
  for args in "$@"; do
    local log="$build/$name.$(echo "$args" | tr -c 'a-z0-9=\n' '_').log"
    timeout 300 "$build/$name/$name" $args > "$log" 2>&1
    local last
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    if grep -q 'FAIL' "$log" || ! echo "$last" | grep -q 'PASS'; then
      echo "unit: $name $args FAILED: $last"
      status=1
    else
      echo "unit: $name $args passed"
    fi
  done
  return $status
}

failed=0
run_bench model model_selftest "rtl/ilf_pkg.sv model/ilf_model_pkg.sv tb/unit/model_selftest.sv" "" "" || failed=1
run_bench luma4 luma_filter_tb "$cells rtl/ilf_pkg.sv rtl/ilf_filter_pkg.sv model/ilf_model_pkg.sv rtl/ilf_clock_gate.sv rtl/ilf_edge_decision.sv rtl/ilf_luma_line.sv rtl/ilf_luma_filter.sv tb/unit/luma_filter_tb.sv" "-GLUMA_LINES=4" "+seed=1 +operations=20000" || failed=1
run_bench luma8 luma_filter_tb "$cells rtl/ilf_pkg.sv rtl/ilf_filter_pkg.sv model/ilf_model_pkg.sv rtl/ilf_clock_gate.sv rtl/ilf_edge_decision.sv rtl/ilf_luma_line.sv rtl/ilf_luma_filter.sv tb/unit/luma_filter_tb.sv" "-GLUMA_LINES=8" "+seed=2 +operations=20000" || failed=1
run_bench chroma chroma_filter_tb "$cells rtl/ilf_pkg.sv rtl/ilf_filter_pkg.sv model/ilf_model_pkg.sv rtl/ilf_clock_gate.sv rtl/ilf_chroma_filter.sv tb/unit/chroma_filter_tb.sv" "" "+seed=1 +operations=20000" || failed=1
run_bench bs boundary_strength_tb "$cells rtl/ilf_pkg.sv rtl/ilf_bs_pkg.sv rtl/ilf_bs_compare.sv rtl/ilf_bs_rules.sv rtl/ilf_boundary_strength.sv rtl/ilf_clock_gate.sv rtl/ilf_sram_2048x39.sv tb/macros/fakeram7_2048x39.sv model/ilf_model_pkg.sv tb/unit/boundary_strength_tb.sv" "" "+test=mixed +seed=1" "+test=wide +seed=1" || failed=1
run_bench sao sao_tb "$cells rtl/ilf_pkg.sv model/ilf_model_pkg.sv rtl/ilf_clock_gate.sv rtl/ilf_sao.sv tb/unit/sao_tb.sv" "" "+seed=1" || failed=1
run_bench apb apb_tb "$cells rtl/ilf_pkg.sv rtl/ilf_clock_gate.sv rtl/ilf_sync.sv rtl/ilf_reset_sync.sv rtl/ilf_apb_bridge.sv rtl/ilf_registers.sv tb/unit/apb_tb.sv" "" "+seed=1" || failed=1
run_bench reset_sync reset_sync_tb "$cells rtl/ilf_reset_sync.sv tb/unit/reset_sync_tb.sv" "" "" || failed=1

[ "$failed" -eq 0 ] && echo "unit: all benches passed" || echo "unit: some benches FAILED"
exit $failed
