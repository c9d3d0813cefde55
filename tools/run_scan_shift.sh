#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${SCAN_SIM_OUT:-$root/build/scan_sim}
netlist=${1:-}
threads=${THREADS:-4}
seed=${SEED:-1}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
bench=$root/tests/scan/scan_shift_tb.sv
models="$root/tb/et_sram_models.sv $root/tb/et_cell_models.sv"

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

# INPUTS
[ -n "$netlist" ] || fail "no netlist given (usage: tools/run_scan_shift.sh NETLIST, or make scan-sim)"
[ -f "$netlist" ] || fail "missing $netlist"
for tool in poppy yosys python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in $models "$bench"; do
  [ -f "$file" ] || fail "missing $file"
done
liberty=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{LVT,RVT,SLVT}_SS_*.lib.gz \
  "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_*.lib 2> /dev/null)
[ "$(echo "$liberty" | wc -w)" -eq 15 ] || fail "expected 15 Liberty files in $platform/lib/NLDM"
mkdir -p "$out" && out=$(cd "$out" && pwd) || fail "cannot create $out"
start=$(date +%s)

# CELL MODELS
python3 "$root/tests/scan/cell_models.py" --liberty $liberty --skip "$root/tb/et_cell_models.sv" \
  --out "$out/cells.v" > "$out/cells.log" 2>&1 || { cat "$out/cells.log"; fail "no cell models"; }

# Traces the chains of a netlist and makes its simulation copy in $out/$1.
prepare() {
  local dir=$out/$1
  rm -rf "$dir" && mkdir -p "$dir"
  python3 "$root/tests/scan/scan_chains.py" --netlist "$2" --liberty $liberty \
    --include "$dir/scan_chains.svh" --report "$dir/chains.rpt" --members "$dir/members.txt" \
    > "$dir/chains.log" 2>&1 || return 1
  python3 "$root/tests/scan/sim_netlist.py" --netlist "$2" --out "$dir/netlist.v" >> "$dir/chains.log" 2>&1
}

# Runs the netlist of $1 with further plusargs into $dir/$2.log and leaves its verdict in $verdict.
# The netlist starts from X, so a flop that the shift never reaches fails its chain.
simulate() {
  local dir=$out/$1 log=$out/$1/$2.log
  shift 2
  (cd "$dir" && poppy sim --top scan_shift_tb --seed "$seed" --threads "$threads" --build-threads "$threads" \
    --timescale 1ns/1ps -nospecify +incdir+"$dir" "$out/cells.v" $models "$dir/netlist.v" "$bench" "$@") \
    > "$log" 2>&1
  rc=$?
  verdict=$(tail -n 1 "$log")
}

# Lists the chains that a run reports with wrong bits, as "chains 4 11".
failing_chains() {
  awk '/^chain/ && $(NF - 1) != 0 { sub(":", "", $2); list = list " " $2 } END { print "chains" list }' "$1"
}

# NETLIST UNDER TEST
status=0
prepare netlist "$netlist" || { cat "$out/netlist/chains.log"; fail "chain trace of $netlist failed"; }
head -n 1 "$out/netlist/chains.log"
simulate netlist run
if [ "$rc" -eq 0 ] && [[ "$verdict" == PASS* ]]; then
  echo "$verdict"
else
  grep -E '^(ERROR|chain)' "$out/netlist/run.log" | head -n 40
  echo "FAIL scan_shift: $netlist (exit $rc, last line: $verdict)"
  status=1
fi

# WRONG EXPECTATIONS MUST FAIL
# One chain is expected a flop longer, another with the other polarity.
for plusarg in +skew_chain=4 +flip_chain=11; do
  simulate netlist "run_${plusarg#+}" "$plusarg"
  failed=$(failing_chains "$out/netlist/run_${plusarg#+}.log")
  if [ "$rc" -ne 0 ] && [[ "$verdict" == FAIL* ]] && [ "$failed" = "chains ${plusarg#*=}" ]; then
    echo "$plusarg failed as required: $verdict, $failed"
  else
    echo "FAIL scan_shift: the $plusarg run gave exit $rc, $failed failing, last line: $verdict"
    status=1
  fi
done

# DAMAGED NETLISTS MUST FAIL
# A crossed or shortened chain must stop the trace with its own message, and a flop that ignores
# scan enable must fail the shift on its chain alone.
declare -A caught=(
  [crossed]="traces back to scan_in"
  [bypass]="scan flops are on no chain"
  [enable_low]="chains 5"
)
for damage in crossed bypass enable_low; do
  copy=$out/damage_$damage.v
  if ! python3 "$root/tests/cases/scan_damage.py" --netlist "$netlist" --members "$out/netlist/members.txt" \
      --damage "$damage" --out "$copy"; then
    echo "FAIL scan_shift: the $damage damage did not apply"
    status=1
    continue
  fi
  if ! prepare "$damage" "$copy"; then
    message=$(grep -m 1 '^FAIL scan chains' "$out/$damage/chains.log")
    if [[ "$message" == *"${caught[$damage]}"* ]]; then
      echo "$damage failed the trace as required: $message"
    else
      echo "FAIL scan_shift: $damage stopped the trace otherwise: $(tail -n 1 "$out/$damage/chains.log")"
      status=1
    fi
    continue
  fi
  if [ "$damage" != enable_low ]; then
    echo "FAIL scan_shift: the trace passed the $damage netlist"
    status=1
    continue
  fi
  simulate "$damage" run
  failed=$(failing_chains "$out/$damage/run.log")
  if [ "$rc" -ne 0 ] && [[ "$verdict" == FAIL* ]] && [ "$failed" = "${caught[$damage]}" ]; then
    echo "$damage failed the shift as required: $verdict, $failed"
  else
    echo "FAIL scan_shift: the $damage netlist gave exit $rc, $failed failing, last line: $verdict"
    status=1
  fi
done

echo "scan_shift: $(( $(date +%s) - start )) s"
if [ "$status" -eq 0 ]; then
  echo "PASS scan_shift"
else
  echo "FAIL scan_shift"
fi
exit "$status"
