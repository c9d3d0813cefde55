#!/usr/bin/env bash
set -u -o pipefail

# The release 1.2 build folder, a scratch folder, and the command that runs a layout script.
r12=$1
out=$2
run_layout=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
lef="$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram7_256x32.lef $platform/lef/fakeram_256x64.lef"
status=0
rm -rf "$out" && mkdir -p "$out"

expect_fail() {
  local name=$1 expected=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local result=$?
  if [ "$result" -ne 0 ] && grep -q -- "$expected" "$out/$name.log"; then
    echo "PASS $name: stops with '$expected'"
  else
    echo "FAIL $name: exit $result, no '$expected' (see $out/$name.log)"
    status=1
  fi
}

patch_with() {
  python3 "$root/flow/eco_patch.py" --old "$r12/../synth/fethiye_et.synth.v" --new "$r12/synth/fethiye_et.synth.v" \
    --start "$r12/functional/start.v" --points "$1" --lef $lef --out "$out/patch.tcl" --summary "$out/summary.txt"
}

# LIST OF CHANGED REGISTERS
python3 - "$r12/compare/report.json" "$out" << 'EOF' || { echo "FAIL eco breaks: cannot write the broken reports"; exit 1; }
import json
import sys

report = json.load(open(sys.argv[1]))
reason = next(reason for reason in report["reasons"] if reason["code"] == "points-left")

short = json.loads(json.dumps(report))
short_reason = next(reason for reason in short["reasons"] if reason["code"] == "points-left")
short_reason["objects"] = short_reason["objects"][:-1]
json.dump(short, open(sys.argv[2] + "/short.json", "w"))

undecided = json.loads(json.dumps(report))
undecided_reason = next(reason for reason in undecided["reasons"] if reason["code"] == "points-left")
undecided_reason["detail"] = undecided_reason["detail"].replace(" 0 are not decided", " 3 are not decided")
json.dump(undecided, open(sys.argv[2] + "/undecided.json", "w"))

unknown = json.loads(json.dumps(report))
unknown_reason = next(reason for reason in unknown["reasons"] if reason["code"] == "points-left")
unknown_reason["objects"][0] = "open " + unknown_reason["objects"][0].split(" ", 1)[1]
json.dump(unknown, open(sys.argv[2] + "/unknown.json", "w"))
EOF
expect_fail points_cut_short "cut short" patch_with "$out/short.json"
expect_fail points_undecided "holds open points" patch_with "$out/undecided.json"
expect_fail points_not_understood "is not understood" patch_with "$out/unknown.json"
expect_fail points_missing "cannot read" patch_with "$out/missing.json"

# PATCH THAT THE LAYOUT DOES NOT HOLD
{ cat "$r12/functional/patch.tcl"; echo "eco_rewire {u_command.answer_rdata[0]\$_DFF_P_} D {no_such_net}"; } > "$out/bad_net.tcl"
expect_fail patch_unknown_net "no net no_such_net" \
  env ECO_START_DB="$r12/../eco/fethiye_et.odb" ECO_PATCH="$out/bad_net.tcl" ECO_DIR="$out/bad_net" $run_layout flow/eco_functional.tcl
expect_fail start_missing "functional eco: no $out/missing.odb" \
  env ECO_START_DB="$out/missing.odb" ECO_PATCH="$r12/functional/patch.tcl" ECO_DIR="$out/missing" $run_layout flow/eco_functional.tcl

# TIMING ECO WITHOUT ITS LIST OF START CELLS
expect_fail locked_list_missing "no list of start cells" \
  env ECO_SOURCE_DB="$r12/functional/fethiye_et.odb" ECO_DIR="$out/locked" ECO_LOCKED_CELLS="$out/missing.txt" \
  $run_layout flow/eco_timing_locked.tcl

rm -rf "$out"/*/*.odb "$out"/*/*.def
exit "$status"
