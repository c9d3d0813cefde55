#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/align
seed=${SEED:-1}
models=${ALIGN_MODELS:-"$root/tb/et_sram_models.sv $root/tb/et_cell_models.sv"}
bench=$root/tests/align/et_align_tb.sv

fail() {
  echo "FAIL align: $*"
  exit 1
}

# INPUTS
command -v verilator > /dev/null || fail "verilator not found"
for file in $models "$root/rtl/et_align.sv" "$bench"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot create $out"

# BUILD AND RUN EACH LAGS
status=0
for lags in 4 5 12 15 16; do
  dir=$out/lags$lags
  rm -rf "$dir"
  if ! verilator --binary --timing -j 4 -GLAGS="$lags" --timescale 1ns/1ps \
      --x-assign unique --x-initial unique -Wno-fatal \
      --top-module et_align_tb -Mdir "$dir" -o sim \
      -y "$root/rtl" +libext+.sv $models "$bench" > "$out/build_lags$lags.log" 2>&1; then
    echo "FAIL et_align LAGS=$lags: build failed, see $out/build_lags$lags.log"
    status=1
    continue
  fi

  "$dir/sim" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    > "$out/run_lags$lags.log" 2>&1
  rc=$?
  verdict=$(tail -n 1 "$out/run_lags$lags.log")
  if [ "$rc" -eq 0 ] && [ "$verdict" = "PASS et_align LAGS=$lags" ]; then
    echo "$verdict"
  else
    grep '^ERROR' "$out/run_lags$lags.log" | head -n 5
    echo "FAIL et_align LAGS=$lags (exit $rc, last line: $verdict)"
    status=1
  fi
done

# WRONG EXPECTATION MUST FAIL
# The first case expects a peak value one too high, so a run that still passes checks nothing.
if [ -x "$out/lags16/sim" ]; then
  "$out/lags16/sim" +break=1 +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    > "$out/run_break.log" 2>&1
  rc=$?
  verdict=$(tail -n 1 "$out/run_break.log")
  if [ "$rc" -ne 0 ] && [[ "$verdict" == FAIL* ]]; then
    echo "+break=1 failed as required (exit $rc)"
  else
    echo "FAIL align: the +break=1 run did not fail (exit $rc, last line: $verdict)"
    status=1
  fi
else
  echo "FAIL align: no LAGS=16 build for the +break=1 run"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "PASS align"
else
  echo "FAIL align"
fi
exit "$status"
