#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist
set -u -o pipefail

netlist=${NETLIST:?NETLIST is not set}
top=${TOP:-keelson_ilf}
out_dir=${OUT_DIR:?OUT_DIR is not set}
cell_models=${CELL_MODELS:?CELL_MODELS is not set}
mkdir -p "$out_dir"

# Read the chain lengths and polarities from the netlist
echo "scan: tracing the chains of $netlist"
if ! env DESIGN="$netlist" TOP="$top" CHAIN_ARGS="$out_dir/chains.args" \
    openroad -exit -no_init scripts/scan_chains.tcl > "$out_dir/chains.log" 2>&1; then
  grep '^FAIL\|^Error' "$out_dir/chains.log" || tail -5 "$out_dir/chains.log"
  echo "FAIL: the chains could not be traced, log $out_dir/chains.log"
  exit 1
fi
grep '^scan: ' "$out_dir/chains.log"

# Build the netlist with the cell and memory models, four-state, and shift
echo "scan: building the simulation"
if ! iverilog -g2012 -o "$out_dir/scan_shift.vvp" -s scan_shift_tb tb/scan_shift_tb.sv "$netlist" "$cell_models" \
    tb/cells/ICG*_ASAP7_75t_R.sv tb/macros/*.sv > "$out_dir/build.log" 2>&1; then
  tail -20 "$out_dir/build.log"
  echo "FAIL: the simulation did not build, log $out_dir/build.log"
  exit 1
fi
timeout 1800 vvp -n "$out_dir/scan_shift.vvp" $(cat "$out_dir/chains.args") > "$out_dir/scan_shift.log" 2>&1
status=$?
grep '^scan: \|^PASS\|^FAIL' "$out_dir/scan_shift.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$out_dir/scan_shift.log" || grep -q '^FAIL' "$out_dir/scan_shift.log"; then
  echo "FAIL: scan shift simulation, exit $status, log $out_dir/scan_shift.log"
  exit 1
fi
