#!/usr/bin/env bash
# Idle and workload activity of a netlist, and their power
set -u -o pipefail

netlist=${NETLIST:?NETLIST is not set}
design=${DESIGN:-$netlist}
top=${TOP:-keelson_ilf}
out_dir=${OUT_DIR:?OUT_DIR is not set}
cell_models=${CELL_MODELS:?CELL_MODELS is not set}
rtl_files=${RTL_FILES:?RTL_FILES is not set}
bench_files=${BENCH_FILES:?BENCH_FILES is not set}
activity_run=${ACTIVITY_RUN:?ACTIVITY_RUN is not set}
idle_inputs=${IDLE_INPUTS:-held}
mkdir -p "$out_dir"

# List the sources of the RTL runs and of the netlist runs. The netlist takes the kit's cells from the Liberty
# models, and only the clock gate from its own model.
macros=$(ls tb/macros/*.sv)
printf '%s\n' tb/cells/*.sv $macros $rtl_files $bench_files tb/activity_tb.sv > "$out_dir/rtl.f"
printf '%s\n' tb/cells/ICG*_ASAP7_75t_R.sv $macros "$cell_models" "$netlist" rtl/ilf_pkg.sv $bench_files tb/activity_tb.sv > "$out_dir/netlist.f"

figure() {
  sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$2" | tail -1
}

passed() {
  [ "$(tail -n 8 "$1" | grep -c '^BENCH PASS')" -eq 1 ]
}

# Hold the stream inputs still in the idle window, or give them random data with valid low
export PLUSARGS="+idle_inputs=$idle_inputs"
echo "power: stream inputs $idle_inputs in the idle window"

# Find each window on the RTL: the idle test's own, and the workload from its first sample beat offered. Both run
# to the end of the test, a few hundred cycles past the last output beat of the workload.
for test in idle workload; do
  echo "power: +test=$test on the RTL"
  if ! env FILE_LIST="$out_dir/rtl.f" TEST=$test LOG="$out_dir/rtl_$test.log" $activity_run || ! passed "$out_dir/rtl_$test.log"; then
    grep 'ERROR\|BENCH' "$out_dir/rtl_$test.log" | head -5
    echo "FAIL: +test=$test did not pass on the RTL, log $out_dir/rtl_$test.log"
    exit 1
  fi
done
idle_start=$(figure idle_start_ns "$out_dir/rtl_idle.log")
idle_end=$(figure run_end_ns "$out_dir/rtl_idle.log")
busy_start=$(figure busy_start_ns "$out_dir/rtl_workload.log")
busy_end=$(figure busy_end_ns "$out_dir/rtl_workload.log")
workload_end=$(figure run_end_ns "$out_dir/rtl_workload.log")
if [ -z "$idle_start" ] || [ -z "$idle_end" ] || [ -z "$busy_start" ] || [ -z "$workload_end" ]; then
  echo "FAIL: the RTL runs printed no window"
  exit 1
fi
echo "power: idle window $idle_start to $idle_end ns, workload window $busy_start to $workload_end ns, last output beat at $busy_end ns"

# Record the activity of each window on the netlist, whose runs must match the RTL's cycle for cycle
for test in idle workload; do
  start=$([ $test = idle ] && echo "$idle_start" || echo "$busy_start")
  echo "power: +test=$test on $netlist"
  begin=$SECONDS
  if ! env FILE_LIST="$out_dir/netlist.f" TEST=$test LOG="$out_dir/netlist_$test.log" SAIF="$out_dir/$test.saif" \
      FROM_PS=$(awk "BEGIN { printf \"%d\", $start * 1000 }") $activity_run || ! passed "$out_dir/netlist_$test.log"; then
    grep 'ERROR\|BENCH' "$out_dir/netlist_$test.log" | head -5
    echo "FAIL: +test=$test did not pass on the netlist, log $out_dir/netlist_$test.log"
    exit 1
  fi
  if ! diff <(grep '^FIGURE' "$out_dir/rtl_$test.log") <(grep '^FIGURE' "$out_dir/netlist_$test.log") > /dev/null; then
    echo "FAIL: +test=$test runs differently on the netlist, so its window does not hold"
    exit 1
  fi
  echo "power: +test=$test passed on the netlist in $((SECONDS - begin)) s"
done

# Compare the standard-cell power of the two windows
env DESIGN="$design" TOP="$top" SDC="${SDC:?SDC is not set}" SPEF="${SPEF:-}" OUT_DIR="$out_dir" \
  SCOPE=activity_tb/bench/dut IDLE_SAIF="$out_dir/idle.saif" WORKLOAD_SAIF="$out_dir/workload.saif" \
  openroad -exit -no_init -threads 4 scripts/idle_power.tcl > "$out_dir/power.log" 2>&1
status=$?
grep '^power: \|^FIGURE\|^PASS\|^FAIL\|^Error' "$out_dir/power.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$out_dir/power.log"; then
  grep -q '^FAIL' "$out_dir/power.log" || echo "FAIL: the power analysis did not finish, log $out_dir/power.log"
  exit 1
fi
