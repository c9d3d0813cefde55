#!/usr/bin/env bash
set -u -o pipefail

# Each case spoils one clock gate in a copy of the RTL, and the gate watch must fail it.
out=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
status=0
rm -rf "$out" && mkdir -p "$out"

expect_fail() {
  local name=$1 file=$2 from=$3 to=$4 expected=$5
  mkdir -p "$out/$name"
  cp -r "$root/rtl" "$out/$name/rtl"
  if ! python3 - "$out/$name/rtl/$file" "$from" "$to" <<'PYTHON'
import sys
path, before, after = sys.argv[1:]
text = open(path).read()
if text.count(before) != 1:
    sys.exit(f"{before!r} found {text.count(before)} times in {path}")
open(path, "w").write(text.replace(before, after))
PYTHON
  then
    echo "FAIL $name: the break did not apply"
    status=1
    return
  fi
  GATE_WATCH_RTL=$out/$name/rtl GATE_WATCH_OUT=$out/$name/run "$root/tools/run_gate_watch.sh" > "$out/$name.log" 2>&1
  local result=$?
  if [ "$result" -ne 0 ] && grep -q -- "$expected" "$out/$name.log"; then
    echo "PASS $name: the gate watch fails it ($expected)"
  else
    echo "FAIL $name: exit $result, no '$expected' (see $out/$name.log)"
    status=1
  fi
}

# the correlator's stream gate with its test enable held high
expect_fail stream_test_enable et_correlator.sv $'(sweep_busy | reset),\n    .test_enable (scan_en)' \
  $'(sweep_busy | reset),\n    .test_enable (1\'b1)' "with the test enable high"

# the main path's gate held open while the path is disabled
expect_fail path_gate_open fethiye_et.sv "(path_enable || path_enable_q || reset)" "(1'b1)" "at rest"

exit $status
