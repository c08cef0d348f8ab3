#!/usr/bin/env bash
# Luma line count guard
set -u -o pipefail

# Folder of the RTL (the files of design.json by name) and of the logs
rtl_dir="${RTL_DIR:-rtl}"
build="${LUMA_LINES_BUILD:-build/luma_lines}"
mkdir -p "$build"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "FAIL: luma lines: design.json gives no RTL files"
  exit 1
}
rtl=""
for file in $files; do
  rtl="$rtl $rtl_dir/$(basename "$file")"
done

# Elaborate the top with one luma line count, its log in the build folder
elaborate() {
  verilator --lint-only -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style --top-module keelson_ilf "-GLUMA_LINES=$1" \
    $rtl tb/cells/*.sv tb/macros/*.sv > "$build/luma$1.log" 2>&1
}

# Expect 8 to elaborate cleanly, so that a failure at 4 is the guard and not a broken build
status=0
if elaborate 8; then
  echo "luma lines: LUMA_LINES=8 elaborates"
else
  tail -5 "$build/luma8.log"
  echo "luma lines: LUMA_LINES=8 does not elaborate, log $build/luma8.log"
  status=1
fi

# Expect 4 to stop at elaboration with the RTL's own message
message="keelson_ilf: LUMA_LINES must be 8, not 4"
if elaborate 4; then
  echo "luma lines: LUMA_LINES=4 elaborates, but it must stop, log $build/luma4.log"
  status=1
elif ! grep -q -F -- "$message" "$build/luma4.log"; then
  tail -5 "$build/luma4.log"
  echo "luma lines: LUMA_LINES=4 stopped without \"$message\", log $build/luma4.log"
  status=1
else
  echo "luma lines: LUMA_LINES=4 stops as it must: $(grep -m1 -F -- "$message" "$build/luma4.log" | cut -c1-160)"
fi

if [ "$status" -eq 0 ]; then
  echo "PASS: luma lines"
else
  echo "FAIL: luma lines"
fi
exit $status
