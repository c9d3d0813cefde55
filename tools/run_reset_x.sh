#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
# RESET_X_OUT names another folder.
out=${RESET_X_OUT:-$root/build/unit/reset_x}
design=${DESIGN_JSON:-$root/design.json}
seed=${SEED:-1}

fail() {
  echo "FAIL reset_x: $*"
  exit 1
}

# INPUTS
command -v poppy > /dev/null || fail "poppy not found"
[ -f "$design" ] || fail "missing $design"
[ -f "$root/tests/reset_x/files.f" ] || fail "missing tests/reset_x/files.f"
mkdir -p "$out" || fail "cannot create $out"

# RTL FILES OF THE TOP
python3 - "$design" "$root" > "$out/design.f" << 'EOF' || fail "cannot take the file list from $design"
import json
import os
import sys

design = json.load(open(sys.argv[1]))
if design.get("top") != "fethiye_et":
    sys.exit(f"top is {design.get('top')}, not fethiye_et")
for folder in design.get("inc") or []:
    print("+incdir+" + os.path.join(sys.argv[2], folder))
for name in design["files"]:
    print(os.path.join(sys.argv[2], name))
EOF

simulate() {
  (cd "$out" && poppy sim -f "$out/design.f" -F "$root/tests/reset_x/files.f" \
    --top reset_x_tb --seed "$seed" --threads 1 --build-threads 4 --timescale 1ns/1ps "$@")
}

# NORMAL RUN
status=0
simulate > "$out/run.log" 2>&1
rc=$?
verdict=$(tail -n 1 "$out/run.log")
if [ "$rc" -eq 0 ] && [[ "$verdict" == PASS* ]]; then
  echo "$verdict"
else
  grep -E '^(ERROR|.*error)' "$out/run.log" | head -n 10
  echo "FAIL reset_x (exit $rc, last line: $verdict)"
  status=1
fi

# RESET NEVER ASSERTED MUST FAIL
# Mode 1 leaves both resets high, mode 2 only rst_n and mode 3 only preset_n.
for mode in 1 2 3; do
  simulate +no_reset="$mode" > "$out/run_no_reset$mode.log" 2>&1
  rc=$?
  verdict=$(tail -n 1 "$out/run_no_reset$mode.log")
  if [ "$rc" -ne 0 ] && [[ "$verdict" == FAIL* ]]; then
    echo "+no_reset=$mode failed as required: $(grep -m 1 '^ERROR' "$out/run_no_reset$mode.log")"
  else
    echo "FAIL reset_x: the +no_reset=$mode run did not fail (exit $rc, last line: $verdict)"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "PASS reset_x"
else
  echo "FAIL reset_x"
fi
exit "$status"
