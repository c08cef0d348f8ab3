#!/bin/sh
# Equivalence of the placed netlist with the RTL
set -e

# The checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$EQUIV_DIR")
mkdir -p "$work/inputs"
libraries=$(echo 'source flow/config.tcl; puts $slow_libs' | tclsh)
parameters=""
for parameter in $TOP_PARAMETERS; do
    parameters="$parameters -G $parameter"
done

# Reference from the RTL, without the scan outputs that only layout drives
echo "equiv: writing the reference"
lib_options=""
for library in $libraries; do
    lib_options="$lib_options --lib $library"
done
gatesyn ref --top "$TOP" $lib_options $parameters --ignore-assertions --remove-port scan_out \
    --findings "$work/inputs/findings.txt" -o "$work/inputs/reference.v" $RTL_FILES
# Where the RTL leaves values unknown, the netlist may take any value there (golden_x: dont_care)
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case|z) ' "$work/inputs/findings.txt"; then
    golden_x=dont_care
    echo "equiv: the RTL leaves values unknown, so they are don't-care; see $work/inputs/findings.txt"
    grep -E '^(x|undriven|full_case|parallel_case|z) ' "$work/inputs/findings.txt" | head -10
fi

# Placed netlist without the scan outputs, and synthesis' stages as hints
python3 tools/netlist_without_ports.py "$NETLIST" "$TOP" scan_out > "$work/inputs/netlist.v"
rm -rf "$work/inputs/stages"
cp -r "$SYNTH_DIR/stages" "$work/inputs/stages"

# Job from the template
list=$(printf "'%s', " $libraries | sed 's/, $//')
sed -e "s|TOP|$TOP|g" -e "s|LIBERTY|[$list]|" -e "s|^golden_x: .*|golden_x: $golden_x|" tools/equiv.yaml > "$work/job.yaml"

echo "equiv: proving $NETLIST against the RTL"
cd "$work"
eqcheck --config job.yaml
