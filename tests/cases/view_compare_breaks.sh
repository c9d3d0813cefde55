#!/usr/bin/env bash
set -u -o pipefail

# The earlier and later views folders, and a scratch folder.
before=$1
after=$2
out=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
status=0
rm -rf "$out" && mkdir -p "$out"

expect_fail() {
  local name=$1 expected=$2
  python3 "$root/flow/compare_views.py" --before "$before" --after "$out/$name" --report "$out/$name.rpt" \
    > "$out/$name.log" 2>&1
  local result=$?
  if [ "$result" -ne 0 ] && grep -q -- "$expected" "$out/$name.log"; then
    echo "PASS $name: the comparison fails it ($expected)"
  else
    echo "FAIL $name: exit $result, no '$expected' (see $out/$name.log)"
    status=1
  fi
}

copy_views() {
  mkdir -p "$out/$1"
  cp "$after"/fethiye_et.lef "$after"/fethiye_et_*_SS.lib "$after"/fethiye_et_*_FF.lib "$out/$1/"
}

# A PIN MOVED BY ONE GRID STEP
copy_views pin_moved
python3 - "$out/pin_moved/fethiye_et.lef" << 'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
text = re.sub(r"(PIN apb_addr\[0\].*?RECT\s+)([0-9.]+)", lambda m: m.group(1) + f"{float(m.group(2)) + 0.024:.3f}", text, count=1, flags=re.S)
open(path, "w").write(text)
PY
expect_fail pin_moved "pin apb_addr\[0\] differs"

# AN ARC LEFT OUT
copy_views arc_gone
python3 - "$out/arc_gone/fethiye_et_func_SS.lib" << 'PY'
import sys
path = sys.argv[1]
text = open(path).read()
start = text.index('timing_type : setup_rising;')
begin = text.rindex("timing()", 0, start)
depth = 0
position = text.index("{", begin)
while True:
    if text[position] == "{":
        depth += 1
    elif text[position] == "}":
        depth -= 1
        if depth == 0:
            break
    position += 1
open(path, "w").write(text[:begin] + text[position + 1:])
PY
expect_fail arc_gone "is gone"

# A VIEW MISSING
copy_views view_missing
rm "$out/view_missing/fethiye_et_shift_FF.lib"
expect_fail view_missing "cannot read"

exit "$status"
