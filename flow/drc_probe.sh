#!/usr/bin/env bash
# Lists the DRC windows that each seed's draw would check, without running the deck: the draw is
# started, stopped once its window layouts are cut, and its windows are read. Used to choose the
# seeds whose full draws cover every window; a probe is never a DRC result.
set -u -o pipefail

config=$1
out=$2
die="$3"
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
status=0

for seed in "$@"; do
  folder=$out/seed_$seed
  rm -rf "$folder"
  setsid signoff run "$config" --only drc --seed "$seed" -j 1 --out "$folder" > "$out/seed_$seed.log" 2>&1 &
  runner=$!
  expected=0
  for tick in $(seq 1 120); do
    sleep 5
    count=$(ls "$folder"/drc/window*.gds 2>/dev/null | wc -l)
    if [ "$count" -gt 0 ] && [ "$count" -eq "$expected" ]; then break; fi
    expected=$count
    if ! kill -0 "$runner" 2>/dev/null; then break; fi
  done
  kill -- -"$runner" 2>/dev/null
  wait "$runner" 2>/dev/null
  if ! python3 "$root/flow/drc_windows.py" --cut-only --die $die "$folder/drc" > "$out/seed_$seed.windows" 2>&1; then
    echo "FAIL probe seed $seed: $(tail -1 "$out/seed_$seed.windows")"
    status=1
    continue
  fi
  head -1 "$out/seed_$seed.windows" | sed "s|^$folder/drc|seed $seed|"

  # A stopped draw can still be writing for a moment.
  sleep 2
  rm -rf "$folder" 2> /dev/null || true
done
exit $status
