#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
out=${GATE_WATCH_OUT:-$root/build/gate_watch}
threads=${THREADS:-4}
seed=${SEED:-1}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
monitor=$root/tests/gates/et_gate_monitor.sv

fail() {
  echo "FAIL gate_watch: $*"
  exit 1
}

# INPUTS
for tool in poppy python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
# GATE_WATCH_DESIGN names another design list, such as a patched release's.
design_json=${GATE_WATCH_DESIGN:-$root/design.json}
read_design() {
  python3 -c "import json, sys; d = json.load(open('$design_json')); $1" || fail "cannot read $design_json"
}
top=$(read_design "print(d['bench']['top'])")
bench_files=$(read_design "print(' '.join(d['bench']['files']))")
period_ns=$(read_design "print(d['clocks'][0]['period_ns'])")
mapfile -t runs < <(read_design "print('\n'.join(d['bench']['plusargs']))")
[ "${#runs[@]}" -gt 0 ] || fail "design.json lists no bench runs"
mkdir -p "$out" && out=$(cd "$out" && pwd) || fail "cannot create $out"
start=$(date +%s)

# DESIGN AND CELLS
# The RTL takes the clock gate and tie cells from tb/et_cell_models.sv. A netlist takes every cell
# from its Liberty function, and leaves out the physical cells, as the scan shift does.
if [ -z "$netlist" ]; then
  # GATE_WATCH_RTL names a folder that stands in for rtl/, such as a spoiled copy.
  rtl_dir=${GATE_WATCH_RTL:-$root/rtl}
  design=$(read_design "print(' '.join(f.replace('rtl/', '$rtl_dir/', 1) if f.startswith('rtl/') else '$root/' + f for f in d['files']))")
  cells=$root/tb/et_cell_models.sv
  label=rtl
else
  [ -f "$netlist" ] || fail "missing $netlist"
  command -v yosys > /dev/null || fail "yosys not found"
  liberty=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{RVT,LVT,SLVT}_SS_*.lib.gz \
    "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_SS_*.lib 2> /dev/null)
  [ "$(echo "$liberty" | wc -w)" -eq 15 ] || fail "expected 15 Liberty files in $platform/lib/NLDM"
  label=$(basename "$netlist" .v)
  python3 "$root/tests/scan/cell_models.py" --liberty $liberty --skip "$root/tb/et_cell_models.sv" \
    --out "$out/cells.v" > "$out/cells.log" 2>&1 || { cat "$out/cells.log"; fail "no cell models"; }
  python3 "$root/tests/scan/sim_netlist.py" --netlist "$netlist" --out "$out/$label.sim.v" \
    > "$out/$label.sim.log" 2>&1 || { cat "$out/$label.sim.log"; fail "no simulation copy of $netlist"; }
  design=$out/$label.sim.v
  cells="$out/cells.v $root/tb/et_cell_models.sv"
fi
for file in $design $cells $monitor; do
  [ -f "$file" ] || fail "missing $file"
done

# BUILD
# Monitors are bound to every clock gate cell and SRAM, which the sign-off bench may not do.
build=$out/$label
rm -rf "$build" && mkdir -p "$build"
(cd "$root" && poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  -j "$threads" --Mdir "$build/obj" --top-module "$top" -o bench $cells $design $bench_files "$monitor") \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; fail "the bench did not build on $label"; }

# RUNS
# Every run must print an edge count for each of the six SRAMs and each of the two shaping tables,
# and each SRAM must take an edge in some run, or its rule was never exercised.
srams=6
tables=2
declare -A sram_edges=()
declare -A table_shared=()
status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$build/$name.log
  (cd "$root" && "$build/obj/bench" +verilator+seed+"$seed" +verilator+rand+reset+2 $run +gate_watch \
    +sram_watch +period_ns="$period_ns") > "$log" 2>&1
  rc=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  watched=$(grep -m 1 '^clock gate watch:' "$log")
  counted=$(grep -c '^SRAM watch: ' "$log")
  low=$(awk '/^SRAM watch: / { low += $(NF - 3) } END { print low + 0 }' "$log")
  while read -r edges macro; do
    sram_edges[$macro]=$(( ${sram_edges[$macro]:-0} + edges ))
  done < <(awk '/^SRAM watch: / { sub(/^SRAM watch: /, ""); split($0, part, ", "); split(part[2], count, " ");
    print count[1], part[1] }' "$log")
  paired=$(grep -c '^bank watch: ' "$log")
  in_step=$(awk '/^bank watch: / { count += $(NF - 5) } END { print count + 0 }' "$log")
  while read -r shared table; do
    table_shared[$table]=$(( ${table_shared[$table]:-0} + shared ))
  done < <(awk '/^bank watch: / { sub(/^bank watch: /, ""); split($0, part, ", "); split(part[2], count, " ");
    print count[1], part[1] }' "$log")
  sram_watched="$counted SRAMs, $low edges with ce_in low, $paired tables, $in_step bank edges in a row"
  [ "$counted" -gt 0 ] || sram_watched="no SRAM edge counts, the run stopped before them"
  if [ "$rc" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ "$(grep -c 'BENCH FAIL' "$log")" -eq 0 ] \
    && [ "$counted" -eq "$srams" ] && [ "$paired" -eq "$tables" ]; then
    echo "$label $name: PASS, $watched, $sram_watched"
  else
    grep -m 5 '^ERROR' "$log"
    grep -m 1 '%Error' "$log"
    echo "$label $name: FAIL (exit $rc, ${verdict:-no verdict}), $watched, $sram_watched"
    status=1
  fi
done

# SRAM EDGES OVER ALL RUNS
[ "${#sram_edges[@]}" -eq "$srams" ] || { echo "FAIL: ${#sram_edges[@]} SRAMs counted, expected $srams"; status=1; }
while read -r macro; do
  [ -n "$macro" ] || continue
  echo "$label SRAM ${macro#*.dut.}: ${sram_edges[$macro]} gated edges"
  [ "${sram_edges[$macro]}" -gt 0 ] || { echo "FAIL: $macro took no edge in any run"; status=1; }
done < <(printf '%s\n' "${!sram_edges[@]}" | sort)
[ "${#table_shared[@]}" -eq "$tables" ] || { echo "FAIL: ${#table_shared[@]} tables counted, expected $tables"; status=1; }
while read -r table; do
  [ -n "$table" ] || continue
  echo "$label table ${table#*.dut.}: ${table_shared[$table]} edges on both banks"
done < <(printf '%s\n' "${!table_shared[@]}" | sort)

echo "gate_watch $label: $(( $(date +%s) - start )) s"
if [ "$status" -eq 0 ]; then
  echo "PASS gate_watch $label"
else
  echo "FAIL gate_watch $label"
fi
exit "$status"
