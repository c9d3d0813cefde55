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
expect_fail path_gate_open fethiye_et.sv ".enable      (path_open)," ".enable      (1'b1)," "at rest"

# the shaping table SRAMs' gates held open
expect_fail table_gate_open et_sram_256x32.sv $'.enable      (ce_in),' $'.enable      (1\'b1),' \
  "clocked with ce_in low"

# the capture buffer SRAMs' gates held open
expect_fail buffer_gate_open et_sram_256x64.sv $'.enable      (ce_in),' $'.enable      (1\'b1),' \
  "clocked with ce_in low"

# The capture buffer gates close one clock late. The extra edge follows each access, long before
# a rest window, and the testbench's own checks pass it.
expect_fail buffer_gate_late et_sram_256x64.sv $'logic clk_macro;\n\n  et_clock_gate u_clock_gate (\n    .clk         (clk),\n    .enable      (ce_in),' \
  $'logic clk_macro;\n  logic ce_late;\n\n  always_ff @(posedge clk) ce_late <= ce_in;\n\n  et_clock_gate u_clock_gate (\n    .clk         (clk),\n    .enable      (ce_in | ce_late),' \
  "clocked with ce_in low"

# the active table bank enabled without the path's gate, as before the fix of review row G1
expect_fail table_bank_without_path et_shape_table.sv "((active && path_open) || accessed)" \
  "(active || accessed)" "at rest"

# Each table's idle bank read along with the path, as a surviving mutant of the bank select did.
# The testbench and the rest windows pass it.
expect_fail idle_bank_with_path et_shape_table.sv "((active && path_open) || accessed)" \
  "(path_open || accessed)" "clocked on two edges in a row"

exit $status
