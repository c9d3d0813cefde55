#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
# ALIGN_SOURCE names another source tree, ALIGN_OUT its folder.
source=${ALIGN_SOURCE:-$root}
out=${ALIGN_OUT:-$root/build/unit/align}
seed=${SEED:-1}
lags_list=${ALIGN_LAGS:-"4 5 10 12 15 16"}
models=${ALIGN_MODELS:-"$source/tb/et_sram_models.sv $source/tb/et_cell_models.sv"}
bench=$source/tests/align/et_align_tb.sv

fail() {
  echo "FAIL align: $*"
  exit 1
}

# INPUTS
command -v poppy > /dev/null || fail "poppy not found"
for file in $models "$source/rtl/et_align.sv" "$bench"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot create $out"

# Runs LAGS=$1 with further options into $out/$2.log and leaves its verdict in $verdict.
simulate() {
  local lags=$1 log=$out/$2.log
  shift 2
  (cd "$out" && poppy sim -GLAGS="$lags" --top et_align_tb --seed "$seed" --threads 1 --build-threads 4 \
    --timescale 1ns/1ps -y "$source/rtl" +libext+.sv $models "$bench" +seed="$seed" "$@") > "$log" 2>&1
  rc=$?
  verdict=$(tail -n 1 "$log")
}

# EACH LAGS, FROM X AND FROM A RANDOM STATE
# The four-state run shows any X that reaches a checked output. The second run starts the
# correlator's registers from random values, because an if statement takes an X as false and so
# can hide a start state that the first run never tries.
status=0
for lags in $lags_list; do
  for start in x random; do
    name=run_lags$lags
    options=()
    if [ "$start" = random ]; then
      name=${name}_random
      options=(--two-state=random:"$seed" --two-state-module et_align)
    fi
    simulate "$lags" "$name" "${options[@]}"
    if [ "$rc" -eq 0 ] && [ "$verdict" = "PASS et_align LAGS=$lags" ]; then
      echo "$verdict, start $start"
    else
      grep -E '^(ERROR|.*error)' "$out/$name.log" | head -n 5
      echo "FAIL et_align LAGS=$lags, start $start (exit $rc, last line: $verdict)"
      status=1
    fi
  done
done

# WRONG EXPECTATION MUST FAIL
# The first case expects a peak value one too high, so a run that still passes checks nothing.
simulate 16 run_break +break=1
if [ "$rc" -ne 0 ] && [[ "$verdict" == FAIL* ]]; then
  echo "+break=1 failed as required (exit $rc)"
else
  echo "FAIL align: the +break=1 run did not fail (exit $rc, last line: $verdict)"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "PASS align"
else
  echo "FAIL align"
fi
exit "$status"
